power_breakdown.py: bimini_slice from build/signoff/bimini_slice

Power by group, mW
------------------

====================  =====  =====  =====  ==================================================================================================
group                 count  mW     %      note
====================  =====  =====  =====  ==================================================================================================
SRAM clock pins       12     18.88  27.3   1 x 0.13, 1 x 0.27, 1 x 0.40, 1 x 1.81, 2 x 1.83, 1 x 1.85, 1 x 1.86, 1 x 1.88, 2 x 1.89, 1 x 3.23
SRAM other            12     2.29   3.3    other pins, outputs, leakage
fixed SRAM estimate   12     31.70  45.8   3 x 1.70 + 1 x 3.96 + 8 x 2.83
flops                 7823   7.41   10.7
clock tree            633    2.60   3.7    clocks.log clock group less ICG
clock gates           57     0.15   0.2    57 ICG, 5110 flops behind them
other logic           17366  6.20   9.0
logic leakage         25879  0.04   0.1    all standard cells
total                        69.27  100.0
report.json power_mw         69.27  100.0
====================  =====  =====  =====  ==================================================================================================

power_mw 69.27 = instances.tsv 37.57 + fixed SRAM estimate 31.70; the groups differ from it by +0.000 mW (+0.000 %, at most 0.5 %). Standard-cell groups are internal + switching power; their leakage is the row logic leakage. SRAM rows include the SRAMs' leakage. SRAM clock pins = rise energy x rising edges/s + fall energy x falling edges/s, from the Liberty and the activity of each clk pin.

Cross-check against report.json:

===================  ===========  ===============
figure               report.json  from the groups
===================  ===========  ===============
power_mw             69.27        69.27
macro_power_mw       52.87        52.87
sequential_power_mw  7.41         7.41
clock_power_mw       2.74         2.74
leakage_power_mw     1.59         1.59
===================  ===========  ===============

SRAM instances
--------------

===========================================  ===============  ===============  ==============  ===========  ===========  ======  ========  ========  ==================  =================================================
instance                                     cell             clk edges/cycle  accesses/cycle  clk rise mW  clk fall mW  clk mW  other mW  fixed mW  ce_in from          clk gate
===========================================  ===============  ===============  ==============  ===========  ===========  ======  ========  ========  ==================  =================================================
u_hypothesis_rows.g_buffer[0].u_row.u_macro  fakeram7_128x64  0.083            0.083           0.13         0.13         0.27    0.13      1.70      SDFHx1_ASAP7_75t_R  u_hypothesis_rows.g_buffer[0].u_row.u_gate.u_cell
u_hypothesis_rows.g_buffer[1].u_row.u_macro  fakeram7_128x64  0.125            0.125           0.20         0.20         0.40    0.14      1.70      SDFHx1_ASAP7_75t_R  u_hypothesis_rows.g_buffer[1].u_row.u_gate.u_cell
u_hypothesis_rows.g_buffer[2].u_row.u_macro  fakeram7_128x64  0.042            0.042           0.07         0.07         0.13    0.13      1.70      SDFHx1_ASAP7_75t_R  u_hypothesis_rows.g_buffer[2].u_row.u_gate.u_cell
u_read_aligner.g_bank[0].u_bank.u_macro      fakeram_256x64   0.581            0.581           0.94         0.94         1.88    0.14      2.83      SDFHx1_ASAP7_75t_R  u_read_aligner.g_bank[0].u_bank.u_gate.u_cell
u_read_aligner.g_bank[1].u_bank.u_macro      fakeram_256x64   0.566            0.566           0.91         0.91         1.83    0.14      2.83      SDFHx1_ASAP7_75t_R  u_read_aligner.g_bank[1].u_bank.u_gate.u_cell
u_read_aligner.g_bank[2].u_bank.u_macro      fakeram_256x64   0.574            0.574           0.93         0.93         1.85    0.14      2.83      SDFHx1_ASAP7_75t_R  u_read_aligner.g_bank[2].u_bank.u_gate.u_cell
u_read_aligner.g_bank[3].u_bank.u_macro      fakeram_256x64   0.567            0.567           0.92         0.92         1.83    0.15      2.83      SDFHx1_ASAP7_75t_R  u_read_aligner.g_bank[3].u_bank.u_gate.u_cell
u_read_aligner.g_bank[4].u_bank.u_macro      fakeram_256x64   0.561            0.561           0.91         0.91         1.81    0.15      2.83      SDFHx1_ASAP7_75t_R  u_read_aligner.g_bank[4].u_bank.u_gate.u_cell
u_read_aligner.g_bank[5].u_bank.u_macro      fakeram_256x64   0.585            0.585           0.94         0.94         1.89    0.15      2.83      SDFHx1_ASAP7_75t_R  u_read_aligner.g_bank[5].u_bank.u_gate.u_cell
u_read_aligner.g_bank[6].u_bank.u_macro      fakeram_256x64   0.586            0.586           0.95         0.95         1.89    0.14      2.83      SDFHx1_ASAP7_75t_R  u_read_aligner.g_bank[6].u_bank.u_gate.u_cell
u_read_aligner.g_bank[7].u_bank.u_macro      fakeram_256x64   0.576            0.576           0.93         0.93         1.86    0.14      2.83      SDFHx1_ASAP7_75t_R  u_read_aligner.g_bank[7].u_bank.u_gate.u_cell
u_read_aligner.u_left.u_macro                fakeram7_64x256  1.000            1.000           1.61         1.61         3.23    0.74      3.96      SDFHx1_ASAP7_75t_R  u_read_aligner.u_left.u_gate.u_cell
===========================================  ===============  ===============  ==============  ===========  ===========  ======  ========  ========  ==================  =================================================

clk edges/cycle: rising edges on the clk pin over rising edges of its clock (clk); accesses/cycle: static probability of the ce_in pin; ce_in from: the first cell behind buffers; clk gate: the clock gate on the way to the clk pin, if any.

Clock gates
-----------

=================================================  ===========  =====  ========  =============
clock gate                                         enable duty  flops  flops mW  SRAM clk pins
=================================================  ===========  =====  ========  =============
u_bank_loader.g_beat[0].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.g_beat[10].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[11].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[12].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[13].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[14].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[15].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[16].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[17].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[18].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[19].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[1].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.g_beat[20].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[21].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[22].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[23].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[24].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[25].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[26].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[27].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[28].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[29].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[2].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.g_beat[30].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[31].u_gate.u_cell             0.021        128    0.03      0
u_bank_loader.g_beat[3].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.g_beat[4].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.g_beat[5].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.g_beat[6].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.g_beat[7].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.g_beat[8].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.g_beat[9].u_gate.u_cell              0.021        128    0.03      0
u_bank_loader.u_refill_gate.u_cell                 0.167        512    0.33      0
u_hypothesis_rows.g_buffer[0].u_row.u_gate.u_cell  0.083        0      0.00      1
u_hypothesis_rows.g_buffer[1].u_row.u_gate.u_cell  0.125        0      0.00      1
u_hypothesis_rows.g_buffer[2].u_row.u_gate.u_cell  0.042        0      0.00      1
u_hypothesis_rows.g_hold[0].u_gate.u_cell          0.010        36     0.00      0
u_hypothesis_rows.g_hold[1].u_gate.u_cell          0.010        36     0.00      0
u_hypothesis_rows.g_hold[2].u_gate.u_cell          0.010        36     0.00      0
u_hypothesis_rows.g_hold[3].u_gate.u_cell          0.010        36     0.00      0
u_read_aligner.g_bank[0].u_bank.u_gate.u_cell      0.581        0      0.00      1
u_read_aligner.g_bank[1].u_bank.u_gate.u_cell      0.566        0      0.00      1
u_read_aligner.g_bank[2].u_bank.u_gate.u_cell      0.574        0      0.00      1
u_read_aligner.g_bank[3].u_bank.u_gate.u_cell      0.567        0      0.00      1
u_read_aligner.g_bank[4].u_bank.u_gate.u_cell      0.561        0      0.00      1
u_read_aligner.g_bank[5].u_bank.u_gate.u_cell      0.585        0      0.00      1
u_read_aligner.g_bank[6].u_bank.u_gate.u_cell      0.586        0      0.00      1
u_read_aligner.g_bank[7].u_bank.u_gate.u_cell      0.576        0      0.00      1
u_read_aligner.u_left.u_gate.u_cell                1.000        0      0.00      1
u_selector.g_queue[0].u_gate.u_cell                0.052        35     0.00      0
u_selector.g_queue[1].u_gate.u_cell                0.052        35     0.00      0
u_selector.g_queue[2].u_gate.u_cell                0.052        35     0.00      0
u_selector.g_queue[3].u_gate.u_cell                0.052        35     0.00      0
u_warp.u_form_gate.u_cell                          0.208        59     0.03      0
u_warp.u_own_gate.u_cell                           0.042        36     0.00      0
u_warp.u_source_gate.u_cell                        0.208        36     0.02      0
u_warp.u_tile_gate.u_cell                          0.042        87     0.01      0
(flops behind no gate)                             -            2713   5.99      -
=================================================  ===========  =====  ========  =============

enable duty: static probability of the ENA pin; flops: flip-flops whose CLK the GCLK net reaches directly or through buffers; flops mW: their total power, leakage included; SRAM clk pins: SRAM clock pins it reaches.
