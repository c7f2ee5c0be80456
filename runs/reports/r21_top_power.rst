power_breakdown.py: bimini_top from /var/cache/bimini/r21/signoff/bimini_top

Power by group, mW
------------------

====================  =====  ======  =====  ===============================
group                 count  mW      %      note
====================  =====  ======  =====  ===============================
slices                4      276.46  95.8   4 x 69.11, their own runs
flops                 4225   6.97    2.4
latches               2      0.00    0.0
clock tree            220    2.91    1.0    clocks.log clock group less ICG
other logic           14831  2.33    0.8
logic leakage         19278  0.03    0.0    all standard cells
total                        288.70  100.0
report.json power_mw         288.70  100.0
====================  =====  ======  =====  ===============================

power_mw 288.70 = instances.tsv 12.24 + slices 276.46; the groups differ from it by +0.000 mW (+0.000 %, at most 0.5 %). Standard-cell groups are internal + switching power; their leakage is the row logic leakage.

Cross-check against report.json:

===================  ===========  ===============
figure               report.json  from the groups
===================  ===========  ===============
power_mw             288.70       288.70
macro_power_mw       276.46       276.46
sequential_power_mw  6.97         6.97
clock_power_mw       2.91         2.91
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
u_slice_0  bimini_slice  69.11  /var/cache/bimini/r21/signoff/bimini_slice/report.json
u_slice_1  bimini_slice  69.11  /var/cache/bimini/r21/signoff/bimini_slice/report.json
u_slice_2  bimini_slice  69.11  /var/cache/bimini/r21/signoff/bimini_slice/report.json
u_slice_3  bimini_slice  69.11  /var/cache/bimini/r21/signoff/bimini_slice/report.json
=========  ============  =====  ======================================================
