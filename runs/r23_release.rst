r23: release 2.3, throughput, stream reset and shift clocks
===========================================================

Release 2.3 is release 2.2 with three faults mended (Bimini-SDE design review,
rows F2 to F4): the hypothesis split queues each slice's entries apart, so
that every tile takes 24 cycles at full stream rate; the stream handshakes
fall with ``rst_n``; and in scan shift ``clk`` and ``reg_clk`` are timed as
one tester clock, with ``reg_clk``'s tree delayed to meet the ``clk``
registers that its registers exchange data with. To close the top with these
changes, each slice takes its shared configuration from copies of its own,
the tree's cells are named LVT buffers, and the spine's clock branch takes
slower flavors right after the tree. The development builds are in
:doc:`r22_development`. Slack is in ps, setup at SS and hold at FF, unless a
row says otherwise.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - release run
     - ``make -j3 signoff`` in the main tree at commit ``ca3e5ff``, ``build/`` a link to the folder of the development runs; every stage whose inputs changed was redone (the top from its clock tree on), the slice's layout was reused from run ``r22``, and both sign-off runs and every check ran anew
     - exit 0, 83 min, beside the CI run
   * - hand-off
     - ``make handoff``, then ``make handoff-bad-inputs`` on the same build
     - exit 0, exit 0: every check passes, and each of the 7 checks fails on its bad input; the top timed through the slices' views reads +26.5 ps setup at SS against flat +31.6 ps, and +9.5 ps hold at FF against +9.5 ps
   * - lock
     - ``signoff lock`` at the same files
     - LOCK PASS: 0 of 40 locked files missing or changed
   * - CI
     - ``.ci/run`` in a clean clone of ``ca3e5ff`` with an empty ``HOME``
     - 16 passed, 0 failed, 23.5 min (beside the release run)
   * - reports
     - the hold and repair buffer reports of ``make signoff``; ``flow/power_breakdown.py`` on both sign-off folders
     - ``runs/reports/r23_*``, ``r23_budget_table``, ``r23_budget_summary``

No rebuild from a clean checkout was made of this release.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 2.3
     - slice, 2.2 (``r21``)
     - top, 2.3
     - top, 2.2 (``r21``)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN, drc row alone (9,584 markers, 0 off the SRAM bars)
     - SIGNOFF OPEN, drc row alone (9,328)
   * - setup / hold, sign-off
     - +69.1 / +12.4
     - +69.1 / +12.4
     - +26.2 / +0.5 (``shift``; +9.5 in ``func``)
     - +24.9 / +9.4
   * - setup / hold, router
     - +63.8 / +12.7
     - +63.8 / +12.7
     - +20.7 / +9.7
     - +29.1 / +9.6
   * - flat ``func``, setup at SS / hold at FF
     -
     -
     - +31.6 / +9.5
     - +16.4 / +9.4
   * - flat ``shift``, setup at SS / hold at FF
     -
     -
     - +4,490.8 / +0.5, both clocks as one
     - +295.4 / +9.4, the clocks apart
   * - least port budget margin, setup / hold
     -
     -
     - +22.8 (``feed_data``) / +19.3 (``cfg_*``)
     - +44.4 (``cfg_*``) / +23.5 (``feed_data``)
   * - power at the workload (TT)
     - 69.27 mW, middle row step
     - 69.11 mW, last row step
     - 289.98 mW (spine 12.90)
     - 288.70 mW (spine 12.24)
   * - cells, cell area
     - 25,879, 4,842.1 um2
     - 25,879, 4,842.1 um2
     - 20,891, 3,027.0 um2
     - 19,278, 2,811.1 um2
   * - hold buffers
     - 743
     - 743
     - 2,444
     - 2,648
   * - SLVT share
     - 14.2%
     - 14.2%
     - 9.3%
     - 11.4%
   * - static IR drop, VDD / VSS
     - 0.14% / 0.18%
     - 0.14% / 0.18%
     - 1.40% / 1.43%
     - 1.39% / 1.42%
   * - mean clock arrival, spine / block, SS
     -
     -
     - 405.2 / 396.8
     - 427.8 / 432.1
   * - ``reg_clk``'s mean arrival, SS / FF
     -
     -
     - 398.0 / 236.5
     - 131.3 / 76.0
   * - mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
     - 93.3%, 85%
     - 93.3% / 90%
   * - faults caught
     - 3 of 3
     - 3 of 3
     - 10 of 10
     - 10 of 10
   * - bench ``tile_cycles``
     - 24.000 (middle row step)
     - 24.0 (last row step; 24.500 at the middle row step)
     - 24.000
     - 24.0

The slice's RTL, constraints (a comment aside) and flow settings are release
2.2's, and its DEF equals run ``r21``'s. Its power rose by 0.16 mW with the
workload's window, a middle row step, where the next input row streams in.
The ``reg_clk`` figures of release 2.2 come from its layout built again here
(run record ``r22``).

Sign-off excerpts
-----------------

::

    PASS  slack        36 of 36 items passed, 335 s
    PASS  power        3 of 3 items passed, 908 s
    PASS  ir           2 of 2 items passed, 1035 s
    PASS  mutants      2 of 2 items passed, 1178 s
    PASS  faults       3 of 3 items passed, 559 s
    SIGNOFF PASS bimini_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  slack        39 of 39 items passed, 320 s
    PASS  power        4 of 4 items passed, 651 s
    PASS  ir           2 of 2 items passed, 843 s
    PASS  mutants      2 of 2 items passed, 2048 s
    OPEN  drc          3 of 4 items passed, 2480 s
            fail rule/M4.W.3: 9584 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (127.12, 164.69) in bimini_top, (126
    PASS  faults       10 of 10 items passed, 317 s
    SIGNOFF OPEN bimini_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record
    M4.W.3: 9584 markers, 0 off the SRAM supply bars (12 SRAMs in each of 4 slices)
    func_SS   setup     31.6 ps  hold     27.7 ps    168 s  PASS
    func_FF   setup    151.5 ps  hold      9.5 ps    165 s  PASS
    shift_SS  setup   4490.8 ps  hold     27.7 ps    155 s  PASS
    shift_FF  setup   4751.7 ps  hold      0.5 ps    159 s  PASS

.. image:: pictures/r23_top_final.png
   :width: 320

Open
----

- the top's drc row, tried again: 9,584 M4.W.3 markers, every one on an
  SRAM's supply bar inside a slice (``make memory-markers``);
- the least budget margins are below release 2.2's (table above): the slice
  links carry more of the spine's hold padding;
- hold in ``shift`` at FF is +0.5 ps on the crossing from
  ``u_register_port.served`` into its ``reg_clk`` synchronizer: the chain at
  ``reg_clk``'s root meets its partners' mean within one buffer's step (6.6 ps
  after it);
- top mutants 5, 23, 98, 105 and 108 survive sign-off's mutant run; 105 fails ``make
  throughput``, the others are release 2.2's;
- no rebuild of this release from a clean checkout.
