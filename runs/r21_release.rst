r21: release 2.2, power recovery, from a clean checkout
=======================================================

Release 2.2 is release 2.1's design at 833 ps with the clock power that did no
work taken back: each SRAM clocked through a gate that its access opens, bank
reads by span, and twelve register groups of the slice with low-duty enables
behind gates of their own (Bimini-SDE plan, Power recovery). The function,
the cycle timing, the ports, the testbench, the limits, the outlines, the
slice pins and their order and the port budgets are release 2.1's. The
development builds are in :doc:`r20_development`. Slack is in ps, setup at SS
and hold at FF, unless a row says otherwise.

What was run
------------

Each step ran in a clean clone of the main line at commit ``3b64714``, with
``build/`` a link to an empty folder and an empty ``HOME``, at the default
thread counts (layout 8, sign-off and synthesis 4).

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - release run
     - ``make -j3 signoff``
     - exit 0, 52 min
   * - hand-off
     - ``make handoff``, then ``make handoff-bad-inputs`` on the same build
     - exit 0, exit 0
   * - lock
     - ``signoff lock`` in the main tree, at the same design and flow files
     - LOCK PASS: 0 of 40 locked files missing or changed
   * - CI
     - ``.ci/run`` in a clean clone of ``3b64714`` with an empty ``HOME``
     - 14 passed, 0 failed, 13.5 min
   * - reports
     - the hold, repair buffer and SRAM clock reports of ``make signoff``; ``flow/class_paths.tcl``, ``flow/feature_inputs.tcl``, ``flow/power_breakdown.py`` and ``flow/hold_difference.py --netlist`` on the release build, ``flow/gated_groups.py`` against run ``r19``
     - ``runs/reports/r21_*`` and the tables below

``make signoff`` ran both sign-off configurations with ``--record``, then the
four-state reset, the latencies, scan shift through every chain of both
routed netlists, the floorplan and scan check of both routed levels, memory
markers, the memory gate check on the routed slice, the bench's power checks,
flat timing in both modes at SS and FF, the budget table, the frozen slice
abstract, the bench at all 31 clk periods of the sweep, and the hold and
repair buffer reports with the SRAMs' clocks. The clone holds no locked
limits beside it, so its sign-off runs show the ``lock`` item as not
applicable; ``signoff lock`` ran in the main tree. The development run
``r20`` of the same files gave the same databases.

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256 (first 16 digits)
   * - slice ``final.def``, ``final.v``
     - ``5d12ccccecccd9d9``, ``e1d6cbac4441baf2``
   * - top ``final.def``, ``final.v``
     - ``b9ad996e03a12b46``, ``7a51c845dd1006cb``

.. image:: pictures/r21_top_final.png
   :width: 320

.. image:: pictures/r21_slice_final.png
   :width: 320

Release 2.2 against release 2.1
-------------------------------

Release 2.1's figures are run ``r19``'s and its reports (``runs/reports/r19_*``).

.. list-table::
   :header-rows: 1

   * - item
     - slice, 2.1 (``r19``)
     - slice, 2.2 (``r21``)
     - top, 2.1 (``r19``)
     - top, 2.2 (``r21``)
   * - power at the workload (TT), sign-off
     - 90.44 mW
     - 69.11 mW
     - 374.32 mW
     - 288.70 mW
   * - SRAM clock pins
     - 38.75 mW
     - 18.74 mW
     - 4 slices
     - 4 slices
   * - SRAM other pins and leakage
     - 2.33 mW
     - 2.29 mW
     -
     -
   * - fixed SRAM estimate
     - 31.70 mW
     - 31.70 mW
     -
     -
   * - flops
     - 8.29 mW
     - 7.41 mW
     - 6.94 mW (spine)
     - 6.97 mW (spine)
   * - clock tree buffers
     - 2.76 mW
     - 2.60 mW
     - 3.23 mW
     - 2.91 mW
   * - clock gates
     - 0.02 mW
     - 0.15 mW
     - none
     - none
   * - other logic, logic leakage
     - 6.55 mW, 0.04 mW
     - 6.18 mW, 0.04 mW
     - 2.37 mW, 0.03 mW
     - 2.33 mW, 0.03 mW
   * - SRAM clock edges and accesses a cycle: banks, left-tile memory, rows
     - edges 1.000 each; accesses 0.917 each, 1.000, 0.042 / 0.125 / 0.042
     - edges equal accesses: 0.561 to 0.586, 1.000, 0.042 / 0.125 / 0.042
     -
     -
   * - banks read by a candidate cycle
     - 8
     - 4.46 on average (``make power-checks``)
     -
     -
   * - clock gates, flops behind them
     - 33, 4,608
     - 57 (12 of them at the SRAMs), 5,110
     - none
     - none
   * - cells after synthesis
     - 22,051
     - 21,279
     - 10,800 (spine)
     - 10,800 (spine)
   * - cells placed, routed
     - 26,254
     - 25,879
     - 19,487 (spine)
     - 19,278 (spine)
   * - cell area
     - 4,871.1 um2
     - 4,842.1 um2
     - 2,843.7 um2
     - 2,811.1 um2
   * - utilization, sign-off's placement check
     - 55.84%
     - 55.72%
     -
     -
   * - hold buffers, area
     - 584, 46.4 um2
     - 743, 53.4 um2
     - 2,711, 197.4 um2
     - 2,648, 187.4 um2
   * - hold buffer chains ending at a scan input, a ``D`` pin, elsewhere
     - 50, 237, 205
     - 37, 348, 157
     - 311, 856, 63
     - 323, 893, 34
   * - setup, router / sign-off
     - +63.7 / +70.3
     - +63.8 / +69.1
     - +25.8 / +22.4
     - +29.1 / +24.9
   * - hold, router / sign-off
     - +7.5 / +6.3
     - +12.7 / +12.4
     - +9.0 / +8.9
     - +9.6 / +9.4
   * - clock tree, all sinks, SS (latency min to max, skew)
     - 202.8 to 352.2, 149.4
     - 184.7 to 307.7, 123.0
     - 145.8 to 461.2, 315.4
     - 171.3 to 456.4, 285.1
   * - clock tree, all sinks, FF
     - 108.7 to 188.8, 80.1
     - 98.9 to 168.8, 69.9
     - 89.9 to 282.2, 192.3
     - 107.2 to 283.7, 176.5
   * - registers' arrival, SS (min, mean, max)
     - 271.1, 285.8, 300.6
     - 253.1, 263.9, 274.1
     - 395.2, 410.2, 420.7
     - 406.4, 414.9, 421.8
   * - registers' arrival, FF
     - 140.5, 151.7, 167.8
     - 133.9, 143.8, 155.7
     - 231.1, 238.9, 247.0
     - 237.5, 247.0, 255.5
   * - SRAMs' (slice) or slices' pins' (top) arrival, FF mean
     - 130.0
     - 110.8
     - 96.3
     - 108.9
   * - SRAMs ahead of the registers' mean at FF; their clock transition at SS / FF
     - 13 to 41 ps; 44 / 21 ps
     - 23 to 41 ps; 40 / 18 ps
     -
     -
   * - SLVT share
     - 10.9%
     - 14.2%
     - 9.4%
     - 11.4%
   * - static IR drop, VDD / VSS
     - 0.257% / 0.234%
     - 0.14% / 0.18%
     - 1.82% / 1.86%
     - 1.39% / 1.42%

The power rows come from ``flow/power_breakdown.py`` on each run's sign-off
power folder (``r19_*_power.rst``, ``r21_*_power.rst``); every group adds up
to sign-off's figure. The top counts each slice with its own run's power. The
clock tree rows of all sinks come from each level's ``cts_clock.rpt`` with
derates and without the common path's credit; at the slice they take in the
SRAMs, which are clocked ahead of the registers on purpose, and at the top
the slices' clock pins. The registers' rows are midway between early and late
arrival, from the class reports; the SRAMs' rows from
``r21_slice_memory_clocks.rpt`` and ``r19_slice_memory_clocks.rpt``. The SRAM
clock edges and accesses come from the activity of sign-off's power check
(each macro's ``clk`` and ``ce_in``); the bench's power checks count edges
equal to accesses for all 48 SRAMs at the workload.

Register groups
---------------

``flow/gated_groups.py`` against run ``r19`` (``r21_slice_gated_groups.rst``):

::

    ================================== ===== ====== ========= ========= ======== ======
    gate                               flops   duty before mW  after mW saved mW chains
    ================================== ===== ====== ========= ========= ======== ======
    u_hypothesis_rows.g_hold[0].u_gate    36  0.000     0.052     0.000    0.052      2
    u_hypothesis_rows.g_hold[1].u_gate    36  0.000     0.052     0.000    0.052      0
    u_hypothesis_rows.g_hold[2].u_gate    36  0.000     0.052     0.000    0.052      0
    u_hypothesis_rows.g_hold[3].u_gate    36  0.000     0.052     0.000    0.052      2
    u_selector.g_queue[0].u_gate          35  0.052     0.049     0.005    0.044      0
    u_selector.g_queue[1].u_gate          35  0.052     0.049     0.005    0.043      0
    u_selector.g_queue[2].u_gate          35  0.052     0.049     0.005    0.043      0
    u_selector.g_queue[3].u_gate          35  0.052     0.049     0.005    0.044      3
    u_warp.u_form_gate                    59  0.208     0.091     0.030    0.061      0
    u_warp.u_own_gate                     36  0.042     0.050     0.005    0.044      0
    u_warp.u_source_gate                  36  0.208     0.055     0.018    0.037      0
    u_warp.u_tile_gate                    87  0.042     0.123     0.007    0.116      1
    all                                  502            0.724     0.083    0.640      8
    ================================== ===== ====== ========= ========= ======== ======

Synthesis drops 81 um2 of enable multiplexers for the 3 um2 of the twelve
gates. ``flow/hold_difference.py`` with the netlist counts the hold ends
between registers behind different gates apart
(``r21_slice_hold_difference.rpt``): the router read them at most 6.2 ps above
sign-off, and at most 2.8 ps on the 327 ends under 30 ps at sign-off (inside
the slice otherwise: 6.1 and 4.3 ps), so the 5 ps inside margin stands for
them. The spine's winner buffers are not gated (run record ``r20``).

Flat timing and budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - 2.1 (``r19``) setup / hold
     - 2.2 (``r21``) setup / hold
   * - flat ``func``, SS / FF
     - +12.0 / +6.3
     - +16.4 / +9.4
   * - flat ``shift``, SS / FF
     - +336.5 / +6.3
     - +295.4 / +9.4
   * - least budget margin, setup / hold
     - +31.4 (``hout_data``) / +22.8 (``feed_data``)
     - +44.4 (``cfg_*``) / +23.5 (``feed_data``)
   * - hand-off timing check, views against flat: setup / hold
     - +11.0 / +2.6 ps apart
     - +8.6 / +0.0 ps apart

Every slice port and instance is within its budget: :doc:`r21_budget_table`
and its one-page summary :doc:`r21_budget_summary`.

Worst paths by class
--------------------

``flow/class_paths.tcl`` on the final databases, in the router's figures, and
the clock gating checks from sign-off's timing runs (``sta.tsv``, the ends at
a gate's ``ENA``):

.. list-table::
   :header-rows: 1

   * - class
     - setup
     - hold
   * - slice: register to register
     - +63.8
     - +12.7
   * - slice: register to SRAM
     - +340.9
     - +15.5
   * - slice: SRAM to register
     - +421.1
     - +114.9
   * - slice: input pins
     - +210.2
     - +22.0
   * - slice: output pins
     - +84.6
     - +30.1
   * - slice: clock gating checks at the SRAMs' gates (sign-off)
     - +266.0
     - +110.4
   * - slice: clock gating checks at the registers' gates (sign-off)
     - +191.8
     - +102.8
   * - spine: register to register
     - +49.0
     - +9.6
   * - link: spine to slice pins
     - +49.0
     - +30.3
   * - link: slice pins to spine
     - +41.5
     - +67.0
   * - top ports: inputs
     - +29.1
     - +22.5
   * - top ports: outputs
     - +77.6
     - +26.0
   * - register port: inside, ports, ports out
     - +1,874.8, +2,083.9, +1,911.8
     - +17.6, +27.8, +135.4
   * - crossings, ``reg_clk`` to ``clk`` and back
     - +288.2, +628.3
     - bounded by ``set_max_delay``, no hold check

The feature inputs. ``flow/feature_inputs.tcl`` (``r21_top_feature_inputs.rpt``)
finds the feature feed's 56 walk registers that ``feat_valid`` reaches 4.8 to
5.7 ps after the spine's mean clock arrival at SS or nearer: ``feat_valid`` has
+41.7 ps, their least hold at FF is 20.9 ps and the paths they launch have at
least +81.7 ps (``feat_ready``). Clocking them at the balanced tree's mean would
take setup from ``feat_valid``, and clocking them later would take their hold
under the ports' 20 ps margin, so the tree stays as the flow builds it. In
release 2.1 the same registers stood within 7.4 ps of the mean with
``feat_valid`` at +26.1 ps (router); the setup that release 2.1 gave away came
back with the new slice's views, not from the tree.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bimini_slice
     - SIGNOFF PASS, 28 items passed; not applicable: lock (run in the main tree), frozen, antenna, rebuilt, levels, record
   * - bimini_top
     - SIGNOFF OPEN: 28 passed; open: drc, the pending ``tool:`` row (M4.W.3, 9,328 markers, all on the SRAMs' M4 supply bars, ``make memory-markers``: 0 off a bar); not applicable: lock, frozen, antenna, rebuilt, record
   * - coverage, lines and branches
     - 100%, 100% at both levels
   * - mutants caught, all and control
     - slice 93.3%, 95%; top 93.3%, 90%; the survivors are release 2.1's, renumbered
   * - faults
     - slice 3 of 3 (the two power-only faults against the RTL's assertions, the bank fault against ``make power-checks``), top 10 of 10
   * - four-state reset, latencies
     - RESET-X PASS; feature latency 4 cycles in every slice, winner loop 10
   * - scan shift
     - SCAN-SHIFT PASS through the chains of both routed netlists
   * - memory gates, power checks
     - each of the 12 SRAMs clocked through its own gate on the routed slice; POWER-CHECK PASS, 48 SRAMs with edges equal to accesses
   * - frozen slice abstract
     - outline 126.72 x 190.08, pins unchanged; the moved pin fails as it must
   * - bench sweep
     - 31 periods, 12 runs each, all pass
   * - hand-off checks
     - every check passes: LEF, order, Liberty, timing, GDS, netlist, sources; each of the 7 bad inputs fails

Excerpts of the sign-off reports:

::

    SIGNOFF PASS bimini_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN bimini_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, record
    M4.W.3: 9328 markers, 0 off the SRAM supply bars (12 SRAMs in each of 4 slices)
    check_memory_gates: 12 memories, each clocked through its own gate
    POWER-CHECK PASS
    func_SS   setup     16.4 ps  hold     29.0 ps    116 s  PASS
    func_FF   setup    163.2 ps  hold      9.4 ps    111 s  PASS
    shift_SS  setup    295.4 ps  hold     29.0 ps    105 s  PASS
    shift_FF  setup    555.2 ps  hold      9.4 ps    122 s  PASS
    handoff timing bimini_top with the slice's Liberty views: PASS within 20 ps of flat timing, 10 ps through
      a slice pin: setup at SS +25.0 ps against flat +16.4 (+8.6), through a slice pin +186.9 against +188.2
      (-1.3); hold at FF +9.4 ps against flat +9.4 (+0.0), through a slice pin +66.3 against +66.8 (-0.5)

What it cost
------------

The slice gives 1.2 ps of setup (+69.1 against +70.3 at sign-off) and takes
back 6.1 ps of hold (+12.4 against +6.3); the top gains 2.5 ps of setup and
0.5 ps of hold, and flat timing gains 4.4 ps of setup and 3.1 ps of hold. The
slice's hold buffers rose from 584 to 743 (7.0 um2), and its SLVT share from
10.9% to 14.2%, while the gates' removal of enable multiplexers brought the
utilization down from 55.84% to 55.72%.

Open
----

- the top's drc ``tool:`` row (9,328 M4.W.3 markers, all on the SRAMs' supply
  bars), so no run with ``--release``;
- the spine's winner buffers, ungated: about 1.8 mW for 94 ps of the top's
  input setup at global route (run record ``r20``);
- the checks of power-only faults judge a gate enable against the macro's own
  ``ce_in`` and a bank's enable against the lanes' selects and the refill's
  writes; a row's or the left-tile memory's ``ce_in`` that is high while idle
  is seen only in the power figure, and the bench holds ``scan_en`` low, so
  only the scan shift check opens the gates through their test enables;
- the slice survivors 12, 27 and 106 and the top's 7, 23, 98 and 107 (release
  2.1's, renumbered), with the bench locked for this release.
