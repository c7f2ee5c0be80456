r19: release 2.1, area recovery, from a clean checkout
======================================================

Release 2.1 is release 2.0's design at 833 ps with the area that hold repair
spent taken back: scan chains ordered along the built clock tree, hold
margins by path class, the kit's hold buffers for hold repair, and the slice's
SRAMs clocked one level above their nearest leaf (Bimini-SDE plan, Area
recovery). The RTL, the testbench, the limits, the outlines, the slice pins
and their order and the port budgets are release 2.0's. The development
builds are in :doc:`r18_development`. Slack is in ps, setup at SS and hold at
FF, unless a row says otherwise.

What was run
------------

Each step ran in a clean clone of the main line at commit ``07cbf06``, with
``build/`` a link to an empty folder and an empty ``HOME``, at the default
thread counts (layout 8, sign-off and synthesis 4).

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - release run
     - ``make -j3 signoff RUN_NAME=r19``
     - exit 0, 46 min
   * - hand-off
     - ``make handoff``, then ``make handoff-bad-inputs`` on the same build
     - exit 0, exit 0 (2 min together)
   * - lock
     - ``signoff lock`` in the main tree, at the same design and flow files
     - LOCK PASS: 0 of 40 locked files missing or changed
   * - reports
     - ``make -f flow/Makefile hold-buffers-of BUILT=...`` (the reports with their generator's name, ``d4d2a6b``) and ``flow/class_paths.tcl`` on both final databases
     - ``runs/reports/r19_*`` and the tables below

``make signoff`` ran both sign-off configurations with ``--record``, then the
four-state reset, the latencies, scan shift through every chain of both
routed netlists, the floorplan and scan check of both routed levels, memory
markers, flat timing in both modes at SS and FF, the budget table, the frozen
slice abstract, the bench at all 31 clk periods of the sweep, and the hold and
repair buffer reports. The clone holds no locked limits beside it, so its
sign-off runs show the ``lock`` item as not applicable; ``signoff lock`` ran in
the main tree.

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256 (first 16 digits)
   * - slice ``final.def``, ``final.v``, ``final.gds``
     - ``651c01f7089db2bd``, ``7f3875646cbb7134``, ``6d58580512ffd0a7``
   * - top ``final.def``, ``final.v``, ``final.gds``
     - ``2bb770401c1ec1ed``, ``35d68f7260d3efb2``, ``b53a69fb75ea0a68``

.. image:: pictures/r19_top_final.png
   :width: 320

.. image:: pictures/r19_slice_final.png
   :width: 320

Release 2.1 against release 2.0
-------------------------------

Release 2.0's figures are run ``r17``'s, its reports those of its rebuild
(``runs/reports/r17_*``).

.. list-table::
   :header-rows: 1

   * - item
     - slice, 2.0 (``r17``)
     - slice, 2.1 (``r19``)
     - top, 2.0 (``r17``)
     - top, 2.1 (``r19``)
   * - cells after synthesis
     - 22,051
     - 22,051
     - 10,800 (spine)
     - 10,800 (spine)
   * - cells placed, routed
     - 35,081
     - 26,254
     - 21,289 (spine)
     - 19,487 (spine)
   * - cell area
     - 5,605.2 um2
     - 4,871.1 um2
     - 3,007.1 um2
     - 2,843.7 um2
   * - utilization, floorplan check
     - 58.9%
     - 55.8%
     -
     -
   * - hold buffers, area
     - 9,370, 781.7 um2
     - 584, 46.4 um2
     - 4,881, 389.5 um2
     - 2,711, 197.4 um2
   * - hold buffer chains ending at a scan input, a ``D`` pin, elsewhere
     - 4,313, 442, 1,119
     - 50, 237, 205
     - 887, 883, 80
     - 311, 856, 63
   * - repair buffers (``load_slew``, ``rebuffer``)
     - 2,742, 198.9 um2
     - 2,814, 207.6 um2
     - 4,606, 369.0 um2
     - 4,867, 382.7 um2
   * - scan hops on one clock leaf
     - 2,148 of 7,819
     - 7,398 of 7,819
     - 2,912 of 4,202
     - 3,979 of 4,202
   * - scan wire, launching pin to scan input, routed
     - 73,342 um
     - 71,547 um
     - 35,928 um
     - 29,742 um
   * - chain lengths in the level
     - 1,954, 1,954, 1,954, 1,961
     - 1,956, 1,956, 1,956, 1,955
     - 1,123, 1,026, 1,026, 1,032
     - 1,052, 1,052, 1,052, 1,051
   * - setup, router / sign-off
     - +59.0 / +61.3
     - +63.7 / +70.3
     - +36.1 / +37.7
     - +25.8 / +22.4
   * - hold, router / sign-off
     - +11.7 / +12.0
     - +7.5 / +6.3
     - +10.7 / +18.1
     - +9.0 / +8.9
   * - clock tree, all sinks, SS (latency min to max, skew)
     - 253.1 to 358.9, 105.8
     - 202.8 to 352.2, 149.4
     - 134.3 to 410.8, 276.5
     - 145.8 to 461.2, 315.4
   * - clock tree, all sinks, FF
     - 130.1 to 186.6, 56.5
     - 108.7 to 188.8, 80.1
     - 85.0 to 268.9, 183.9
     - 89.9 to 282.2, 192.3
   * - registers' arrival, SS (min, mean, max)
     - 259.6, 270.1, 286.6
     - 271.1, 285.8, 300.6
     - 371.1, 380.2, 390.5
     - 395.2, 410.2, 420.7
   * - registers' arrival, FF
     - 131.3, 143.2, 151.2
     - 140.5, 151.7, 167.8
     - 222.1, 233.7, 243.7
     - 231.1, 238.9, 247.0
   * - SRAMs' (slice) or slices' pins' (top) arrival, FF mean
     - 154.5
     - 130.0
     - 90.2
     - 96.3
   * - SLVT share
     - 7.7%
     - 10.9%
     - 8.1%
     - 9.4%
   * - static IR drop, VDD / VSS
     - 0.212% / 0.210%
     - 0.257% / 0.234%
     - 1.84% / 1.88%
     - 1.82% / 1.86%
   * - power at the workload (TT)
     - 91.05 mW
     - 90.44 mW
     - 377.24 mW (block)
     - 374.32 mW (block)

The clock tree rows of all sinks come from each level's ``cts_clock.rpt``
with derates and without the common path's credit; at the slice they take in
the SRAMs, which 2.1 clocks ahead of the registers on purpose (their mean at
FF 130.0 ps against the registers' 151.7 ps), and at the top the slices' clock
pins. The registers' rows are midway between early and late arrival, from the
class reports. The slice's own tree came out about 12 ps later at SS than
release 2.0's on the new placement, and the top's tree, balanced against it,
clocks the spine about 30 ps later.

Flat timing and budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - 2.0 (``r17``) setup / hold
     - 2.1 (``r19``) setup / hold
   * - flat ``func``, SS / FF
     - +28.2 / +8.5
     - +12.0 / +6.3
   * - flat ``shift``, SS / FF
     - +258.6 / +8.8
     - +336.5 / +6.3
   * - least budget margin, setup / hold
     - +34.4 (``feed_data``) / +33.0 (``cfg_*``)
     - +31.4 (``hout_data``) / +22.8 (``feed_data``)
   * - hand-off timing check, views against flat: setup / hold
     - +10.3 / +9.6 ps apart
     - +11.0 / +2.6 ps apart

Every slice port and instance is within its budget: :doc:`r19_budget_table`
and its one-page summary :doc:`r19_budget_summary`. Flat setup at SS is worst
on ``feat_valid`` into the feature feed's control registers, as in release
2.0; flat hold at FF is worst on an SRAM's write data inside the slices
(+6.3 ps), where the inside margin of 5 ps now stands.

Worst paths by class
--------------------

``flow/class_paths.tcl`` on the final databases, in the router's figures:

.. list-table::
   :header-rows: 1

   * - class
     - setup
     - hold
   * - slice: register to register
     - +63.7
     - +7.5
   * - slice: register to SRAM
     - +298.0
     - +10.0
   * - slice: SRAM to register
     - +310.1
     - +126.6
   * - slice: input pins
     - +218.6
     - +16.1
   * - slice: output pins
     - +74.2
     - +15.8
   * - spine: register to register
     - +37.6
     - +9.0
   * - link: spine to slice pins
     - +47.6
     - +23.2
   * - link: slice pins to spine
     - +40.2
     - +76.8
   * - top ports: inputs
     - +25.8
     - +20.3
   * - top ports: outputs
     - +54.6
     - +35.6
   * - register port: inside, ports, ports out
     - +1,880.9, +2,073.9, +1,911.5
     - +17.7, +37.8, +140.1
   * - crossings, ``reg_clk`` to ``clk`` and back
     - +329.7, +620.6
     - bounded by ``set_max_delay``, no hold check

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bimini_slice
     - SIGNOFF PASS, 27 items passed; not applicable: lock (run in the main tree), frozen, antenna, rebuilt, levels, faults, record
   * - bimini_top
     - SIGNOFF OPEN: 28 passed; open: drc, the pending ``tool:`` row (M4.W.3, 10,013 markers, all on the SRAMs' M4 supply bars, ``make memory-markers``: 0 off a bar); not applicable: lock, frozen, antenna, rebuilt, record
   * - coverage, lines and branches
     - 100%, 100% at both levels
   * - mutants caught, all and control
     - slice 93.3%, 95%; top 93.3%, 90%
   * - faults
     - 10 of 10 caught
   * - four-state reset, latencies
     - RESET-X PASS; feature latency 4 cycles in every slice, winner loop 10
   * - scan shift
     - SCAN-SHIFT PASS through the chains of both routed netlists
   * - floorplan and scan check, routed
     - slice 55.8% of 23,719 um2, chains of 1,956, 1,956, 1,956 and 1,955 flops; both levels 0 failed
   * - frozen slice abstract
     - outline 126.72 x 190.08, 327 pins, 325 signal pin shapes unchanged; the moved pin fails as it must
   * - bench sweep
     - 31 periods, 12 runs each, 372 runs, all pass
   * - hand-off checks
     - every check passes: LEF, order, Liberty, timing, GDS, netlist, sources; every bad input fails

Excerpts of the sign-off reports:

::

    SIGNOFF PASS bimini_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bimini_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, record
    M4.W.3: 10013 markers, 0 off the SRAM supply bars (12 SRAMs in each of 4 slices)
    func_SS   setup     12.0 ps  hold     25.1 ps     99 s  PASS
    func_FF   setup    149.8 ps  hold      6.3 ps     99 s  PASS
    shift_SS  setup    336.5 ps  hold     25.1 ps     99 s  PASS
    shift_FF  setup    579.3 ps  hold      6.3 ps     94 s  PASS
    handoff timing bimini_top with the slice's Liberty views: PASS within 20 ps of flat timing, 10 ps through
      a slice pin: setup at SS +23.0 ps against flat +12.0 (+11.0), through a slice pin +139.9 against +140.5
      (-0.6); hold at FF +8.9 ps against flat +6.3 (+2.6), through a slice pin +63.4 against +63.7 (-0.3)

The top's sign-off reads +22.4 ps of setup; the hand-off's timing check, with
the clock port of the views ideal, reads +23.0 ps.

What it cost
------------

The slice gives no setup away (+70.3 against +61.3 at sign-off). Its hold at
sign-off is +6.3 ps against +12.0, by design: inside the slice the margin is
now the 5 ps that the router's extraction and sign-off can part by. The top's
setup fell from +37.7 to +22.4 ps at sign-off and flat setup from +28.2 to
+12.0 ps, all on the paths from ``feat_valid`` into the feature feed, whose
capturing registers stand at the root of the top's tree: the top's tree came
out later against them (run record ``r18``, What costs setup). Every target
still holds.

Open
----

- the top's drc ``tool:`` row, so no run with ``--release``;
- the top's setup at the feature inputs, +22.4 ps at sign-off and +12.0 ps
  flat against release 2.0's +37.7 and +28.2;
- the spine's 4,867 repair buffers stay: they serve long nets along the spine
  and the ``scan_en`` tree (``runs/reports/r19_top_final_repair_buffers.rpt``);
- 237 hold buffer chains in the slice still end at ``D`` pins, most of them
  at the port registers of the inputs (128 at ``feed_data_q``, 36 at
  ``hin_plane_q``), which keep the 20 ps margin for flat timing; the rest
  mostly join the bank loader's gated beat registers to its write data
  registers, whose clock gates part their branches. No bound of the tree was
  tried against that in this release.
