Bimini-SDE integration notes
============================

These notes are for the SoC's integration team. They say how to place, power,
clock, constrain and test the Bimini-SDE block from its hand-off views. Port
and register behaviour stays in the Bimini-SDE interface (the single place
for it); the reasons behind the numbers are in the Bimini-SDE plan. The notes
describe the main line, release 2.3, with the core clock at 833 ps (1.2 GHz).
Every figure below comes from the sign-off and hand-off runs of release 2.3
(run ``r23``), unless its row or sentence names another run.

Release 2.3 is release 2.2 with three faults mended (Bimini-SDE design review,
rows F2 to F4). Propagation takes 24 cycles of ``clk`` for every tile at full
stream rate, row changes included, where release 2.2 took 24.5 in the middle
row steps of a band. ``feat_ready``, ``hyp_in_ready`` and ``hyp_out_valid``
fall with ``rst_n``, without a clock edge, so each now has a path from
``rst_n``, bounded like the resets' other paths. In scan shift ``clk`` and
``reg_clk`` must come from one tester clock, in phase: ``reg_clk``'s tree now
starts with a chain of buffers, so that ``reg_clk``'s registers are clocked
with the ``clk`` registers that they exchange data with (mean arrival
398.0 ps at SS and 236.5 ps at FF, against 131 and 76 ps in release
2.2). The ports, the registers, the outlines, the slices' layout, pins and pin
order, the supply grids, the bump pattern and the port budgets are release
2.2's, so the SoC changes its views, its shift clocking and nothing else.

Release 2.2 is release 2.1 with the clocks of the slice's SRAMs and of twelve
of its register groups gated by their use (Bimini-SDE plan, Power recovery).
The block uses 288.70 mW at the workload against release 2.1's 374.32 mW. The
function, the ports, the registers, the cycle timing, the outlines, the
slice's pins and pin order, the supply grids, the bump pattern, the port
budgets and the scan chains' lengths are release 2.1's, so the SoC changes
nothing but the views, which it takes together. The gates are inside the
slices; no port shows them, and in scan shift ``scan_en`` opens every one.

Release 2.1 is release 2.0 with new layouts of the slice and the top that
take back the area spent on hold buffers (Bimini-SDE plan, Area recovery). The
RTL, the function, the ports, the registers, the outlines, the slice's pins
and pin order, the supply grids, the bump pattern and the port budgets are
release 2.0's, so the SoC changes nothing but the views, which it takes
together. What the SoC's test team reads changes: each level now orders its
scan chains along its clock tree (Scan).

Release 2.0 is release 1.2's design at 833 ps in place of 943 ps (1.06 GHz):
the same RTL and function, the same ports, registers and port budgets in time,
and new layouts of the slice and the top with the same outlines, slice
placement, pins and pin order, supply grids and bump pattern. Releases 1.0 to
1.2 run at 943 ps; each is built from its own commit against its own limits,
and the integration notes of that commit go with it.

Release 1.2 fixed one fault (Bimini-SDE design review, row F1), and releases
2.0 to 2.2 keep the fix: ``reg_ack`` falls with ``reg_rst_n``, so it is low
from the first ``reg_clk`` edge of a register port reset, as the Bimini-SDE interface
(Resets) gives it. In releases 1.0 and 1.1 an acknowledged ``reg_ack`` stayed
high until the reset's third edge, and the SoC had to wait three edges before
reading it; with releases 1.2 to 2.2 it need not.

Moving to release 2.0
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 1.2
     - release 2.0
     - what the SoC changes
   * - ``clk`` at SS, 0.63 V, 100 C
     - 943 ps (1.06 GHz)
     - 833 ps (1.2 GHz)
     - the clock constraint of ``clk``; hold stays at FF
   * - port budgets
     - ``feat_*`` 470 ps, ``hyp_*`` and ``irq`` 425 ps, ``reg_*`` 1.6 ns of ``reg_clk``
     - the same, in time
     - nothing: the SoC's routes to the block keep the same time
   * - crossings between ``reg_clk`` and ``clk``, reset release
     - at most 943 ps
     - at most 833 ps
     - nothing: the block's SDCs hold the bound
   * - hand-off views
     - at 943 ps
     - at 833 ps, new layouts of both levels
     - every view, together; views of the two grades don't mix
   * - propagation tile, 24 cycles a slice
     - 22.63 ns
     - 19.99 ns
     - to keep a pass at full rate, the streams' sources and sink on ``clk`` serve 13.2% more beats a second

The block
---------

``bimini_top`` is a hard macro of 318.528 x 388.8 um (123,844 um2), against
the specification's bound of 126,100 um2. Four instances of the hardened
slice ``bimini_slice`` (126.72 x 190.08 um each, twelve SRAMs inside) stand at
its corners, and the spine runs north to south between them, 60.48 um wide.
``u_slice_0`` and ``u_slice_1`` stand on the west side in R0, ``u_slice_2`` and
``u_slice_3`` on the east side mirrored (MY). Routing inside the block uses M1
to M7; M8 and M9 carry the block's supply grid, and the SoC may route over the
block on layers above M9 only.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline, area
     - 318.528 x 388.8 um, 123,844 um2
   * - cells placed (without fill)
     - 20,891 in the spine, 25,879 in each slice, 124,407 in all (release 2.2: 122,794)
   * - macros
     - 48 SRAMs, inside the four slices
   * - routing layers
     - M1 to M7 signal; M8 and M9 supply
   * - corners signed off
     - SS (0.63 V, 100 C) for setup, FF for hold, TT for power

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the closed
run's databases, and checks each one once (the ``README.rst`` written there
lists each check's result). The timing models and functional SDCs of
releases 2.0 to 2.3 are at 833 ps.

.. list-table::
   :header-rows: 1

   * - view
     - ``bimini_top``
     - ``bimini_slice``
   * - layout
     - ``bimini_top.gds``, the four slices merged in
     - ``bimini_slice.gds``
   * - abstract
     - ``bimini_top.lef``
     - ``bimini_slice.lef``
   * - timing models
     - ``bimini_top_{SS,TT,FF}.lib``
     - ``bimini_slice_{SS,TT,FF}.lib``
   * - netlist, parasitics
     - ``bimini_top.v``, ``bimini_top.spef``
     - ``bimini_slice.v``, ``bimini_slice.spef``
   * - constraints
     - ``bimini_top.func.sdc``, ``bimini_top.shift.sdc``
     - ``bimini_slice.func.sdc``, ``bimini_slice.shift.sdc``
   * - pin order
     - ``bimini_top_ports.txt``
     - ``bimini_slice_pins.txt``
   * - reports
     - IR drop of each rail
     - IR drop of each rail, port budget table and its one-page summary

The SRAMs' cells are empty in both GDS files, since the kit ships no layout for
them. From release 2.2 each SRAM's clock inside a slice passes through its own
clock gate; the timing models, netlists and parasitics are written from the
routed databases with the gates in place, so their clock-to-output and
setup arcs count the gated clocks, and the clock gating checks are signed off
inside the slice. The models keep ``clk`` as the one clock pin of each view. The SDCs source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which sets each port delay against the mean clock arrival
at the block's registers; an integrator without that file replaces the call by
``-clock clk`` (or ``-clock reg_clk``) and adds the mean arrival that the
timing models give.

Ports
-----

Every port sits on the south edge of the spine, on M5 and M7 at two tracks or
more apart. ``clk`` enters at the middle of the edge. From there the register
port, the hypothesis input and the feature bits of slices 0 and 1
(``feat_data[255:0]``, bit 0 outermost) run west; the resets, ``reg_clk``,
``irq``, scan, the feature handshake, the hypothesis output and the feature
bits of slices 2 and 3 (``feat_data[511:256]``) run east. The order file
``bimini_top_ports.txt`` gives every port's layer and rectangle, written from
the database.

Supply
------

The block has one supply, VDD and VSS. Its grid is M1 and M2 rails, M5 and M6
straps in the spine and in each slice, M7 straps, and M8 and M9 straps 1.6 um
wide on a 5.28 um pitch over the whole die, joined across the channels. The
SoC feeds the block from bumps on a 40 um pitch for each rail, VSS offset from
VDD by half a pitch in both directions, each with a 16 um pad over the M9
straps of its net. The block's static drop is analysed with each bump as an
ideal source at its pad; what the SoC's package and bump network lose comes on
top of the block's figures, outside the specification's 3%.

.. list-table::
   :header-rows: 1

   * - share of the 3% static drop
     - limit
     - VDD / VSS
   * - top (bumps to the slices' straps and the spine's rails)
     - 2.5%
     - 1.40% / 1.43%
   * - slice (its M6 straps to its cells)
     - 0.5%
     - 0.14% / 0.18%

The SRAM power in both analyses is the specification's full-activity estimate
at 1.2 GHz, added to what the SRAM Liberty gives at the workload, so the
figures are conservative. From release 2.2 the Liberty term follows the gated
SRAM clocks; the estimate stays whole.

Power at the workload, at TT and 833 ps, from sign-off's power check over the
bench's workload window, the middle row step of a 120 x 12 propagation pass.
Releases 2.1 and 2.2 took the last row step of a 120 x 8 pass:

.. list-table::
   :header-rows: 1

   * - part
     - release 2.3
     - release 2.2
     - release 2.1
   * - block
     - 289.98 mW
     - 288.70 mW
     - 374.32 mW
   * - each slice
     - 69.27 mW, of which 31.70 mW the SRAM estimate
     - 69.11 mW, of which 31.70 mW the SRAM estimate and 18.74 mW the SRAMs' clock pins
     - 90.44 mW, of which 31.70 mW and 38.75 mW
   * - spine
     - 12.90 mW
     - 12.24 mW
     - 12.57 mW

With the SRAMs' clocks gated, the block's power follows its work: a slice
that waits for features or credits clocks its SRAMs only as it accesses
them. The workload's figure is that of a sustained propagation pass.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - serves
   * - ``clk``
     - 833 ps (1.2 GHz); 943 ps in releases 1.0 to 1.2
     - main clock
     - the spine and the four slices
   * - ``reg_clk``
     - 4 ns
     - asynchronous to ``clk``, except in scan shift
     - the register front end at the spine's south end
   * - both, in scan shift
     - 10 ns, from one tester clock, in phase
     - ``scan_en`` high
     - every scan flop

The block's ``clk`` tree starts at the ``clk`` port and is balanced against
the slices' registers on average: the mean arrival at the spine's registers
and at each slice's registers is given below. The register crossing between
``reg_clk`` and ``clk`` is a four-phase handshake with two-stage
synchronizers; in ``func`` its paths are bounded by one ``clk`` period,
833 ps. In ``shift`` the two clocks are one, and the crossings and chain 0's
lockup hops are timed for setup and hold like any other path.

.. list-table::
   :header-rows: 1

   * - corner
     - mean clock arrival (ps): spine; ``u_slice_0`` to ``u_slice_3``; every register of the block
   * - SS
     - 405.2; 391.4, 402.4, 387.2, 401.7; 396.8
   * - FF
     - 229.9; 225.1, 240.1, 222.0, 239.5; 231.5

The spine's tree runs on long wires, whose delay is the same at both corners,
and the slices' trees on cells, so the two means part in opposite ways at the
two corners. The spine's branch takes slower cells after the tree until they
meet as nearly as both corners allow: the spine's registers come 8.4 ps after
the block's mean at SS and 1.6 ps before it at FF. The top's port budgets count from
the mean over all these registers. Timed with the slices' views, as at the
top's sign-off, the block counts them from the spine's registers alone, which
reads more setup at SS and more hold at FF than flat timing; the hand-off's
timing check compares the two (What is not signed off). The figures of the
budgets below are flat timing's.

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``reg_rst_n``
for ``reg_clk``, asserted asynchronously and released through a synchronizer.
The SoC asserts both at power-up with both clocks running, and releases
``reg_rst_n`` first or together with ``rst_n``. After ``rst_n`` rises, the
slices leave reset two ``clk`` cycles later and the spine's link stages one
cycle after that. The Bimini-SDE interface (Resets) gives when the first
register request may be raised after ``reg_rst_n`` rises, and what each reset
alone does at every port.

Constraints and port budgets
----------------------------

Use the block's SDC of each mode as it stands. In ``func``, ``clk`` is at
833 ps and ``scan_en`` is held low; in ``shift``, ``scan_en`` is held high and
both resets inactive, with both clocks at 10 ns from one tester clock. The port budgets below are
the SoC's share at the block's edge, counted from the mean clock arrival at
the block's registers, with a ``BUFx4_ASAP7_75t_R`` driving every input and
4 fF on every output. They are budgets in time, the same as in releases 1.0
to 1.2, so the block, not the SoC, takes the shorter period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (max / min)
   * - ``feat_valid``, ``feat_data``, ``feat_ready``
     - ``clk``
     - 470 ps / 0
   * - ``hyp_in_*``, ``hyp_out_*``, ``irq``
     - ``clk``
     - 425 ps / 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 1.6 ns / 0
   * - every port in ``shift``
     - ``clk`` or ``reg_clk`` at 10 ns
     - 4 ns / 0
   * - ``rst_n``, ``reg_rst_n``
     - none
     - released within one ``clk`` period, 833 ps; no hold check

The block's own link between the spine and each slice has budgets of its own;
the one-page summary below sets each against its flat timing. From release
2.0 on, each slice output promises to change no sooner than 50 ps after the
slice's mean clock arrival, which the slice's functional SDC writes as a
minimum output delay of -50 ps (Bimini-SDE plan, Budgets).

The summary of run ``r23``, as the budget table's script writes it; the full
table, port by port and instance by instance, is in the run's records:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - budget
     - worst spine share
     - worst flat setup slack
     - worst flat hold slack
     - least hold margin
   * - ``rst_n``
     - in
     - 325 / 0
     - +257.5 (u_slice_2, SS)
     - +353.5 (u_slice_2, SS)
     - +125.1 (u_slice_3, FF)
     - +74.0 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +38.7 (u_slice_1, SS)
     - +358.6 (u_slice_2, SS)
     - +61.1 (u_slice_1, FF)
     - +19.3 (u_slice_3, FF)
   * - ``ctl_busy``
     - out
     - 350 / -50
     - +289.2 (u_slice_2, SS)
     - +202.2 (u_slice_2, SS)
     - +121.0 (u_slice_0, FF)
     - +85.3 (u_slice_0, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +261.5 (u_slice_2, SS)
     - +334.7 (u_slice_2, SS)
     - +110.0 (u_slice_1, FF)
     - +63.0 (u_slice_1, FF)
   * - ``feed_credit``
     - out
     - 350 / -50
     - +228.0 (u_slice_3, SS)
     - +262.1 (u_slice_3, SS)
     - +119.5 (u_slice_2, FF)
     - +88.3 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +202.2 (u_slice_1, SS)
     - +388.5 (u_slice_1, SS)
     - +60.0 (u_slice_1, FF)
     - +20.9 (u_slice_1, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +171.8 (u_slice_0, SS)
     - +443.4 (u_slice_2, SS)
     - +61.1 (u_slice_3, FF)
     - +23.6 (u_slice_3, FF)
   * - ``hin_credit``
     - out
     - 350 / -50
     - +227.0 (u_slice_2, SS)
     - +270.8 (u_slice_2, SS)
     - +137.8 (u_slice_1, FF)
     - +107.9 (u_slice_1, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +186.4 (u_slice_2, SS)
     - +429.8 (u_slice_2, SS)
     - +65.3 (u_slice_3, FF)
     - +22.4 (u_slice_3, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +172.9 (u_slice_0, SS)
     - +433.6 (u_slice_1, SS)
     - +71.1 (u_slice_3, FF)
     - +29.9 (u_slice_3, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +177.0 (u_slice_0, SS)
     - +409.1 (u_slice_0, SS)
     - +62.2 (u_slice_1, FF)
     - +23.2 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 350 / -50
     - +313.1 (u_slice_0, SS)
     - +193.7 (u_slice_0, SS)
     - +101.2 (u_slice_3, FF)
     - +75.3 (u_slice_3, FF)
   * - ``hout_valid``
     - out
     - 350 / -50
     - +236.6 (u_slice_3, SS)
     - +253.7 (u_slice_3, SS)
     - +126.0 (u_slice_0, FF)
     - +89.4 (u_slice_0, FF)

No port has a negative slack or margin.

Scan
----

Four chains run from ``scan_in[i]`` to ``scan_out[i]``: first through the
spine's part of chain i, then through chain i of ``u_slice_0`` to
``u_slice_3`` in that order. ``scan_out`` is gated low by ``scan_en`` in
functional mode. Chain 0 carries the spine's 97 ``reg_clk`` flops at the end
of its spine part, between two lockup latches: one where the chain passes from
``clk`` to ``reg_clk``, one where it passes back to ``clk`` on its way into
``u_slice_0``. The other chains hold ``clk`` registers only. The reset synchronizers and the crossing's
synchronizers are not on a chain.

From release 2.1 on, each level orders its chains along its built clock tree
(Bimini-SDE plan, Area recovery): the flops of one leaf of the tree follow one
another, so the order of the flops on a chain is not their order in the RTL
and changes with each layout. The test patterns are written from the
hand-off netlists, which give each chain's order. The parts of the chains
within a level are within one flop of each other in length:

.. list-table::
   :header-rows: 1

   * - chain
     - spine flops
     - flops a slice
     - total
     - release 2.2's total
   * - 0
     - 1,116 (97 of them on ``reg_clk``)
     - 1,956
     - 8,940
     - 8,876
   * - 1
     - 1,116
     - 1,956
     - 8,940
     - 8,876
   * - 2
     - 1,116
     - 1,956
     - 8,940
     - 8,876
   * - 3
     - 1,115
     - 1,955
     - 8,935
     - 8,871

Corners and parasitics
----------------------

Setup is signed off at SS, hold at FF and power at TT. The kit gives one set of
wire rules, so one extraction of each level serves every corner, in sign-off
and in flat timing. The hand-off's SPEFs and timing models come from that
sign-off extraction. The layout flow extracts with a tool of its own, which
reads about 1% slower (648.7 against 641.2 ps at SS on the slice's worst
``hout_data`` path in release 1.0, run ``r08``). The top's sign-off reads the
slice's views from the sign-off extraction, which ship. The SRAMs have only a
typical timing view; sign-off and flat timing derate their cells by 10% early
and late.

What is not signed off
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - status and reason
   * - top ``drc``, rule M4.W.3
     - open, a ``tool:`` row: every marker stands on an SRAM's M4 supply bar inside a slice; the kit's SRAMs have no layout, and the sign-off command takes them as LEF pins only at the slice's level. ``make memory-markers`` checks that none lies off a bar.
   * - timing through the SRAMs
     - an estimate: the kit gives only a typical view, derated by 10%
   * - one extraction for every corner
     - the kit has one set of wire rules
   * - the hand-off's timing models
     - estimates: the hand-off's timing check allows the top timed with the slices' views 10 ps from flat timing on the worst path through a slice pin and 20 ps on the worst paths, where the port budgets' reference parts the two (Clocks and resets), and the README written with the views gives its figures; the views time the clock port as ideal, and the top's view is written with ``scan_en`` free and without the ``reg_clk`` to ``clk`` exceptions
   * - static drop
     - conservative: the SRAM power is the specification's full-activity estimate at 1.2 GHz
   * - top mutants 5, 23, 98, 105 and 108
     - survive sign-off's mutant run on the locked bench; 105 fails the project's throughput check, and the others are release 2.2's (108 delays ``hyp_in_ready`` in a first pass after a core reset at ``HEIGHT`` 1, which the specification does not time)
   * - hold in ``shift`` at FF
     - +0.5 ps, on the crossing from ``u_register_port.served`` into its ``reg_clk`` synchronizer
