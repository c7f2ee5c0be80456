Bimini-SDE integration notes
============================

These notes are for the SoC's integration team. They say how to place, power,
clock, constrain and test the Bimini-SDE block from its hand-off views. Port
and register behaviour stays in the Bimini-SDE interface (the single place
for it); the reasons behind the numbers are in the Bimini-SDE plan. Every
figure below comes from the sign-off and hand-off runs of release 1.1
(run ``r10``), unless a row names another run.

Release 1.1 is release 1.0 with ECO 1, which adds the ``IRQ_ENABLE``
register and lets ``STATUS.ERROR`` raise ``irq`` (Bimini-SDE interface,
Register port). The ECO changed only logic in the spine, on the routed 1.0
database: the slices, the outline, the ports and pins, the supply grid and
the place of every cell that it kept are those of release 1.0. With
``IRQ_ENABLE`` at its reset value, the block behaves at every port cycle for
cycle as release 1.0; only a read of 0x018 differs.

The main line of the repository holds release 1.1's function in its sources
and builds a new top from them (run ``r13``); that top is not a release, and
these notes describe the release 1.1 hand-off.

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
     - 20,686 in the spine and 31,324 in each slice (145,982 in all)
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
lists each check's result).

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
them. The SDCs source the sign-off command's ``sdc.tcl`` for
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
     - VDD
     - VSS
   * - top (bumps to the slices' straps and the spine's rails)
     - 2.5%
     - 1.62%
     - 1.66%
   * - slice (its M6 straps to its cells)
     - 0.5%
     - 0.180%
     - 0.175%

The SRAM power in both analyses is the specification's full-activity estimate,
added to what the SRAM Liberty gives, so the figures are conservative.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - serves
   * - ``clk``
     - 943 ps (1.06 GHz)
     - main clock
     - the spine and the four slices
   * - ``reg_clk``
     - 4 ns
     - asynchronous to ``clk``
     - the register front end at the spine's south end
   * - both, in scan shift
     - 10 ns
     - ``scan_en`` high
     - every scan flop

The block's ``clk`` tree starts at the ``clk`` port and is balanced against
the slices' registers on average: the mean arrival at the spine's registers
and at each slice's registers is given below. The register crossing between
``reg_clk`` and ``clk`` is a four-phase handshake with two-stage
synchronizers; its paths are bounded by one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - mean clock arrival (ps)
     - spine
     - ``u_slice_0``
     - ``u_slice_1``
     - ``u_slice_2``
     - ``u_slice_3``
   * - SS
     - 460.0
     - 461.6
     - 456.5
     - 462.6
     - 460.1
   * - FF
     - 267.1
     - 262.0
     - 262.7
     - 262.5
     - 263.3

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``reg_rst_n``
for ``reg_clk``, asserted asynchronously and released through a synchronizer.
The SoC asserts both at power-up with both clocks running, and releases
``reg_rst_n`` first or together with ``rst_n``. After ``rst_n`` rises, the
slices leave reset two ``clk`` cycles later and the spine's link stages one
cycle after that; a register access may start in the first ``reg_clk`` cycle
after the front end leaves reset. The Bimini-SDE interface (Resets) gives what
each reset alone does at every port.

Constraints and port budgets
----------------------------

Use the block's SDC of each mode as it stands. In ``func``, ``scan_en`` is held
low; in ``shift``, it is held high and both resets inactive, with both clocks
at 10 ns. The port budgets below are the SoC's share at the block's edge,
counted from the mean clock arrival at the block's registers, with a
``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output.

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
     - released within one ``clk`` period; no hold check

The block's own link between the spine and each slice has budgets of its own;
the one-page summary below sets each against its flat timing.

Slice port budgets against flat timing of run ``r10`` (written by ``flow/budget_table.py``; the full table is ``runs/r10_budget_table.rst``):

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
     - +229.8 (u_slice_0, SS)
     - +511.5 (u_slice_0, SS)
     - +122.4 (u_slice_3, FF)
     - +76.2 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +37.5 (u_slice_0, SS)
     - +450.7 (u_slice_1, SS)
     - +75.9 (u_slice_1, FF)
     - +39.3 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 350 / 0
     - +287.2 (u_slice_0, SS)
     - +455.3 (u_slice_0, SS)
     - +108.5 (u_slice_3, FF)
     - +81.6 (u_slice_3, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +207.2 (u_slice_0, SS)
     - +496.5 (u_slice_0, SS)
     - +131.9 (u_slice_3, FF)
     - +71.8 (u_slice_3, FF)
   * - ``feed_credit``
     - out
     - 350 / 0
     - +265.9 (u_slice_1, SS)
     - +453.9 (u_slice_1, SS)
     - +99.5 (u_slice_2, FF)
     - +64.9 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +189.9 (u_slice_1, SS)
     - +525.5 (u_slice_0, SS)
     - +69.5 (u_slice_0, FF)
     - +28.4 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +173.1 (u_slice_1, SS)
     - +543.0 (u_slice_1, SS)
     - +68.2 (u_slice_2, FF)
     - +29.1 (u_slice_2, FF)
   * - ``hin_credit``
     - out
     - 350 / 0
     - +302.3 (u_slice_3, SS)
     - +461.6 (u_slice_3, SS)
     - +89.8 (u_slice_0, FF)
     - +70.4 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +170.2 (u_slice_3, SS)
     - +540.9 (u_slice_1, SS)
     - +72.1 (u_slice_2, FF)
     - +29.1 (u_slice_2, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +162.9 (u_slice_1, SS)
     - +568.7 (u_slice_3, SS)
     - +70.8 (u_slice_0, FF)
     - +32.4 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +170.5 (u_slice_2, SS)
     - +547.7 (u_slice_2, SS)
     - +77.2 (u_slice_1, FF)
     - +35.1 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 350 / 0
     - +319.6 (u_slice_1, SS)
     - +266.0 (u_slice_1, SS)
     - +80.2 (u_slice_2, FF)
     - +62.0 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 350 / 0
     - +260.6 (u_slice_1, SS)
     - +483.2 (u_slice_1, SS)
     - +95.8 (u_slice_0, FF)
     - +67.4 (u_slice_0, FF)

No port has a negative slack or margin.

Scan
----

Four chains run from ``scan_in[i]`` to ``scan_out[i]``: first through the
spine's part of chain i, then through chain i of ``u_slice_0`` to
``u_slice_3`` in that order. ``scan_out`` is gated low by ``scan_en`` in
functional mode. Chain 0 changes clock domain once in the spine, from
``reg_clk`` to ``clk``, through two lockup latches; the other chains hold
``clk`` registers only. The reset synchronizers and the crossing's
synchronizers are not on a chain. ECO 1's three flops (the two enable bits
and the ``irq`` flop) sit in chain 2's spine part, between
``height_setting[4]`` and ``height_setting[3]``.

.. list-table::
   :header-rows: 1

   * - chain
     - spine flops
     - flops a slice
     - total
   * - 0
     - 1,123
     - 1,954
     - 8,939
   * - 1
     - 1,026
     - 1,954
     - 8,842
   * - 2
     - 1,029
     - 1,954
     - 8,845
   * - 3
     - 1,029
     - 1,961
     - 8,873

Corners and parasitics
----------------------

Setup is signed off at SS, hold at FF and power at TT. The kit gives one set of
wire rules, so one extraction of each level serves every corner, in sign-off
and in flat timing. The hand-off's SPEFs and timing models come from that
sign-off extraction. The layout flow extracts with a tool of its own, which
reads about 1% slower (648.7 against 641.2 ps at SS on the slice's worst
``hout_data`` path). The 1.0 top and the ECO's repair read the slice's views
from the flow's extraction; the 1.1 top's sign-off reads the views from the
sign-off extraction, which ship. The SRAMs have only a typical timing
view; sign-off and flat timing derate their cells by 10% early and late.

What is not signed off
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - status and reason
   * - top ``drc``, rule M4.W.3
     - open, a ``tool:`` row: 8,912 markers, every one on an SRAM's M4 supply bar inside a slice; the kit's SRAMs have no layout, and the sign-off command takes them as LEF pins only at the slice's level. ``make memory-markers`` checks that none lies off a bar.
   * - timing through the SRAMs
     - an estimate: the kit gives only a typical view, derated by 10%
   * - one extraction for every corner
     - the kit has one set of wire rules
   * - the hand-off's timing models
     - estimates: on the worst path through a slice pin, the top timed with the slices' views is within 1.6 ps of flat timing at SS and 0.6 ps at FF (the hand-off check allows 10 ps); the views time the clock port as ideal, and the top's view is written with ``scan_en`` free and without the ``reg_clk`` to ``clk`` exceptions
   * - static drop
     - conservative: the SRAM power is the specification's full-activity estimate
   * - ECO 1's bench runs in release 1.1
     - ``irq_enable``, ``irq_meet`` and ``irq_resets`` passed and counted for coverage and mutants as an extra bench, since release 1.0's bench already had the twelve runs that a bench may have; gate-level simulation ran the twelve. On the main line ECO 1's cases are among the bench's twelve runs.
   * - ``reg_ack`` in a register port reset
     - in releases 1.0 and 1.1 (design review, row F1), an acknowledged ``reg_ack`` stays high after the reset's first ``reg_clk`` edge, and by the RTL the reset lowers it at the third, where the interface has it low during the reset; with them the SoC should not read ``reg_ack`` until three ``reg_clk`` edges into a port reset. The main line's RTL lowers it with ``reg_rst_n``
   * - top mutant 108
     - survives: it delays ``hyp_in_ready`` in a first pass after a core reset at ``HEIGHT`` 1, which the specification does not time
