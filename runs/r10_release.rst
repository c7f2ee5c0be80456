r10: release 1.1, release 1.0 with ECO 1, from a clean checkout
================================================================

One ``make -j3 signoff RUN_NAME=r10`` on a clean checkout of commit
``e78b881`` with an empty ``build/`` and an empty ``HOME`` rebuilt the slice
and the 1.0 top from the RTL to GDS, applied ECO 1 to the routed 1.0 top, ran
the sign-off command with ``--record`` on ``bimini_slice``, ``bimini_top`` and
``bimini_top_eco1``, and then the project's own checks on both tops (129
minutes, exit 0). ``make handoff`` followed on the same build (6 minutes),
then ``make handoff-bad-inputs`` (2 minutes). Both exited 0.

Databases
---------

The 1.0 databases are byte for byte those of the clean rebuild of ``v1.0``
(and of run ``r08``); the ECO's are those of the two runs of record ``r09``.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``bimini_slice/final.def``
     - 507b9004e9eade3720517883ae5853e1b0600f91959bc577347baba5baed6b4e
   * - ``bimini_slice/final.v``
     - d95a49864580792edc6577e1fd358813fdef049788f5ba771cb7fd92db99e0ed
   * - ``bimini_slice/final.gds``
     - 42b07eafc7225584cf54a27104160fbfe604c76bec1605af66d02004fd26db22
   * - ``bimini_top/final.def``
     - 38fde7a142421ba77be2a8f09f0622c83d543ec3ce49bf1ddc7f72feac106a14
   * - ``bimini_top/final.v``
     - a981e635fb192446e0c642da7f565fa51335439ce91650883cf44eb0a6dd9755
   * - ``bimini_top/final.gds``
     - d5abd122064d10b8669f42b96323b8d80b4bae1cdbcaa4accd4b29271a900324
   * - ``eco1/final.def``
     - 5c494465fa27fa4f2d9b8c33ab64ce727367f11b74b6b0c58a142c301f2cadb6
   * - ``eco1/final.v``
     - bc2ca51deb24900f3913035f8ac086747954e88035203b9f4e1519b037980a26
   * - ``eco1/final.gds``
     - 9a67bd0520d74c45c4cbe41f3c1a6989655220151cc91da708d93dffe632a027

The ``final.def`` and ``final.v`` sums compare across runs. The three
``final.gds`` sums are this run's alone: the GDS writer of this release put
its write time into each file's header (``BGNLIB``) and structures, so a
rebuild of the same database gives another sum. Later runs write every GDS
with zero time stamps, and their GDS sums compare too.

.. image:: pictures/eco1_top_final.png
   :width: 320

The picture is the ECO top's, byte for byte that of record ``r09``.

Sign-off
--------

::

    SIGNOFF PASS bimini_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bimini_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN bimini_top_eco1 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Excerpts of the ECO top's report::

    PASS  frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes;
            0 frozen.except names that match no change
            note: placement: frozen.except allows 9 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  goals: cells_moved 0 (at most 0); cells_added 59 (at most 60);
            bench_tile_cycles 24 (at most 24); die_area_um2 1.2384e+05 (at most 1.261e+05)
    PASS  equiv: 165 of 165 outputs, 4225 of 4225 registers' next states,
            clocks and resets, 1012 of 1012 macro inputs proved equal (scan_en = 0)
    PASS  gatesim: 24 of 24 items passed (the twelve bench runs on the synthesized
            and the routed netlist, each from seed1, seed2, seed3 and ones)
    PASS  mutants: all 93.3 % (28 of 30), control 90 % (18 of 20);
            survivors 7, 23, 99, 108, as in release 1.0
    PASS  coverage: lines 100 % (1089 of 1089), branches 100 % (360 of 360)
    OPEN  drc: fail rule/M4.W.3: 8912 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ...; 4782 s
    PASS  ir: drop/VDD 1.6223 %, drop/VSS 1.6564 % (at most 2.5)
    N/A   record: 16 figures were written to runs/signoff.csv, not compared

Both tops' drc rows are the pending M4.W.3 ``tool:`` rows, tried again here
with the sign-off command 1.6d. The memory-marker check found 8,912 markers
on each top and none off the SRAMs' supply bars; its case with a marker off a
bar failed, as it must. The ``record`` rows of ``bimini_slice`` and
``bimini_top`` came out unchanged, and ``bimini_top_eco1``'s 16 rows are new.

Before and after
----------------

Each figure is from the sign-off command of this run unless it says
otherwise; release 1.0's equal those of run ``r08``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``bimini_top``)
     - release 1.1 (``bimini_top_eco1``)
   * - cells at synthesis of the spine
     - 10,799
     - 10,886 (the patched RTL; only its cones are copied)
   * - cells added, removed, resized, moved (``[frozen]``)
     - 
     - 59, 9, 0, 0
   * - nets rerouted (``[frozen]``)
     - 
     - 127
   * - placed cells, cell area of the spine
     - 20,636, 2,934.9 um2
     - 20,686, 2,939.4 um2
   * - wire length, vias
     - 265,997 um, 177,809
     - 266,477 um, 178,405
   * - setup at SS, hold at FF, slice (sign-off)
     - +92.5 ps, +8.5 ps
     - +92.5 ps, +8.5 ps (unchanged)
   * - setup at SS, hold at FF, top (sign-off, ``func``)
     - +59.5 ps, +14.8 ps
     - +59.8 ps, +15.0 ps
   * - setup at SS, hold at FF, top (sign-off, ``shift``)
     - +393.9 ps, +14.8 ps
     - +391.8 ps, +15.0 ps
   * - flat timing ``func``, SS setup / hold, FF setup / hold
     - +55.5 / +33.0, +227.8 / +8.5 ps
     - +54.9 / +33.0, +228.7 / +8.5 ps
   * - flat timing ``shift``, SS setup / hold, FF setup / hold
     - +393.9 / +33.0, +668.1 / +8.5 ps
     - +391.8 / +33.0, +666.0 / +8.5 ps
   * - ``irq`` output, setup at SS / hold at FF (project's port-path check)
     - +170.4 / +125.9 ps, from ``status_done``
     - +237.7 / +97.2 ps, from the new ``irq`` flop
   * - static IR drop of the top, VDD / VSS
     - 1.62% / 1.66%
     - 1.62% / 1.66%
   * - power at the workload
     - 332.54 mW
     - 332.54 mW
   * - clock skew at the top's registers
     - 23.9 ps
     - 27.5 ps
   * - SLVT share of the spine (routed floorplan check)
     - 10.2% of 20,636 cells
     - 10.2% of 20,686 cells
   * - drc
     - 8,912 M4.W.3 markers, 0 off the SRAM bars
     - 8,912 M4.W.3 markers, 0 off the SRAM bars

The copy holds 50 gates and 3 scan flops; the chain's polarity takes one
inverter, and repair added 5 cells, 59 against the goal of 60. The three new
flops sit in chain 2 of the spine, between ``height_setting[4]`` and
``height_setting[3]``: the chain's spine part grows from 1,026 to 1,029 flops,
8,842 to 8,845 with the slices. ``irq`` keeps its output budget of 425 ps.

Own checks
----------

Every target of ``make signoff`` passed on both tops:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 top
     - ECO top
   * - four-state reset (RTL; routed netlists)
     - pass (RTL); not run on the 1.0 netlists
     - pass (1,093 core and 252 register port cycles); pass
   * - latencies
     - feature 4 in every slice, winner loop 10
     - feature 4 in every slice, winner loop 10
   * - scan shift, chains 0 to 3
     - 8,939, 8,842, 8,842, 8,873 flops
     - 8,939, 8,842, 8,845, 8,873 flops
   * - floorplan and scan check (routed)
     - pass
     - pass
   * - memory markers
     - 8,912, none off the bars
     - 8,912, none off the bars
   * - flat timing, both modes at SS and FF
     - pass
     - pass
   * - port budget table
     - every port within its budget
     - every port within its budget; least setup margin +30.4 ps
       (``hout_data``), least hold margin +28.4 ps (``feed_data``)
   * - frozen slice abstract, and its moved-pin case
     - pass; fails as it must
     - (the same slice)

The ECO top's budget table is ``r10_budget_table.rst`` with its one-page
summary ``r10_budget_summary.rst``; the 1.0 top's equal ``r08``'s but for the
run's name and are not committed again.

Hand-off
--------

``make handoff`` built the views of release 1.1 from the ECO top and the
unchanged slice. All seven checks passed::

    handoff lef bimini_top: PASS, outline 318.528 x 388.8 um and 869 pins (2 supply) with 1079 shapes as in the database
    handoff order bimini_top: PASS, 867 signal ports, 867 shapes as in the database, counter-clockwise from the south-west corner
    handoff liberty bimini_top: PASS, ... read back with 869 pins as the ports and 1599 arcs each
    handoff timing bimini_top with the slice's Liberty views: PASS within 20 ps of flat timing, 10 ps through a
      slice pin: setup at SS +60.2 ps against flat +54.9 (+5.3), through a slice pin +264.4 against +266.0 (-1.6);
      hold at FF +14.7 ps against flat +8.5 (+6.2), through a slice pin +67.6 against +68.2 (-0.6)
    handoff gds bimini_top: PASS, 261 cells, 719113 instances of bimini_top and 260798 vias; 4 of bimini_slice ...
    handoff netlist bimini_top: PASS, 719113 instances with their masters, 67399 pin connections on 21665 nets ...
    handoff sources: PASS, 25 copies equal to their sources, 2 constraints as the layouts read them, ...

The slice's lines are those of ``r08``. ``make handoff-bad-inputs`` then saw
each of the seven checks fail on its bad input.

Not run, or open
----------------

- drc on both tops: the M4.W.3 ``tool:`` rows.
- The ECO's three bench runs are an extra bench, since the sign-off command
  takes at most 12 runs a configuration; they count for coverage and mutants
  but not at a release run, and ``gatesim`` runs only the twelve 1.0 runs.
- The ``registers``, ``irq_enable`` and ``irq_meet`` runs hang at a
  ``+period_ns`` of 0.8 or 2.0 ns (not run in sign-off, which uses 0.943 ns).
- No ``--release`` run was made: the ``tool:`` rows would leave it open.
