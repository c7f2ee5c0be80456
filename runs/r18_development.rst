r18: area recovery, development builds
======================================

These builds took release 2.0's layouts to release 2.1 by recovering the area
that hold repair had spent. The RTL, the testbench, the limits, the outlines,
the slice pins and the port budgets stay as they are. Every figure here comes
from release 2.0's databases, rebuilt from commit ``3776572`` (their DEF sums
equal run ``r17``'s), from run ``r17``'s sign-off folders, or from the
development builds below, at eight layout threads; slack is in ps, setup at SS
and hold at FF. The reports named here are in ``runs/reports``.

What release 2.0 holds
----------------------

``flow/hold_buffers.tcl`` and ``flow/hold_buffers.py`` read a stage's
database: its hold buffers, their chains by the pin each chain ends at, and
for every scan hop the clock skew that the hop's hold check sees (capture
minus launch arrival, derates and the common path's credit included, the
clock's uncertainty not).

.. list-table::
   :header-rows: 1

   * - release 2.0, final stage
     - slice
     - spine
   * - hold buffers, area
     - 9,370 (5,991 ``BUFx2``, 3,379 ``BUFx4``), 781.7 um2
     - 4,881, 389.5 um2
   * - chains ending at a scan input, a ``D`` pin, elsewhere
     - 4,313, 442, 1,119 (361 at an ``INVx1`` behind a flop's ``QN``, 284 at SRAM write data)
     - 887, 883, 80
   * - scan hops on one clock leaf, of all
     - 2,148 of 7,819
     - 2,912 of 4,202
   * - scan hops padded; their skew at FF
     - 4,643; 3,194 of them 10 to 20 ps, 550 of them 20 to 30 ps
     - 888; most 0 to 10 ps
   * - wire from each launching pin to its scan input
     - 73,342 um
     - 35,928 um

The hold repair at the slice's clock tree stage found 5,977 ends under its
20 ps margin, the worst at -41.3 ps on an SRAM's write data, and stopped at its
buffer limit after 5,941 buffers; global route added 3,267 more.

Causes
------

Scan hops. The chains were stitched by location before the tree existed. A hop
between two leaves sees the two branches' skew and the 5% derates on the part
of the clock paths that they do not share: the padded hops of the slice saw 10
to 30 ps at FF, those left bare mostly 0 to 5 ps. In the spine most hops
already saw under 10 ps, and were padded for the 20 ps margin alone.

Margins. ``flow/hold_difference.py`` sets the router's hold against sign-off's
end by end (``r17_slice_hold_difference_final.rpt`` and ``_groute.rpt``):

.. list-table::
   :header-rows: 1

   * - release 2.0's slice, router minus sign-off at FF
     - scan inputs
     - other ends inside
     - ends from the ports
   * - final stage, extracted, all ends
     - -0.8 to +4.6
     - -21.4 to +9.0
     - -1.7 to +1.8
   * - final stage, ends under 30 ps at sign-off
     - at most +3.4
     - at most +3.7
     - at most +1.8
   * - global route, ends under 30 ps at sign-off
     - at most +14.1
     - at most +16.2
     - at most +10.9

Flat timing of release 2.0, with every hold end listed, read each end inside
the four slices within -0.14 to +0.02 ps of the slice's sign-off; only the ends
whose paths start in the spine differ (by +50 ps and more). So the 20 ps that
release 2.0 kept inside the slice covered nothing that sign-off or flat timing
reads there; at the ports it covers what flat timing reads apart from the
level (release 2.0's top: sign-off +18.1, flat +8.5 on the port registers).

Hold cells. ``flow/hold_cells.py`` at FF, input slew 10 ps, load 2 fF
(``hold_cells_FF.txt``; at SS the ratios are alike):

.. list-table::
   :header-rows: 1

   * - cell
     - area um2
     - delay ps
     - ps per um2
   * - ``BUFx2``
     - 0.0729
     - 15.6
     - 214
   * - ``BUFx4``
     - 0.1021
     - 19.2
     - 188
   * - ``HB1xp67``
     - 0.0583
     - 20.2
     - 346
   * - ``HB2xp67``
     - 0.0729
     - 28.6
     - 393
   * - ``HB3xp67``
     - 0.0875
     - 38.1
     - 436
   * - ``HB4xp67``
     - 0.1021
     - 48.6
     - 476

The platform's bar on ``*xp*`` cells keeps the hold buffers out. With them out,
hold repair took ``BUFx4`` where one cell had to give more delay than
``BUFx2`` gives, at 12% less delay per area: that is why 3,379 of the slice's
hold buffers are ``BUFx4``.

SRAM inputs. The SRAMs ask 50 ps of hold at every corner, and their clock pins
were the slice's latest sinks (mean 154.5 ps at FF against 143.2 ps at the
registers). Their inputs had over 300 ps of setup slack (326.7 ps at SS).

Spine repair buffers. ``flow/repair_buffers.tcl`` groups them by the net each
serves (``r17_top_final_repair_buffers.rpt``): 974 on the nets from the
feature port registers in the south band to the feed logic of all four slices,
657 on those from the hypothesis link registers to the merge, 476 on the
``scan_en`` tree, and the rest in small groups. They repair slew, load and
setup on wires along the spine's 388 um and stay.

Steps
-----

Each step was judged on the slice's final stage in the router's figures, then
taken to the top.

.. list-table::
   :header-rows: 1

   * - step
     - slice cell area um2
     - utilization
     - setup
     - hold
     - hold buffers
   * - release 2.0 (rebuilt)
     - 5,605.2
     - 58.9%
     - +59.0
     - +11.7
     - 9,370
   * - chains ordered along the tree
     - 5,183.9
     - 57.2%
     - +70.9
     - +12.6
     - 3,917
   * - the kit's hold buffers, nets at 20% slew in hand
     - 5,026.1
     - 56.5%
     - +62.3
     - +14.7
     -
   * - margins by class, last hold repair on the extracted routes
     - 4,990.4
     - 56.3%
     - +58.6
     - +11.5
     - 2,789
   * - SRAM clocks one level above their leaf
     - 4,942.0
     - 56.1%
     - +59.8
     - +11.6
     - 1,437
   * - chains turned to their ports, balanced stitch, last repair at 5 ps
     - 4,871.1
     - 55.8%
     - +63.7
     - +7.5
     - 584

Three faults showed on the way. The kit's weakest hold buffer, ``HB1xp67``,
drove the write data of two SRAMs 32 um apart and broke the slew limit at SS
on 25 nets of the routed slice; a design repair with 20% of the slew limit in
hand after hold repair, and one more hold repair, cleared them. The first
ordering left chains starting and ending up to 100 um from their ports, and
the slice's timing view carried that into the paths between slices at the top
(-7.9 ps at the top's placement); chains now start and end at the point of the
walk nearest their ports, and each chain's end cell stands beside its last
flop. The top's placement did not follow a change of the slice's budget model,
since its stage named the model nowhere; every stage of the top now does.

The last repair on the extracted routes first held the port paths to 20 ps
too. At the top that padded the feature inputs after routing and cost them
their setup (+1.2 ps at the routed stage); it now holds every path to 5 ps,
which the earlier repairs' 20 ps at the ports leaves untouched, and repairs
setup to the level's margin after hold, which took the top's worst path from
+21.6 to +25.8 ps at the final stage.

The floorplan check holds the chains within one flop of each other. On
release 2.0's slice it fails as it should: ``chains of 1954 to 1961 flops,
more than one apart``.

Sign-off of the development build
---------------------------------

``make -j3 signoff RUN_NAME=r18``, started on commit ``d72ee3a`` in the
development tree (the router's end checks of ``3e925bd`` came in
while it ran, and it laid the levels out again under them), ended with exit 0:
bimini_slice SIGNOFF PASS (setup +70.3, hold +6.3, utilization 55.84%,
26,254 placed cells, 90.44 mW at the workload), bimini_top SIGNOFF OPEN on the
drc ``tool:`` row alone (10,013 markers, all on the SRAM supply bars; setup
+18.6, hold +8.9), flat timing ``func`` +7.2 / +6.3 and ``shift`` +336.6 /
+6.3, every slice port within its budget (least margins 31.3 ps setup on
``hout_data``, 22.8 ps hold on ``feed_data``). The release run ``r19``
followed with the routed setup repair.

What costs setup
----------------

The top's worst setup path, from ``feat_valid`` into the feature feed's
control registers beside the south edge, lost about 20 ps against release
2.0. The slices' own tree came out 12 ps later at SS on the new placement,
and the top's tree, balanced against it, clocks the spine's registers later
than the control registers at the root; their input paths already run through
SLVT cells alone, and a hold buffer on the shared ``feat_valid`` net serves
the short branches. A timing ECO that also swapped the other cells of those
paths to faster flavors gained nothing (56 of 670 ends still without a
candidate) and was not kept.
