power_breakdown.py: bimini_top from /var/cache/bimini/r19/signoff/bimini_top

Power by group, mW
------------------

====================  =====  ======  =====  ===============================
group                 count  mW      %      note
====================  =====  ======  =====  ===============================
slices                4      361.75  96.6   4 x 90.44, their own runs
flops                 4225   6.94    1.9
latches               2      0.00    0.0
clock tree            271    3.23    0.9    clocks.log clock group less ICG
other logic           14989  2.37    0.6
logic leakage         19487  0.03    0.0    all standard cells
total                        374.32  100.0
report.json power_mw         374.32  100.0
====================  =====  ======  =====  ===============================

power_mw 374.32 = instances.tsv 12.57 + slices 361.75; the groups differ from it by +0.000 mW (+0.000 %, at most 0.5 %). Standard-cell groups are internal + switching power; their leakage is the row logic leakage.

Cross-check against report.json:

===================  ===========  ===============
figure               report.json  from the groups
===================  ===========  ===============
power_mw             374.32       374.32
macro_power_mw       361.75       361.75
sequential_power_mw  6.94         6.94
clock_power_mw       3.23         3.23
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

=========  ============  =====  ======================================================
instance   cell          mW     from
=========  ============  =====  ======================================================
u_slice_0  bimini_slice  90.44  /var/cache/bimini/r19/signoff/bimini_slice/report.json
u_slice_1  bimini_slice  90.44  /var/cache/bimini/r19/signoff/bimini_slice/report.json
u_slice_2  bimini_slice  90.44  /var/cache/bimini/r19/signoff/bimini_slice/report.json
u_slice_3  bimini_slice  90.44  /var/cache/bimini/r19/signoff/bimini_slice/report.json
=========  ============  =====  ======================================================
