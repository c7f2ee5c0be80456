r17: release 2.0, the 1.2 GHz speed grade, from a clean checkout
=================================================================

Release 2.0 is release 1.2's design with the core clock ``clk`` at 833 ps
(1.2 GHz) in place of 943 ps. The RTL is release 1.2's. The slice and the top
are laid out again inside their frozen outlines, with the slice's pins and pin
order unchanged, and carry the fixes that the placement trial at 833 ps (run
``r12``) pointed to; the development builds of those fixes are in
:doc:`r16_development_833`. Slack is in ps, setup at SS and hold at FF, unless
a row says otherwise.

What was run
------------

Each step ran in a clean clone of the main line at commit ``6ae9183``, with
``build/`` a link to an empty folder and an empty ``HOME``, at the default
thread counts (layout 8, sign-off and synthesis 4).

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - release run
     - ``make -j3 signoff RUN_NAME=r17``
     - exit 0, 57 min
   * - hand-off
     - ``make handoff``, then ``make handoff-bad-inputs`` on the same build
     - exit 0, exit 0 (2 min together)
   * - worst paths by class, spine padding
     - ``flow/class_paths.tcl`` on both final databases, ``flow/output_padding.tcl`` on the top's
     - reports below

``make signoff`` ran both sign-off configurations with ``--record``, then the
four-state reset, the latencies, scan shift, the floorplan and scan check of
both routed levels, memory markers, flat timing in both modes at SS and FF,
the budget table, the frozen slice abstract and the bench at all 31 clk
periods of the sweep. The ``signoff lock`` item passed at both levels: the
limits are those at 833 ps and the bench is unchanged. The databases of this
run are equal, file for file, to those of the second development build in
:doc:`r16_development_833`.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``bimini_slice/final.def``
     - fc67ea60e96f63f22ba0a415ef3095d415aa6b06e95184c2c386c8b46cbf1abf
   * - ``bimini_slice/final.v``
     - bdf43c618f40e59c29cc7d987de2b794f14e7b5607c6c2201a550f995be82764
   * - ``bimini_slice/final.gds``
     - 916faebffcc4c7837c9c3cacc005acf765b3362cf05b65f3a1ad779bca50c694
   * - ``bimini_top/final.def``
     - 397bc25494e02020089b58cb906b3f42cc5c221cf60b829102c250d2a8ca5f82
   * - ``bimini_top/final.v``
     - 953a3fe479b16333c986ba2061c07f3aafc016f53c5bd235036482329867e410
   * - ``bimini_top/final.gds``
     - 543c050beb275330ffb40bb0a9ee375948ca0bf5834e11c6e0ab6db42550a140

.. image:: pictures/r17_top_final.png
   :width: 320

.. image:: pictures/r17_slice_final.png
   :width: 320

What changed against r12
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - gain in this run
   * - limits, design descriptions and constraints at 833 ps; crossings bounded by one period in both modes
     - ``35233cb``
     - sign-off at the speed grade
   * - slice outputs promise no change sooner than 50 ps after the slice's mean clock arrival (``set_output_delay -min -50``, both modes)
     - ``e672b89``, ``30423a9``
     - spine padding on ``hout_data`` 281 to 218 ps at the worst bit; its share 260 ps of 350
   * - port registers of the stream inputs in a band 14.6 um tall along the spine's south edge
     - ``9dc2643``
     - worst top input setup +26.3 to +40.6 (router)
   * - slice repair: setup margin 60 ps over the whole group near the worst, hold margin 20 ps
     - ``9dc2643``
     - slice setup +41.6 to +59.0, hold +1.8 to +11.7 (router)
   * - the top's hold from the stream inputs counted from the whole block's mean clock arrival, as flat timing counts it
     - ``9dc2643``
     - flat hold at FF +8.5; sign-off and flat 9.6 ps apart (release 1.2: 12.1)

No pipeline stage was added: every class closed without one, and the feature
latency stays 4 cycles in every slice and the winner loop 10.

Sign-off
--------

::

    SIGNOFF PASS bimini_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bimini_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record

Excerpts of the slice's report (item texts)::

    PASS  slack setup/func/SS: 0.061296 ns (at least 0), u_read_aligner.operand_step[118]$_DFF_P_/QN to u_cost_array.g_lane[1].u_lane.difference[5][7]$_DFF_P_/D
    PASS  slack hold/func/FF: 0.01195 ns (at least 0), scan_in[0] to feed_data_q[1]$_DFF_P_/SI
    PASS  slack output_hold/func/FF: 0.048411 ns (at least 0), u_selector.hout_data[38]$_DFFE_PP_/QN to hout_data[38]
    PASS  ir drop/VDD: 0.21229 % (at most 0.5), 1.49 mV at clkbuf_memory_u_read_aligner_u_left_u_macro (106.38, 47.25)
    PASS  ir drop/VSS: 0.20986 % (at most 0.5), 1.47 mV at clkbuf_memory_u_hypothesis_rows_g_buffer_2__u_row_u_macro (106.38, 167.4)
    PASS  power total: 91.05 mW on the run test=workload, mode func, corner TT
    PASS  mutants all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  mutants control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

Excerpts of the top's report::

    PASS  slack setup/func/SS: 0.037699 ns (at least 0), feat_valid to u_feature_feed.credit[0]$_SDFF_PP0_/D
    PASS  slack hold/func/FF: 0.018147 ns (at least 0), u_feature_feed.stage_b_data[322]$_DFF_P_/QN to u_feature_feed.stage_b_data[327]$_DFF_P_/SI
    PASS  slack setup/shift/SS: 0.25864 ns (at least 0), u_register_port.access_word[7]$_DFFE_PP_/QN to u_registers.dmax_setting[2]$_SDFFE_PP1P_/D
    PASS  ir drop/VDD: 1.836 % (at most 2.5), 12.9 mV at u_slice_1 (65.268, 293.732)
    PASS  ir drop/VSS: 1.8759 % (at most 2.5), 13.1 mV at u_slice_0 (65.268, 94.5)
    PASS  power total: 377.2 mW on the run test=workload, mode func, corner TT
    PASS  levels bimini_slice: build/signoff/bimini_slice/report.json says PASS
    PASS  goals bench_tile_cycles: 24 (at most 24)
    PASS  faults candidate_order_swapped: caught by bench:run/test=workload: BENCH FAIL, after: 1011.429 ns ERROR pass 0 output beat 14
    PASS  mutants all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  mutants control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    OPEN  drc rule/M4.W.3: 10037 of 'M4 vertical width may not be an even integer multiple of its minimum width'; stock blocks have none

The drc row is the pending M4.W.3 ``tool:`` row: 10,037 markers, none off the
SRAMs' supply bars by ``make memory-markers``, whose case with a marker off a
bar failed, as it must. Release 1.2's layouts gave 8,912; every marker of
the new layouts still lies on a bar.

Before and after
----------------

Run ``r12`` was a trial without sign-off, so its figures are the layout
flow's; those of release 2.0 are the sign-off's unless the row says "router".

.. list-table::
   :header-rows: 1

   * - figure
     - ``r12`` (trial at 833 ps)
     - release 2.0 (``r17``)
   * - slice setup / hold, router, final stage
     - +41.6 / +1.8
     - +59.0 / +11.7
   * - slice setup at SS / hold at FF, sign-off
     - not run
     - +61.3 / +12.0
   * - top setup / hold, router, final stage
     - +25.4 / +16.4
     - +36.1 / +10.7
   * - top setup at SS / hold at FF, sign-off
     - not run
     - +37.7 / +18.1
   * - flat ``func``: setup SS / hold FF
     - +4.4 / +7.7 (router's parasitics)
     - +28.2 / +8.5
   * - flat ``shift``: setup SS / hold FF
     - not run
     - +258.6 / +8.8
   * - budget table, least setup / hold margin
     - +4.9 (``hout_data``) / +31.7 (``hin_data``), router's parasitics
     - +34.4 (``feed_data``) / +33.0 (``cfg_*``)
   * - spine padding on ``hout_data``, worst bit at SS
     - 281 ps, 8 buffers
     - 218 ps, 7 buffers (mean 130 over 256 pins)
   * - slice cells, cell area, utilization
     - 31,757, 5,303.2 um2, 57.7%
     - 35,081, 5,605.2 um2, 58.9%
   * - spine cells, cell area
     - 19,957, 2,907.0 um2
     - 21,289, 3,007.1 um2
   * - SLVT share, slice / spine
     - 8.4% / 10.9%
     - 7.7% / 8.1%
   * - static IR drop, slice VDD / VSS
     - not run
     - 0.212% / 0.210%
   * - static IR drop, top VDD / VSS
     - not run
     - 1.84% / 1.88%
   * - power at the workload, TT
     - not run
     - slice 91.05 mW, block 377.24 mW

Release 1.2 at 943 ps (run ``r15``) drew 333.04 mW at the same workload, and
its static drop was 0.180% / 0.175% (slice) and 1.62% / 1.66% (top).

Flat timing
-----------

Flat timing read both levels' sign-off extraction, the slices' netlists in all
four instances and the top's constraints:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - +28.2 (``feat_valid`` to ``u_feature_feed.credit[0]``)
     - +34.1
     - +171.3
     - +8.5 (``feat_data[499]`` to its port register)
   * - ``shift``
     - +258.6 (``reg_clk`` to ``clk`` crossing)
     - +34.1
     - +538.3
     - +8.8 (``feat_data[499]``)

Mean clock arrival (ps), spine and ``u_slice_0`` to ``u_slice_3``: at SS
391.0; 401.9, 400.2, 396.8, 400.0; at FF 242.1; 232.2, 237.3, 226.5, 237.2.
Every slice port and instance is within its budget: :doc:`r17_budget_table`,
with its one-page summary :doc:`r17_budget_summary`.

Worst paths by class
--------------------

The layout flow's own timing of the final databases (``flow/class_paths.tcl``),
setup at SS and hold at FF; no class has a failing endpoint.

.. list-table::
   :header-rows: 1

   * - class
     - setup
     - hold
     - worst setup path
     - ``r12`` setup / hold
   * - slice: register to register
     - +59.0
     - +14.6
     - ``u_read_aligner.operand_step[118]`` to ``u_cost_array.g_lane[1].u_lane.difference[5][7]``
     - +41.6 / +7.8
   * - slice: register to SRAM
     - +326.7
     - +20.5
     - ``u_bank_loader.bank_write_data[95]`` to a bank's ``wd_in[31]``
     - +368.1 / +13.6
   * - slice: SRAM to register
     - +225.9
     - +162.2
     - ``u_hypothesis_rows.g_buffer[0]`` ``rd_out[9]`` to ``u_warp.source_plane[9]``
     - +223.2 / +163.4
   * - slice: input pins (budgets)
     - +258.4
     - +11.7 (``scan_in[0]``)
     - ``rst_n``
     - +269.0 / +1.8
   * - slice: output pins (budgets)
     - +81.0
     - +30.1
     - ``hout_data[33]``
     - +128.5 / +20.1
   * - spine: register to register
     - +41.2
     - +18.9
     - ``u_band_sequencer.first_row[1]`` to ``input_rows[6]``
     - +67.8 / +18.0
   * - link: spine to slice pins
     - +36.1
     - +38.6
     - ``u_feature_feed.stage_b_data[349]`` to ``u_slice_2/feed_data[93]``
     - +56.1 / +35.5
   * - link: slice pins to spine
     - +94.3
     - +30.9
     - ``u_slice_2/hout_data[48]`` to ``u_hypothesis_merge.link_data[176]``
     - +25.4 / +30.9
   * - top ports: inputs
     - +40.6
     - +10.7 (``scan_in[2]``)
     - ``feat_valid`` to ``u_feature_feed.credit[0]``
     - +26.3 / +16.4
   * - top ports: outputs
     - +72.3
     - +33.0
     - ``feat_ready``
     - +76.8 / +34.2
   * - top ports: reset release
     - +625.0
     - none
     - ``rst_n`` to the reset synchronizer
     - +704.8
   * - register port: inside ``reg_clk``
     - +1,856.3
     - +19.6
     - ``access_word[7]`` to a lockup latch
     - +1,866.9 / +20.0
   * - register port: inputs / outputs
     - +2,051.4 / +1,898.7
     - +43.0 / +113.4
     - ``reg_addr[11]``; ``reg_rdata[5]``
     - +2,085.7 / +43.0; +1,953.0 / +119.4
   * - crossing: ``reg_clk`` to ``clk`` / ``clk`` to ``reg_clk``
     - +249.8 / +641.1
     - none
     - ``access_word[7]`` to ``u_registers.dmax_setting[2]``
     - +309.9 / +636.3

The slice's worst register paths are the cost array's carry ripples, which
the setup margin of 60 ps treated as a group. The slice's least hold is a scan input:
its hold margin of 20 ps was not reached (see :doc:`r16_development_833`).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (RTL)
     - ``RESET-X PASS``, 1,178 core and 239 register port cycles
   * - latencies
     - feature 4 cycles in every slice, winner loop 10
   * - scan shift
     - 4 chains pass on the routed netlists of both levels
   * - floorplan and scan check, routed
     - pass at both levels; SLVT 7.7% of 35,081 cells (slice), 8.1% of 21,289 (spine)
   * - memory markers
     - 10,037 markers, none off the bars; the case with one off a bar fails
   * - flat timing, both modes at SS and FF
     - pass
   * - port budget table
     - every port within its budget
   * - frozen slice abstract
     - pass; the moved-pin case fails
   * - bench sweep
     - ``BENCH SWEEP PASS``: 31 periods, 12 runs each, 372 runs

Hand-off
--------

All seven checks passed; ``make handoff-bad-inputs`` saw each fail on its bad
input. The top's timing line::

    handoff timing bimini_top with the slice's Liberty views: PASS within 20 ps of flat timing, 10 ps through a slice pin: setup at SS +38.5 ps against flat +28.2 (+10.3), through a slice pin +215.8 against +216.8 (-1.0); hold at FF +18.1 ps against flat +8.5 (+9.6), through a slice pin +63.5 against +63.5 (+0.0); estimates, see the notes

Open
----

- top drc, the M4.W.3 ``tool:`` row, as above; so no run with ``--release``;
- top mutant 108 and the other survivors, as in release 1.2;
- the slice's hold margin of 20 ps: +11.7 in the router's figures and
  +12.0 at sign-off, on a scan input, after repair stopped at its buffer limit;
- flat hold at FF is +8.5 ps, on the feature inputs' port registers: the
  top's hold repair aims at 20 ps on these inputs in flat terms, and left
  +10.7 in the router's figures on ``scan_in[2]``; the top's sign-off reads
  +18.1, 9.6 ps more than flat timing (release 1.2: 12.1);
- every figure next to the SRAMs rests on the kit's typical-only timing view,
  and power and IR drop on the specification's SRAM estimate.
