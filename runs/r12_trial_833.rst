r12: placement trial of the core clock at 833 ps (1.2 GHz)
===========================================================

A trial of a faster speed grade: the core clock ``clk`` at 833 ps at SS, with
the same uncertainties, port budgets, outlines, floorplans and layout scripts
as release 1.1. It measures what the speed grade would take and changes no
design file: the RTL, the committed constraints, the sign-off configurations
and the specification's limits stay at 943 ps, so the sign-off command was not
run on the trial. Every figure below comes from this run; slack is in ps.

Both levels reached the routed, filled database and GDS at 833 ps, and every
timing class meets at every stage with the layout flow's own parasitics. Flat
timing of the routed top at 833 ps reads +4.4 ps of setup at SS and +7.7 ps of
hold at FF, and every slice port stays within its budget, ``hout_data`` by
4.9 ps.

What was run
------------

The trial's period is the make variable ``CLOCK_PERIOD_PS`` of commit
``3e297d8``. At its default of 943 synthesis and layout read the committed
constraints into ``build/`` as before. At any other value they build in
``build/period_N/`` from copies of the two functional SDCs that make writes
under ``build/period_N/constraints``, and only the synthesis and layout
targets run. The copies change these numbers, and no others:

.. list-table::
   :header-rows: 1

   * - SDC line
     - 943
     - 833
     - why
   * - ``create_clock -name clk -period`` (slice and top)
     - 943
     - 833
     - the core period
   * - ``set_max_delay`` from ``reg_clk`` to ``clk`` and from ``clk`` to ``reg_clk`` (top)
     - 943
     - 833
     - each crossing is bounded by one core period (Bimini-SDE plan, Clocks, resets and modes)
   * - ``set_max_delay`` from ``rst_n`` and ``reg_rst_n`` (top)
     - 943
     - 833
     - the SDC bounds the reset release by one core period

The clock uncertainties (30 ps setup, 10 ps hold), the derates, ``reg_clk`` at
4 ns and every input and output delay stay: the top's ports at 470, 425 and
1,600 ps and the slice's budgets at 225, 325, 350 and 300 ps are budgets in
time, not shares of the period. A copy that still holds a 943 anywhere else
fails; a scratch copy of the constraints with an added
``set_output_delay {*}$core -max 943 [get_ports irq]`` stopped the copy with
``943 left in place``, and a period of ``0.8ns`` was refused. The shift-mode
SDCs are not copied, since neither synthesis nor layout reads them; their
crossings' ``set_max_delay 943`` would follow the period in a real speed
grade, as would ``period_ns`` and ``max_delay_ns`` in the sign-off limits.

The default path was checked on a build of its own. A copy of commit
``e638cad`` (the commit before the change) built ``synth-slice``,
``synth-top``, ``layout-slice`` and ``layout-top`` into the clone's
``build/``; ``make synth layout-top`` of commit ``3e297d8`` then ran no
synthesis and no stage (3.8 s), and the SHA-256 of all 160 stamps, netlists,
DEFs, databases, views, GDS, SDCs and reports under ``build/bimini_slice`` and
``build/bimini_top`` were the same before and after, the 25 stamps among them.
Make's rule database of a default call differs only in the three new
variables, and the expanded synthesis commands and the flow's exported
folders and SDCs are equal. The slice's ``final.def`` of that build is byte for
byte release 1.1's (``507b9004...``). Its top is new: the RTL of ``e638cad``
holds ECO 1's function, so it is not the ECO top of the release. This
build is the "943 ps, same commit" column below.

Commands, each pinned to four cores with ``taskset``, never more than two
sessions at once (one flat session was restarted when it overlapped a report
for some 20 s)::

    make CLOCK_PERIOD_PS=833 TOOL_THREADS=4 NUM_CORES=4 synth layout-slice
    make CLOCK_PERIOD_PS=833 TOOL_THREADS=4 NUM_CORES=4 layout-top
    make -f flow/Makefile stage LEVEL=LEVEL SCRIPT=flow/class_paths.tcl CLASS_STAGE=STAGE \
      LOG=... SLICE_DIR=build/period_833/bimini_slice TOP_DIR=build/period_833/bimini_top \
      SLICE_SDC=... TOP_SDC=... NUM_CORES=4

The class reports come from ``flow/class_paths.tcl`` (commit ``6d08b11``), in
a router session on each stage's database with that stage's parasitics:
placement estimates with ideal clocks at ``place``, placement estimates after
the tree at ``cts``, global-route estimates at ``groute`` and the flow's own
extraction at ``final``. Setup is read at SS, hold at FF, in functional mode.
At ``place`` the session's closing verdict fails on the ideal-clock hold misses
below; the reports are written before it. Flat timing ran
``flow/flat_timing.tcl`` in OpenSTA, ``func`` at SS and FF, with the trial's
top SDC and the layout flow's netlists and parasitics of both levels (387 and
381 s), and ``flow/budget_table.py`` read it with a copy of the slice's
sign-off configuration whose ``func`` SDC is the trial's copy. The same flat
runs were made on the 943 ps build for comparison.

The slice was routed at 833 ps, so the top read the trial slice's own routed
views and budget models; release 1.1's slice was not used.

Stages and run times
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - stages reached
     - wall time
     - stage times (place, cts, groute, route, final)
   * - slice
     - synthesis, floorplan, scan, grid, stitch, place, cts, groute, route, final, GDS, views
     - 3 min 22 s (with both syntheses, 13 s)
     - 26, 27, 28, 29, 16 s
   * - top
     - floorplan, scan, grid, link regions, stitch, place, cts, groute, route, final, GDS
     - 5 min 8 s
     - 23, 64, 58, 81, 38 s

The layout flow's own figures at 833 ps, beside those of the 943 ps build:

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS / TNS (SS)
     - hold WNS / TNS (FF)
     - cell area (um2)
     - 943 ps, same commit: setup / hold
   * - slice, cts
     - +34.7 / 0
     - +10.0 / 0
     - 5,196.1
     - +36.1 / +9.6
   * - slice, groute
     - +31.9 / 0
     - +11.5 / 0
     - 5,303.2
     - +79.6 / +11.1
   * - slice, route
     - +41.6 / 0
     - +2.6 / 0
     - 5,303.2
     - +88.2 / +9.3
   * - slice, final
     - +41.6 / 0
     - +1.8 / 0
     - 5,303.2
     - +88.2 / +9.3
   * - top, cts
     - +22.5 / 0
     - +20.0 / 0
     - 2,667.8
     - +14.2 / +20.0
   * - top, groute
     - +33.4 / 0
     - +20.0 / 0
     - 2,907.0
     - +22.2 / +17.4
   * - top, route
     - +24.2 / 0
     - +17.9 / 0
     - 2,907.0
     - +12.6 / +16.4
   * - top, final
     - +25.4 / 0
     - +16.4 / 0
     - 2,907.0
     - +12.6 / +17.7

Global route left no overflow and detailed route no violation at either
level. The top's figures time each slice link against the slice's budget
model, so they read the spine's share of each link, not the flat path.

Cells, area and threshold voltages
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 833 ps
     - slice, 943 ps
     - spine, 833 ps
     - spine, 943 ps
   * - cells at synthesis (SLVT share)
     - 22,051 (5.4%)
     - 21,948 (2.5%)
     - 10,798 (0.7%)
     - 10,886 (0.5%)
   * - cells placed (SLVT share)
     - 25,160 (5.5%)
     - 25,117 (4.8%)
     - 13,493 (11.0%)
     - 13,509 (4.6%)
   * - cells routed (SLVT share)
     - 31,757 (8.4%)
     - 31,324 (7.3%)
     - 19,957 (10.9%)
     - 20,841 (10.6%)
   * - hold buffers routed
     - 6,184
     - 5,970
     - 4,047
     - 4,619
   * - cell area routed (um2)
     - 5,303.2
     - 5,255.5
     - 2,907.0
     - 2,950.1
   * - utilization routed
     - 57.7%
     - 57.5%
     - 13.1% of the spine's core
     - 13.3%

Synthesis met 833 ps by its own estimate at both levels (slice with 1 ps to
spare, spine with 5 ps). The SLVT share stays far under the specification's
25% a level.

Worst slack by class
--------------------

Setup at SS and hold at FF, worst endpoint of each class; TNS and failing
endpoints are zero wherever no count is given.

.. list-table::
   :header-rows: 1

   * - class
     - check
     - place
     - cts
     - groute
     - final
     - 943 ps final
   * - slice: register to register
     - setup
     - +21.7
     - +34.7
     - +31.9
     - +41.6
     - +88.2
   * - 
     - hold
     - +14.1
     - +10.0
     - +11.5
     - +7.8
     - +9.3
   * - slice: register to SRAM
     - setup
     - +475.2
     - +387.3
     - +385.7
     - +368.1
     - +404.3
   * - 
     - hold
     - -7.1 (88 ends, TNS -295.5; ideal clocks)
     - +11.5
     - +14.7
     - +13.6
     - +13.8
   * - slice: SRAM to register
     - setup
     - +281.0
     - +221.0
     - +221.2
     - +223.2
     - +323.0
   * - 
     - hold
     - +187.5
     - +166.6
     - +159.6
     - +163.4
     - +166.9
   * - slice: input pins, against the budgets
     - setup
     - +349.2
     - +267.4
     - +272.3
     - +269.0
     - +358.1
   * - 
     - hold
     - +0.1
     - +12.7
     - +13.9
     - +1.8
     - +19.2
   * - slice: output pins, against the budgets
     - setup
     - +120.8
     - +100.8
     - +121.4
     - +128.5
     - +169.0
   * - 
     - hold
     - +42.8
     - +22.9
     - +18.5
     - +20.1
     - +20.0
   * - spine: register to register
     - setup
     - +75.9
     - +59.9
     - +60.7
     - +67.8
     - +49.1
   * - 
     - hold
     - +17.2
     - +20.0
     - +19.7
     - +18.0
     - +18.4
   * - link: spine to slice pins (budget model)
     - setup
     - +57.5
     - +27.9
     - +35.4
     - +56.1
     - +40.4
   * - 
     - hold
     - +42.2
     - +38.9
     - +43.3
     - +35.5
     - +24.7
   * - link: slice pins to spine (budget model)
     - setup
     - +174.4
     - +132.4
     - +37.1
     - +25.4
     - +12.6
   * - 
     - hold
     - -9.5 (112 ends, TNS -489.5; ideal clocks)
     - +20.0
     - +24.5
     - +30.9
     - +53.9
   * - top ports: ``feat_*``, ``hyp_*``, ``scan_in`` in
     - setup
     - +65.4
     - +21.4
     - +30.0
     - +26.3
     - +49.1
   * - 
     - hold
     - +3.7
     - +19.3
     - +18.9
     - +16.4
     - +17.7
   * - top ports: outputs of ``clk``
     - setup
     - +101.5
     - +73.8
     - +73.1
     - +76.8
     - +59.3
   * - 
     - hold
     - +40.3
     - +26.6
     - +27.3
     - +34.2
     - +36.8
   * - top ports: reset release (``set_max_delay``)
     - setup
     - +675.5
     - +687.3
     - +695.6
     - +704.8
     - +695.2
   * - register port: inside ``reg_clk``
     - setup / hold
     - +1,883.4 / +18.2
     - +1,867.8 / +20.2
     - +1,867.2 / +20.0
     - +1,866.9 / +20.0
     - +1,853.9 / +20.0
   * - register port: ``reg_*`` inputs
     - setup / hold
     - +2,147.9 / +61.7
     - +2,138.2 / +48.6
     - +2,087.3 / +43.3
     - +2,085.7 / +43.0
     - +2,050.2 / +52.6
   * - register port: ``reg_ack``, ``reg_rdata``
     - setup / hold
     - +2,030.0 / +116.0
     - +2,016.1 / +116.7
     - +1,937.9 / +101.7
     - +1,953.0 / +119.4
     - +1,927.2 / +127.1
   * - crossing: ``reg_clk`` to ``clk`` (bound 833)
     - setup
     - +300.3
     - +304.1
     - +305.9
     - +309.9
     - +307.6 (bound 943)
   * - crossing: ``clk`` to ``reg_clk`` (bound 833)
     - setup
     - +642.5
     - +637.2
     - +636.4
     - +636.3
     - +739.4 (bound 943)

Flat timing of the routed top, OpenSTA, layout flow's parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - least budget margin, setup / hold
   * - 833 ps
     - +4.4 (``feat_data[392]``)
     - +27.0
     - +164.7
     - +7.7 (inside the slices)
     - +4.9 ``hout_data`` at ``u_slice_2`` / +31.7 ``hin_data`` at ``u_slice_1``
   * - 943 ps, same commit
     - +30.5 (``hyp_in_valid``)
     - +32.9
     - +213.3
     - +9.2 (inside the slices)
     - -11.4 ``hout_data`` at ``u_slice_2`` / +21.5 ``feed_data`` at ``u_slice_3``

The port table at 833 ps is :doc:`r12_budget_table`, with its summary
:doc:`r12_budget_summary`. Paths through a slice pin read +182.9 ps of flat
setup slack at SS at worst and +61.4 ps of hold at FF.

Clock insertion delay and skew
------------------------------

Arrival of ``clk`` at the kit's registers, midway between early and late, and
at the macros' clock pins (the SRAMs in the slice, the slices' pins at the
top), at the final stage:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - registers: min / mean / max, spread
     - macro pins: min / max
     - 943 ps: register mean, spread
   * - slice
     - SS
     - 260.1 / 270.9 / 287.4, 27.2
     - 274.0 / 313.6
     - 321.2, 43.1
   * - slice
     - FF
     - 131.1 / 143.8 / 152.2, 21.1
     - 148.4 / 164.6
     - 164.1, 24.3
   * - spine
     - SS
     - 370.2 / 380.3 / 386.0, 15.8
     - 141.3 / 144.8
     - 411.8, 17.3
   * - spine
     - FF
     - 232.6 / 238.1 / 242.2, 9.7
     - 92.1 / 97.8
     - 244.7, 18.9

In flat timing the mean arrival at SS is 380.2 ps at the spine and 398.4 to
402.9 ps in the four slices, 18 to 23 ps later; at FF the slices lie 2 to 7 ps
before the spine. The tree builder's bound of 30 ps holds within each level.

Worst paths
-----------

Slice, register to register, +41.6 ps at final: the cost array's channel sum
of lane 3, a ripple of eight ``FAx1`` carries in LVT after a ``BUFx3`` SLVT
rebuffer, 639 ps from the register's output to the data pin, with the
capture clock 47 ps before the launch (CRPR gives back 21)::

    u_cost_array.g_lane[3].u_lane.difference[0][8]$_DFF_P_/QN   360.0
    rebuffer2413/Y (BUFx3_ASAP7_75t_SL)                          395.2
    _26985_/Y (XOR2x2_ASAP7_75t_L)                               440.2
    _26986_/CON .. _27059_/CON (8 x FAx1, L and SL)              849.4
    _27063_/SN (FAx1_ASAP7_75t_L)                                945.0
    u_cost_array.g_lane[3].u_lane.group_sum[9]$_DFF_P_/D         999.0
    required 1,040.6 (clock 250.8 after the edge, uncertainty 30, setup 34.3)

The next 19 slice endpoints lie within 10 ps: the read aligner's rotation
(``data_select_a/b`` to ``operand_step`` and ``operand_lift``, +42.3), the
operand fraction into the channel differences (+50.8) and the tile
controller's credits (+51.6).

Slice hold, +1.8 ps at final: ``scan_in[0]`` to the ``SI`` pin of
``feed_data_q[1]``, whose input budget has a minimum of 0 ps.

Spine, +67.8 ps: ``u_band_sequencer.first_row[0]`` to ``input_rows[6]``, a
chain of four AND gates, an ``AO32`` and three full-adder stages, 577 ps from
the register's output to the data pin.

Link, +25.4 ps (budget model): ``u_slice_2/hout_data[23]`` to
``u_hypothesis_merge.link_data[151]``: 685 ps of the model's clock-to-output
arc, set from the 350 ps budget, then eight hold buffers, four ``BUFx4`` and four ``BUFx2``,
281 ps in all.

Top port, +26.3 ps (+4.4 flat): ``feat_data[392]`` to
``u_feature_feed.port_data[392]``: the register stands at (180.3, 194.9) um,
195 um north of its pin at the south edge, behind a ``BUFx2`` and a ``BUFx4``
(180 ps) with 74 ps of slew at its ``D`` pin, against the 470 ps input budget.
In flat timing the budget counts from the whole design's mean arrival, which
the slices pull 18 to 23 ps later.

Crossing, +309.9 ps: ``u_register_port.access_word[3]`` (``reg_clk``) to
``u_registers.height_setting[4]`` (``clk``), five gates, 501 ps against the
833 ps bound.

What each class would take
--------------------------

- Inside the slice: nothing for 833 ps with the current RTL, floorplan and
  scripts; the flow's own setup is +41.6 ps against +88.2 ps at 943, with 8.4%
  SLVT. Sign-off read 4 ps better than the flow at 943 (release 1.1: +92.5
  against +88.2), so about +40 ps is to be expected there; this was not run.
  The next levers are Vt and sizing on the channel-sum adder and the
  aligner's rotation (16 points of SLVT headroom). Were a stage needed, it
  would go between the channel differences and the group sum in the cost
  array: the winner loop would grow from 10 to 11 cycles, within its 12, and
  the 24-cycle tile and the feature latency of 4 would not change (Bimini-SDE
  plan, Units and stages).
- Slice hold: +1.8 ps at ``scan_in`` and +7.8 ps inside, against the 10 ps
  that repair aims for. The flow's hold fell from +10.0 ps after the tree to
  +1.8 ps routed, where the 943 ps build kept +9.6 to +9.3. Hold does not
  follow the period, so this is the layout's scatter; a hold margin of 20 ps
  at the slice, as the top has, would cover it. Flat timing reads +7.7 ps at
  FF inside the slices.
- Inside the spine: nothing; +67.8 ps.
- Slice links: every port within its budget in flat timing, ``hout_data`` by
  4.9 ps at ``u_slice_2``. The margin does not depend on the period: the
  943 ps build of the same commit misses it by 11.4 ps with the flow's
  parasitics. The spine's share of that link is mostly the hold padding
  (eight buffers, 281 ps) that the budget's minimum of 0 ps forces on the
  merge's sampling registers. A slice output minimum above 0, or the slice's
  spare setup on its outputs (+128.5 ps) turned into a smaller output budget,
  would free the spine's side; both are budget changes for the speed grade,
  not placement.
- Top ports: +26.3 ps at the top, +4.4 ps flat, on ``feat_data``. The feature
  port registers stand up to 195 um from their pins; a placement region for
  them at the south edge, as the link registers have, is the first fix. An
  extra stage between ``port_data`` and the splitters would take the feature
  latency from 4 to 5 cycles, the specification's limit, and leave the winner
  loop and the tile unchanged.
- Register port and crossings: nothing; the crossings keep +309.9 ps under a
  bound of 833 ps and ``reg_clk`` stays at 4 ns.
- Clock tree: nothing; the trees came out shorter at 833 ps (slice 270.9 ps
  mean against 321.2) with spreads of 27.2 and 15.8 ps at SS.

Open
----

- The sign-off command was not run at 833 ps: its constraints and limits are
  the committed 943 ps ones. A speed grade needs its own SDCs, ``period_ns``,
  ``max_delay_ns`` and the shift SDCs' crossing bounds.
- Shift mode, IR drop, the bench and the equivalence checks were not run on
  the trial's netlists.
- All figures rest on the layout flow's own extraction, which read about 1%
  slower than sign-off's in earlier runs, and on the SRAMs' typical-only view
  derated by 10%.
- The ``hout_data`` margin of the 943 ps top rebuilt from ``e638cad``
  (-11.4 ps with the flow's parasitics, at ``u_slice_2``) is not release 1.1's
  top, which is the ECO top of run ``r10``; it is not judged by sign-off here.

Pictures
--------

The globally routed slice (M1, M4, M6) and top (M1, M5, M7) at 833 ps:

.. image:: pictures/r12_slice_833_groute.png
   :width: 240

.. image:: pictures/r12_top_833_groute.png
   :width: 240

Report excerpts
---------------

``final_classes.rpt`` of the slice::

    bimini_slice at final, clk 833 ps
    class                          check side   worst  total failing  ends
    slice: register to register    setup slow    41.6    0.0    0    14659
    slice: register to register    hold  fast     7.8    0.0    0    14659
    slice: input pins (budgets)    hold  fast     1.8    0.0    0      223
    slice: output pins (budgets)   setup slow   128.5    0.0    0       68
    clk at registers slow:  7823 pins, min 260.1 mean 270.9 max 287.4 spread 27.2 ps
    cells 31757, SLVT 2657 (8.4%), cell area 5303.2 um2, utilization 57.7%

``final_classes.rpt`` of the top::

    bimini_top at final, clk 833 ps
    spine: register to register    setup slow    67.8    0.0    0     7370
    link: slice pins to spine      setup slow    25.4    0.0    0      272
    top ports: inputs              setup slow    26.3    0.0    0      805
    crossing: reg_clk to clk       setup slow   309.9    0.0    0      114
    clk at registers slow:  4122 pins, min 370.2 mean 380.3 max 386.0 spread 15.8 ps
    cells 19957, SLVT 2176 (10.9%), cell area 2907.0 um2, utilization 13.1%

Flat timing summary at SS::

    constraints build/period_833/constraints/bimini_top.func.sdc
    setup_worst_ps 4.4
    hold_worst_ps 27.0
    clock_arrival_ps spine 380.2 4122
    clock_arrival_ps u_slice_2 402.9 7823
    setup_path       4.4  feat_data[392]  u_feature_feed.port_data[392]$_DFF_P_/D
    verdict PASS
