power_breakdown.py: bimini_top from build/signoff/bimini_top

Power by group, mW
------------------

====================  =====  ======  =====  ===============================
group                 count  mW      %      note
====================  =====  ======  =====  ===============================
slices                4      277.07  95.6   4 x 69.27, their own runs
flops                 4481   7.27    2.5
latches               2      0.00    0.0
clock tree            262    3.10    1.1    clocks.log clock group less ICG
other logic           16146  2.50    0.9
logic leakage         20891  0.03    0.0    all standard cells
total                        289.98  100.0
report.json power_mw         289.98  100.0
====================  =====  ======  =====  ===============================

power_mw 289.98 = instances.tsv 12.90 + slices 277.07; the groups differ from it by +0.000 mW (+0.000 %, at most 0.5 %). Standard-cell groups are internal + switching power; their leakage is the row logic leakage.

Cross-check against report.json:

===================  ===========  ===============
figure               report.json  from the groups
===================  ===========  ===============
power_mw             289.98       289.98
macro_power_mw       277.07       277.07
sequential_power_mw  7.27         7.27
clock_power_mw       3.10         3.10
leakage_power_mw     0.03         0.03
===================  ===========  ===============

SRAM instances
--------------

No SRAM macros at this level.

Clock gates
-----------

No clock gates (ICG*) at this level.

Slices
------

=========  ============  =====  ======================================
instance   cell          mW     from
=========  ============  =====  ======================================
u_slice_0  bimini_slice  69.27  build/signoff/bimini_slice/report.json
u_slice_1  bimini_slice  69.27  build/signoff/bimini_slice/report.json
u_slice_2  bimini_slice  69.27  build/signoff/bimini_slice/report.json
u_slice_3  bimini_slice  69.27  build/signoff/bimini_slice/report.json
=========  ============  =====  ======================================
