r09: ECO 1 on the routed 1.0 top, made and judged on a copy of run r08's build
===============================================================================

This record is not a release run. ECO 1 (Bimini-SDE plan, ECO 1) was built
and judged part by part on a copy of run ``r08``'s build, whose routed
databases are byte for byte those listed below, at commits ``8953495`` to
``ba9094b``. The one clean ``make signoff`` that the release needs, from an
empty ``build/``, with ``--record`` on all three configurations and then
``make handoff``, has not been run, so release 1.1 is not made and not tagged.

Release 1.0, rebuilt
--------------------

``make -j3 signoff`` on a clean checkout of ``8b98471`` (the ``v1.0`` tag) with
an empty ``build/`` took 125.6 minutes and gave every figure of ``r08`` again:
``SIGNOFF PASS`` at ``bimini_slice``, ``SIGNOFF OPEN`` at ``bimini_top`` on the
drc row alone, flat timing ``func`` +55.5 ps (SS) / +8.5 ps (FF) and ``shift``
+393.9 / +8.5 ps. Its routed databases:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``bimini_slice/final.def``
     - 507b9004e9eade3720517883ae5853e1b0600f91959bc577347baba5baed6b4e
   * - ``bimini_slice/final.v``
     - d95a49864580792edc6577e1fd358813fdef049788f5ba771cb7fd92db99e0ed
   * - ``bimini_top/final.def``
     - 38fde7a142421ba77be2a8f09f0622c83d543ec3ce49bf1ddc7f72feac106a14
   * - ``bimini_top/final.v``
     - a981e635fb192446e0c642da7f565fa51335439ce91650883cf44eb0a6dd9755

ECO 1
-----

The ECO's place, route and final stages take about four minutes on eight
threads. Run twice, in two folders, they gave the same database:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``eco1/final.def``
     - 5c494465fa27fa4f2d9b8c33ab64ce727367f11b74b6b0c58a142c301f2cadb6
   * - ``eco1/final.v``
     - bc2ca51deb24900f3913035f8ac086747954e88035203b9f4e1519b037980a26

.. image:: pictures/eco1_top_final.png
   :width: 320

Before and after, each figure from the sign-off command unless it says
otherwise (``r08`` for 1.0; the ECO top's run left out drc, which ran on its
own):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``r08``)
     - ECO top
   * - cells at synthesis of the top
     - 10,799
     - 10,886 (the patched RTL; only its cones are copied)
   * - cells added, removed, resized, moved (``[frozen]``)
     - 
     - 59, 9, 0, 0; nets rerouted 127
   * - ``[frozen]`` ports, pins, pin order, outline, placement, clock tree
     - 
     - all pass; placement with the 9 swept gates excepted, clock tree with the 3 new sinks
   * - placed cells, cell area
     - 20,636, 2,934.9 um2
     - 20,686, 2,939.4 um2
   * - setup at SS, hold at FF (top)
     - +59.5 ps, +14.8 ps
     - +59.8 ps, +15.0 ps
   * - flat timing, ``func`` SS setup / FF hold; ``shift``
     - +55.5 / +8.5 ps; +393.9 / +8.5 ps
     - +54.9 / +8.5 ps; +391.8 / +8.5 ps
   * - ``irq`` output, setup at SS / hold at FF (``make eco-irq-path``)
     - +170.4 / +125.9 ps (from ``status_done``)
     - +237.7 / +97.2 ps (from the new ``irq`` flop)
   * - static IR drop, top
     - 1.66%
     - 1.66%
   * - power at the workload
     - 332.54 mW
     - 332.54 mW
   * - drc
     - 8,912 M4.W.3 markers, 0 off the SRAM bars
     - 8,912 M4.W.3 markers, 0 off the SRAM bars (``tool:`` row)

The copy holds 50 gates and 3 scan flops; the chain polarity takes one
inverter and repair added 5 cells (one hold buffer, four slew buffers on the
new nets) and resized 2 of the new gates, 59 cells against the goal of 60.
The new flops sit in chain 2, between ``height_setting[4]`` and
``height_setting[3]``, whose spine part grows from 1,026 to 1,029 flops
(8,842 to 8,845 with the slices).

What was run on the ECO top and passed: the sign-off command's lock, design,
bench, coverage (100% lines and branches), mutants (93.3% of all, 90% of
control; survivors 7, 23, 99 and 108, as in 1.0, none in the new logic),
size, structure, crossings, frozen, equiv, rtl, placement, macros, grid,
routing, lvs, electrical, parasitics, corners, slack, clocks, sdc,
constrained, exceptions, power, ir, levels and goals; drc open on the
``tool:`` row alone. The project's checks: scan shift through all four
chains, four-state reset on the patched RTL and on the routed netlists,
latencies, the floorplan and scan check, the memory markers and flat timing
in both modes at SS and FF, with the budget table.

Not run, or not passing:

- ``gatesim`` ran before the bench's patch was finished and failed on its
  runs then; it was not run again on the final bench.
- ``record``: ``runs/signoff.csv`` has no row for ``bimini_top_eco1``, since
  no run with ``--record`` was made.
- ``make handoff`` of release 1.1 was not run.
- the clean ``make signoff`` of this commit.
