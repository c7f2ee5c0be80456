r08: release 1.0, rebuilt with the hand-off views from the sign-off extraction
==============================================================================

One ``make -j3 signoff RUN_NAME=r08`` on a clean checkout of commit
``8d15c4b`` with an empty ``build/`` rebuilt both levels from the RTL to GDS,
ran the sign-off command with ``--record`` on each and then the project's own
checks (123 minutes); ``make handoff`` followed on the same build (6 minutes),
then ``make handoff-bad-inputs``. Against run ``r07`` only the hand-off's
views changed: they are now written from the sign-off extraction. The DEFs
and routed netlists of both levels are byte for byte those of ``r07``, and so
is every sign-off figure but the bench's run time.

Sign-off
--------

The sign-off command's M4.W.3 row was run again here, with the same result::

    SIGNOFF PASS bimini_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bimini_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  drc          3 of 4 items passed, 4648 s
            fail rule/M4.W.3: 8912 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            note: the deck ran on 250 of the die's 1248 windows; --seed draws others
    M4.W.3: 8912 markers, 0 off the SRAM supply bars (12 SRAMs in each of 4 slices)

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
   * - cells at synthesis, placed
     - 21,948; 31,324
     - 10,799 (spine); 20,636 (spine)
   * - power at the workload
     - 80.4 mW
     - 332.5 mW
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 90%

Own checks
----------

Every target of ``make signoff`` passed (exit 0): four-state reset, latencies,
scan shift through every chain of both routed levels, the floorplan and scan
check, the memory markers, flat timing, the port budget table
(``r08_budget_table.rst``, summary ``r08_budget_summary.rst``, equal to
``r07``'s but for the run's name) and the frozen slice abstract with its
moved-pin case.

.. list-table::
   :header-rows: 1

   * - flat timing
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

Hand-off
--------

All seven checks passed::

    handoff lef bimini_slice: PASS, outline 126.72 x 190.08 um and 327 pins (2 supply) with 413 shapes as in the database
    handoff lef bimini_top: PASS, outline 318.528 x 388.8 um and 869 pins (2 supply) with 1079 shapes as in the database
    handoff order bimini_slice: PASS, 325 signal pins, 325 shapes as in the database, south to north
    handoff order bimini_top: PASS, 867 signal ports, 867 shapes as in the database, counter-clockwise from the south-west corner
    handoff liberty bimini_slice: PASS, ... read back with 327 pins as the ports and 604 arcs each
    handoff liberty bimini_top: PASS, ... read back with 869 pins as the ports and 1599 arcs each
    handoff timing bimini_top with the slice's Liberty views: PASS within 20 ps of flat timing, 10 ps through a
      slice pin: setup at SS +60.2 ps against flat +55.5 (+4.7), through a slice pin +264.4 against +266.0 (-1.6);
      hold at FF +15.0 ps against flat +8.5 (+6.5), through a slice pin +67.6 against +68.2 (-0.6)
    handoff gds bimini_top: PASS, 261 cells, 719210 instances of bimini_top and 260202 vias; 4 of bimini_slice ...
    handoff netlist bimini_top: PASS, 719210 instances with their masters, 67238 pin connections on 21615 nets ...
    handoff sources: PASS, 25 copies equal to their sources, 2 constraints as the layouts read them, ...

``make handoff-bad-inputs`` then saw each of the seven checks fail on its bad
input.

Why ``r07``'s timing check failed
---------------------------------

In ``r07`` the slice's SS view was 13.6 ps more pessimistic than flat timing
on ``u_slice_1/hout_data[15]``. The record of that run put this down to the
slice's clock tree carried at fixed derates; that reading was wrong. The
timing model holds underated delays (written with and without the
constraints' derates, the two files are equal), and the top derates the
model's arc as flat timing derates its parts. The difference was the
extraction. The slice's views came from the layout flow's own extraction,
while flat timing reads the sign-off extraction; on this path inside the
slice the first gives 648.7 ps of arrival at SS and the second 641.2 ps, and
the top's own extraction adds about 5 ps more. With both levels' views and
SPEFs taken from the sign-off extraction, the gap is 1.6 ps at SS and 0.6 ps
at FF.

The slice's views that the top's layout and sign-off read are still the
layout flow's. They are up to about 1% slow, which for the top's hold check
through a slice output errs on the optimistic side; flat timing, which reads
the sign-off extraction throughout, has its least hold at +8.5 ps (FF) and
+68.2 ps through a slice pin.
