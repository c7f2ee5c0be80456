r07: release 1.0, closure of both levels
========================================

One ``make -j3 signoff RUN_NAME=r07`` on a clean checkout of commit
``d0b0bff`` with an empty ``build/`` rebuilt both levels from the RTL to GDS
and ran the sign-off command with ``--record`` on each, then the project's own
checks (126 minutes). ``make handoff`` followed on the same build. The design
is that of run ``r06``'s last trial with the output budgets at 350 ps.

Sign-off
--------

::

    SIGNOFF PASS bimini_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bimini_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  drc          3 of 4 items passed, 4416 s
            fail rule/M4.W.3: 8912 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  ir (slice)   drop/VDD 0.17957 % (at most 0.5), 1.26 mV at clkbuf_4_8__f_clk
                       drop/VSS 0.17457 % (at most 0.5), 1.22 mV
    PASS  ir (top)     drop/VDD 1.6223 % (at most 2.5), 11.4 mV at u_slice_1; drop/VSS 1.6564 %, 11.6 mV at u_slice_0
    PASS  goals        die_area_um2 24087 (at most 24650); top 123844 (at most 126100)

The top's only open item is the ``tool:`` row of ``signoff/pending``: the
markers grew from 5,637 to 8,912 with the slice's denser M5 straps, whose vias
land on the SRAMs' M4 supply bars. ``make memory-markers`` found all 8,912 on
the bars ("0 off the SRAM supply bars"), and its bad input with one marker off
a bar failed as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bimini_slice``
     - ``bimini_top``
   * - setup at SS, hold at FF (sign-off)
     - +92.5 ps, +8.5 ps
     - +59.5 ps, +14.8 ps
   * - static drop, VDD / VSS
     - 0.180% / 0.175%
     - 1.62% / 1.66%
   * - outline, area
     - 126.72 x 190.08 um, 24,087 um2
     - 318.528 x 388.8 um, 123,844 um2
   * - utilization (routed floorplan check)
     - 57.5%
     - spine only
   * - cells at synthesis, placed
     - 21,948; 31,324
     - 10,799 (spine); 20,636 (spine)
   * - SLVT share
     - 7.3%
     - 10.2% (spine)
   * - power at the workload
     - 80.4 mW
     - 332.5 mW
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 90%
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%

Own checks
----------

Every target of ``make signoff`` passed (exit 0):

- scan shift through the routed netlists: slice 4 chains (1,954, 1,954,
  1,954 and 1,961 flops), top 4 chains (8,939, 8,842, 8,842 and 8,873 flops,
  35,496 in all); the hand-made cases passed and the two bad inputs failed;
- four-state reset (``RESET-X PASS``), latencies (feature 4 cycles in every
  slice, winner loop 10 cycles);
- floorplan and scan check on both routed layouts (17 and 16 checks, none
  failed), channels 8.64 um;
- memory markers, as above;
- flat timing with all four slice netlists:

  .. list-table::
     :header-rows: 1

     * - mode
       - SS setup
       - SS hold
       - FF setup
       - FF hold
     * - ``func``
       - +55.5 ps
       - +33.0 ps
       - +227.8 ps
       - +8.5 ps
     * - ``shift``
       - +393.9 ps
       - +33.0 ps
       - +668.1 ps
       - +8.5 ps

  Mean clock arrival at SS: spine 459.5 ps, slices 456.2 to 462.3 ps; at FF
  spine 266.8 ps, slices 261.7 to 263.0 ps;
- the port budget table (``r07_budget_table.rst``, summary
  ``r07_budget_summary.rst``): no port has a negative slack or margin. The
  least setup margins are 37.8 ps (``cfg_*``, ``u_slice_0``) and 30.3 ps
  (``hout_data``, share 319.7 of 350 ps); the least hold margin is 28.4 ps
  (``feed_data``, ``u_slice_0``);
- the frozen slice abstract: outline and 325 signal pins unchanged, and the
  moved-pin case failed as it must.

The least flat hold slack, +8.5 ps at FF in both modes, lies inside the
slices on a scan-in pin, as in run ``r06``; the slice's own sign-off reads the
same +8.5 ps.

Hand-off
--------

``make handoff`` built every view and ran its seven checks. Six passed: the
abstracts and order files against the databases, each Liberty read back, the
GDS read back (4 slice instances, each with the slice's 318,078 instances),
the netlists against the databases, and the copies against their sources.

Two faults of the hand-off's own checks showed on this run and were
corrected in the release commit: the sign-off command's export of the top's
DEF writes the members of each placement group in another order, which the
check took for another layout; and the top timed with the slice's views timed
paths through the slices' scan pins, which flat timing, with ``scan_en`` low,
does not time. With both corrected, the timing check still fails::

    handoff timing: FAIL: setup at SS +63.0 ps against flat +55.5 (+7.5), through a slice pin +252.4
    against +266.0 (-13.6); hold at FF +13.9 ps against flat +8.5 (+5.4), through a slice pin +68.0
    against +68.2 (-0.2). setup at SS, worst through a slice pin: the Liberty views give -13.6 ps
    against flat timing, more than 10 ps

The slice's SS view is 13.6 ps pessimistic on the worst path through a slice
pin. This slice's clock tree is 290 ps deep at SS (220 ps in run ``r06``), and
the view carries it at fixed derates. The miss stays listed; the view is
safe, since it errs on the pessimistic side, but it does not meet the check's
tolerance.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - outcome
     - run or test
   * - 1, slice budgets as a contract
     - fixed: link registers in regions, budgets from the floorplan, budget model in the top's repair, the tree evened out; every port and instance within its budget at SS setup and FF hold, every flat slack positive
     - ``r06`` trials A to E, ``r07`` budget table
   * - 2, slice static drop
     - fixed: M5 straps at 2.16 um; 0.495% / 0.489% to 0.180% / 0.175%
     - ``r06`` trial C, ``r07``
   * - 3, top mutants
     - 7, 23 and 99 proved equivalent at every port; 108 stays a survivor (timing of ``hyp_in_ready`` only, which the specification does not set)
     - ``r06_mutants.rst``, ``make mutant-proofs``
   * - 4, frozen outline and pins
     - fixed: ``make frozen-abstract`` in ``make signoff`` and CI, with its moved-pin case
     - ``r07``
   * - 5, planned size
     - fixed in the plan and README: 21,948 slice and 10,799 spine cells at synthesis
     - ``r07``
   * - 6, hold margins
     - read: least flat hold +8.5 ps (FF, scan-in inside the slices), least link hold margin +28.4 ps
     - ``r07``
