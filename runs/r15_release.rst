r15: release 1.2, the register port fix on a new top, from a clean checkout
===========================================================================

Release 1.2 fixes design review row F1: ``reg_ack`` now falls with
``reg_rst_n`` and is low from the first ``reg_clk`` edge of a register port
reset. The fix changes the spine's RTL, so the top is laid out again; the
slice's RTL is unchanged and its layout is release 1.0's. A first build
(``r14``) passed sign-off but failed the hand-off's timing check, and two
additions to the top's timing ECO closed that before this run.

What was run
------------

Each step ran in a clean clone of the main line, with ``build/`` a link to an
empty folder and an empty ``HOME``, at the default thread counts (layout 8,
sign-off and synthesis 4).

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - command
     - result
   * - first build
     - ``76a99fa``
     - ``make -j3 signoff RUN_NAME=r14``, then ``make handoff``
     - ``make signoff`` exit 0 (51 min); ``make handoff`` exit 2: the timing check read the top 22.7 ps better with the slices' views than flat timing, over its 20 ps
   * - release run
     - ``a2cd091``
     - ``make -j3 signoff RUN_NAME=r15``, then ``make handoff`` and ``make handoff-bad-inputs`` on the same build
     - exit 0 (59 min), exit 0 (2 min), exit 0 (1 min)
   * - CI
     - ``a2cd091``
     - ``.ci/run`` in a clean clone with an empty ``HOME``
     - 11 passed, 0 failed (12 min)

``make signoff`` ran both sign-off configurations with ``--record``, then four-state reset,
latencies, scan shift, the floorplan and scan check of both routed levels, memory
markers, flat timing in both modes at SS and FF, the budget table, the frozen
slice abstract and the bench at all 31 clk periods of the sweep.

The hand-off timing miss of the first build
-------------------------------------------

The top's sign-off, and a team that times the block from its hand-off views,
count the top's port budgets from the mean clock arrival at the spine's
registers, since the slices are timing views there. Flat timing counts them
from every register of the block, as the specification does. On the first
build the slices' registers were clocked 17.6 ps after the spine's at SS
(449.1 against 431.5 ps) and 16.9 ps before them at FF (263.4 against
280.3 ps): the spine's tree runs on long wires, whose delay is the same at
both corners, and the slices' trees on cells. The reference register of the
input delays was 22.7 ps later in flat timing than with the views (483.6
against 460.9 ps at SS), and the worst path, ``hyp_in_valid`` to
``u_hypothesis_split.slot[6]``, read +37.3 ps with the views and +14.6 ps flat.
Flat timing passed; the hand-off check, which allows the two 20 ps apart, did
not.

Two additions to the top's timing ECO (``flow/timing_eco.tcl``) followed, each
tried in a development build before the release run:

.. list-table::
   :header-rows: 1

   * - addition
     - effect in the development build
   * - paths from the inputs aim at the setup target plus the difference of the two means at SS, with the hold floor raised by that at FF (``da2279e``)
     - worst flat input path +14.6 to +24.6 ps; the views moved alike, so the check's gap stayed 22.7 ps
   * - first, the buffers that clock only the spine step to slower flavors while the larger of the two differences shrinks (``a2cd091``)
     - ``clkbuf_5_0_0_clk`` from SLVT to LVT: the spine's mean 4.9 ps later at SS and 1.3 ps at FF, the larger difference 19.6 to 15.6 ps in the layout flow's figures; the check's gaps 16.2 ps (setup, SS) and 12.1 ps (hold, FF)

A slower flavor adds more delay at SS than at FF, so one step shares the
difference between the corners. A second step (LVT to RVT) would have brought
the SS difference to 7.5 ps and raised the FF one to 18.1 ps, and was not kept.
Flat hold at FF fell from +4.2 to +2.9 ps, on ``scan_in[1]`` to a link
register's scan input.

Databases
---------

The slice's ``final.def``, ``final.v`` and ``final.gds`` are those of run
``r13``, and its DEF and netlist those of releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``bimini_slice/final.def``
     - 507b9004e9eade3720517883ae5853e1b0600f91959bc577347baba5baed6b4e
   * - ``bimini_slice/final.v``
     - d95a49864580792edc6577e1fd358813fdef049788f5ba771cb7fd92db99e0ed
   * - ``bimini_slice/final.gds``
     - c68f16dd41b62fa022bc3d634400388937a0aa58fced0652e3613b2ed42a0a64
   * - ``bimini_top/final.def``
     - cb0764ebdb4212b9966beb6516cdf2af7350cc02c1b68d5a534fe1dd54b0dc6c
   * - ``bimini_top/final.v``
     - ae79531c25fdd1233448574ad478e5b89070bd50a6887cac777d5168f56636c2
   * - ``bimini_top/final.gds``
     - de648fbfd6427a83e38df3f7a346cd7c4fa06bff7a55110c77adf643845614f4

The development build of ``a2cd091`` gave the same top ``final.def``.

.. image:: pictures/r15_top_final.png
   :width: 320

Sign-off
--------

::

    SIGNOFF PASS bimini_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bimini_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record

Excerpts of the top's report (item texts)::

    PASS  slack setup/func/SS: 0.046577 ns (at least 0), hyp_in_valid to u_hypothesis_split.slot[6]$_SDFFE_PP0P_/D
    PASS  slack hold/func/FF: 0.014977 ns (at least 0), u_feature_feed.stage_b_data[225]$_DFF_P_/QN to u_feature_feed.stage_b_data[230]$_DFF_P_/SI
    PASS  faults reg_ack_third_edge: caught by bench:run/test=reg_reset: BENCH FAIL, after: 651.300 ns ERROR reg_ack high after reg_clk edge 1 of a register port reset
    PASS  faults: 9 of 9 items passed
    PASS  gatesim: 24 of 24 items passed
    PASS  mutants all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  mutants control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    PASS  coverage: lines 100 % (at least 90), 1089 of 1089 covered; branches 100 % (at least 90), 360 of 360 covered
    PASS  ir drop/VDD: 1.6223 % (at most 2.5), 11.4 mV at u_slice_1 (65.268, 293.732)
    PASS  ir drop/VSS: 1.6567 % (at most 2.5), 11.6 mV at u_slice_0 (65.268, 94.5)
    OPEN  drc: fail rule/M4.W.3: 8912 of 'M4 vertical width may not be an even integer multiple of its minimum width'; 2022 s
    N/A   record: 16 figures were written to runs/signoff.csv, not compared

The drc row is the pending M4.W.3 ``tool:`` row, tried again: 8,912 markers,
none off the SRAMs' supply bars by ``make memory-markers``, whose case with a
marker off a bar failed, as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``r15``)
     - first build (``r14``)
     - release 1.1 (``r10``)
   * - cells at synthesis of the spine
     - 10,888
     - 10,888
     - 10,886
   * - placed cells, cell area of the spine
     - 20,554, 2,951.2 um2
     - 20,554, 2,951.2 um2
     - 20,686, 2,939.4 um2
   * - setup at SS, hold at FF, top (sign-off, ``func``)
     - +46.6 ps, +15.0 ps
     - +37.4 ps, +15.0 ps
     - +59.8 ps, +15.0 ps
   * - setup at SS, top (sign-off, ``shift``)
     - +358.0 ps
     - +358.0 ps
     - +391.8 ps
   * - flat timing ``func``, SS setup / hold, FF setup / hold
     - +30.7 / +33.0, +231.3 / +2.9 ps
     - +14.6 / +33.0, +226.1 / +4.2 ps
     - +54.9 / +33.0, +228.7 / +8.5 ps
   * - flat timing ``shift``, SS setup / hold, FF setup / hold
     - +358.0 / +33.0, +656.2 / +4.2 ps
     - passed; figures not kept
     - +391.8 / +33.0, +666.0 / +8.5 ps
   * - mean clock arrival at SS, spine / slices (flat)
     - 436.7 / 448.5 to 454.2 ps
     - 431.5 / 448.5 to 454.2 ps
     - 
   * - mean clock arrival at FF, spine / slices (flat)
     - 281.8 / 252.3 to 269.6 ps
     - 280.3 / 252.3 to 269.6 ps
     - 
   * - budget table, least setup and hold margins
     - +25.9 ps (``hout_data``), +36.3 ps (``hin_data``)
     - 
     - +30.4 ps (``hout_data``), +28.4 ps (``feed_data``)
   * - static IR drop of the top, VDD / VSS
     - 1.62% / 1.66%
     - 1.62% / 1.66%
     - 1.62% / 1.66%
   * - static IR drop of the slice, VDD / VSS
     - 0.180% / 0.175%
     - 0.180% / 0.175%
     - 0.180% / 0.175%
   * - power at the workload
     - 333.04 mW
     - 333.04 mW
     - 332.54 mW
   * - SLVT share of the spine (routed floorplan check)
     - 9.5% of 20,554 cells
     - 9.5% of 20,554 cells
     - 10.2% of 20,686 cells
   * - scan chains, flops (spine + four slices)
     - 8,939, 8,842, 8,842, 8,876
     - the same
     - 8,939, 8,842, 8,845, 8,873

Own checks
----------

Every target of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (RTL)
     - ``RESET-X PASS``, 1,093 core and 252 register port cycles
   * - latencies
     - feature 4 cycles in every slice, winner loop 10
   * - scan shift
     - 4 chains pass on the routed netlists; the bad inputs (a cut chain, no enable) fail
   * - floorplan and scan check, routed
     - pass at both levels; SLVT 7.3% (slice), 9.5% (spine)
   * - memory markers
     - 8,912 markers, none off the bars; the case with one off a bar fails
   * - flat timing, both modes at SS and FF
     - pass
   * - port budget table
     - every port within its budget (``r15_budget_table.rst``, ``r15_budget_summary.rst``)
   * - frozen slice abstract
     - pass; the moved-pin case fails
   * - bench sweep
     - ``BENCH SWEEP PASS``: 31 periods, 12 runs each, 372 runs

Hand-off
--------

``make handoff`` built the views of release 1.2 into ``build/handoff``. All
seven checks passed (the top's lines)::

    handoff lef bimini_top: PASS, outline 318.528 x 388.8 um and 869 pins (2 supply) with 1079 shapes as in the database
    handoff order bimini_top: PASS, 867 signal ports, 867 shapes as in the database, counter-clockwise from the south-west corner
    handoff liberty bimini_top: PASS, bimini_top_FF, bimini_top_SS, bimini_top_TT read back with 869 pins as the ports and 1599 arcs each; 74 ports without arcs, each unread or constant in the database
    handoff timing bimini_top with the slice's Liberty views: PASS within 20 ps of flat timing, 10 ps through a slice pin: setup at SS +46.9 ps against flat +30.7 (+16.2), through a slice pin +255.3 against +257.6 (-2.3); hold at FF +15.0 ps against flat +2.9 (+12.1), through a slice pin +59.8 against +59.3 (+0.5); estimates, see the notes
    handoff gds bimini_top: PASS, 257 cells, 718611 instances of bimini_top and 261456 vias; 4 of bimini_slice with its 318078 instances and 404218 vias, each at its database place and orientation; empty as the kit ships them: fakeram7_128x64, fakeram7_64x256, fakeram_256x64
    handoff netlist bimini_top: PASS, 718611 instances with their masters, 67020 pin connections on 21532 nets and 867 ports as in the database
    handoff sources: PASS, 25 copies equal to their sources, 2 constraints as the layouts read them, 4 runs before their report, 2 sign-off runs and 4 flat runs of these layouts, 4 IR reports with their figures

The slice's lef, order, liberty, gds and netlist checks passed as well, and
``make handoff-bad-inputs`` saw each check fail on its bad input.

Open
----

- top drc, the M4.W.3 ``tool:`` row, as above; so no run with ``--release``;
- top mutant 108, as in releases 1.0 and 1.1;
- flat hold at FF is +2.9 ps, on a path from ``scan_in[1]`` that carries
  nothing in ``func``; the worst functional input, ``hyp_in_data[31]``, has
  +3.1 ps.
