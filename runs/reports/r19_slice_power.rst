power_breakdown.py: bimini_slice from /var/cache/bimini/r19/signoff/bimini_slice

Power by group, mW
------------------

====================  =====  =====  =====  ===============================
group                 count  mW     %      note
====================  =====  =====  =====  ===============================
SRAM clock pins       12     38.75  42.8   12 x 3.23
SRAM other            12     2.33   2.6    other pins, outputs, leakage
fixed SRAM estimate   12     31.70  35.1   3 x 1.70 + 1 x 3.96 + 8 x 2.83
flops                 7823   8.29   9.2
clock tree            519    2.76   3.0    clocks.log clock group less ICG
clock gates           33     0.02   0.0    33 ICG, 4608 flops behind them
other logic           17879  6.55   7.2
logic leakage         26254  0.04   0.0    all standard cells
total                        90.44  100.0
report.json power_mw         90.44  100.0
====================  =====  =====  =====  ===============================

power_mw 90.44 = instances.tsv 58.74 + fixed SRAM estimate 31.70; the groups differ from it by +0.000 mW (+0.000 %, at most 0.5 %). Standard-cell groups are internal + switching power; their leakage is the row logic leakage. SRAM rows include the SRAMs' leakage. SRAM clock pins = rise energy x rising edges/s + fall energy x falling edges/s, from the Liberty and the activity of each clk pin.

Cross-check against report.json:

===================  ===========  ===============
figure               report.json  from the groups
===================  ===========  ===============
power_mw             90.44        90.44
macro_power_mw       72.78        72.78
sequential_power_mw  8.29         8.29
clock_power_mw       2.77         2.77
leakage_power_mw     1.59         1.59
===================  ===========  ===============

SRAM instances
--------------

===========================================  ===============  ===============  ==============  ===========  ===========  ======  ========  ========  ==================  ========
instance                                     cell             clk edges/cycle  accesses/cycle  clk rise mW  clk fall mW  clk mW  other mW  fixed mW  ce_in from          clk gate
===========================================  ===============  ===============  ==============  ===========  ===========  ======  ========  ========  ==================  ========
u_hypothesis_rows.g_buffer[0].u_row.u_macro  fakeram7_128x64  1.000            0.042           1.61         1.61         3.23    0.13      1.70      SDFHx1_ASAP7_75t_R  -
u_hypothesis_rows.g_buffer[1].u_row.u_macro  fakeram7_128x64  1.000            0.125           1.61         1.61         3.23    0.14      1.70      SDFHx1_ASAP7_75t_R  -
u_hypothesis_rows.g_buffer[2].u_row.u_macro  fakeram7_128x64  1.000            0.042           1.61         1.61         3.23    0.13      1.70      SDFHx1_ASAP7_75t_R  -
u_read_aligner.g_bank[0].u_bank.u_macro      fakeram_256x64   1.000            0.917           1.61         1.61         3.23    0.14      2.83      SDFHx1_ASAP7_75t_R  -
u_read_aligner.g_bank[1].u_bank.u_macro      fakeram_256x64   1.000            0.917           1.61         1.61         3.23    0.15      2.83      SDFHx1_ASAP7_75t_R  -
u_read_aligner.g_bank[2].u_bank.u_macro      fakeram_256x64   1.000            0.917           1.61         1.61         3.23    0.14      2.83      SDFHx1_ASAP7_75t_R  -
u_read_aligner.g_bank[3].u_bank.u_macro      fakeram_256x64   1.000            0.917           1.61         1.61         3.23    0.16      2.83      SDFHx1_ASAP7_75t_R  -
u_read_aligner.g_bank[4].u_bank.u_macro      fakeram_256x64   1.000            0.917           1.61         1.61         3.23    0.17      2.83      SDFHx1_ASAP7_75t_R  -
u_read_aligner.g_bank[5].u_bank.u_macro      fakeram_256x64   1.000            0.917           1.61         1.61         3.23    0.15      2.83      SDFHx1_ASAP7_75t_R  -
u_read_aligner.g_bank[6].u_bank.u_macro      fakeram_256x64   1.000            0.917           1.61         1.61         3.23    0.15      2.83      SDFHx1_ASAP7_75t_R  -
u_read_aligner.g_bank[7].u_bank.u_macro      fakeram_256x64   1.000            0.917           1.61         1.61         3.23    0.15      2.83      SDFHx1_ASAP7_75t_R  -
u_read_aligner.u_left.u_macro                fakeram7_64x256  1.000            1.000           1.61         1.61         3.23    0.72      3.96      SDFHx1_ASAP7_75t_R  -
===========================================  ===============  ===============  ==============  ===========  ===========  ======  ========  ========  ==================  ========

clk edges/cycle: rising edges on the clk pin over rising edges of its clock (clk); accesses/cycle: static probability of the ce_in pin; ce_in from: the first cell behind buffers; clk gate: the clock gate on the way to the clk pin, if any.

Clock gates
-----------

======================================  ===========  =====  ========  =============
clock gate                              enable duty  flops  flops mW  SRAM clk pins
======================================  ===========  =====  ========  =============
u_bank_loader.g_beat[0].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.g_beat[10].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[11].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[12].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[13].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[14].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[15].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[16].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[17].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[18].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[19].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[1].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.g_beat[20].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[21].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[22].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[23].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[24].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[25].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[26].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[27].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[28].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[29].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[2].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.g_beat[30].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[31].u_gate.u_cell  0.021        128    0.03      0
u_bank_loader.g_beat[3].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.g_beat[4].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.g_beat[5].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.g_beat[6].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.g_beat[7].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.g_beat[8].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.g_beat[9].u_gate.u_cell   0.021        128    0.03      0
u_bank_loader.u_refill_gate.u_cell      0.167        512    0.34      0
(flops behind no gate)                  -            3215   6.95      -
======================================  ===========  =====  ========  =============

enable duty: static probability of the ENA pin; flops: flip-flops whose CLK the GCLK net reaches directly or through buffers; flops mW: their total power, leakage included; SRAM clk pins: SRAM clock pins it reaches.
