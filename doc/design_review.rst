Bimini-SDE design review
========================

The plan was reviewed against the requirements before design work, by reading
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the plan or the interface document, and the testbench run
(``+test=NAME``) or flow run that covers it. Rows R1 to R14 come from the first
review of the plan, rows C1 to C6 from a second one, and rows E1 to E3 from the
review of ECO 1, which adds ``IRQ_ENABLE`` in release 1.1. Row F1 is a fault
of the design found after release 1.1, by a check of the bench tightened to
the interface, and fixed in release 1.2. Rows S1 to S4 come from the review
of the speed grade of release 2.0 (Bimini-SDE plan, Speed grade). Rows P1 and
P2 come from the review of the power recovery of release 2.2 (Bimini-SDE plan,
Power recovery). Rows F2 to F4 are faults of the design found after release
2.2 and fixed in release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 90 tile rows give bands of 23, 23, 22 and 22 rows; at row step 22 the merge waits for slice 2 forever
     - serious
     - every slice runs ceil(rows / 4) row steps, with an active-slice mask for the feed, the hypothesis split and the merge
     - ``tall`` (90 and 75 rows)
   * - R2
     - with ``hyp_out_ready`` low for 100 cycles a winner has no slot; after a gap in ``feat_valid`` a refill is short; an initialization tile of one candidate needs 16 cycles of feed
     - serious
     - a tile starts only with its refill, its hypothesis entries and an output credit, and never stalls; initialization tiles take max(4 + 16n/``LANES``, 16) cycles
     - ``stalls``, ``init``
   * - R3
     - a neighbor's plane used without moving it to the current tile's center is evaluated about the wrong center, and the error adds up along the row
     - serious
     - candidates are re-centered (offsets of plus or minus 4a and 4b) and clamped to [0, ``dmax``]
     - every run, model against RTL on sloped planes
   * - R4
     - columns left of 0 or right of W - 1 at the image borders
     - serious
     - the warp clamps the column to [0, W - 1], with f = 0 at the last column and the second operand equal to the first when f = 0
     - ``borders_clamps``
   * - R5
     - a configuration write in mid-pass moves the row end and the ring offset
     - serious
     - shadow registers loaded at start; a write takes effect at the next start
     - ``config_writes``
   * - R6
     - an SoC that updates the hypothesis map in place feeds band b updated lower neighbors
     - moderate
     - the interface document states that the input stream carries last-pass values from a buffer that the pass does not write
     - interface document, Hypothesis streams
   * - R7
     - after a one-cycle ``rst_n`` pulse, credits and a winner from the aborted pass arrive after the spine's counters were cleared
     - serious
     - the spine's link stages stay in reset until every slice is out of reset, credit counters start at zero, and slices grant credits only after their own reset
     - ``core_reset`` (one-cycle pulse, beat in the first cycle after)
   * - R8
     - a core reset clears the register crossing, so an executed write is repeated
     - serious
     - the crossing's core-side state is reset by ``reg_rst_n`` synchronized into ``clk``; outcomes stated in the interface document
     - ``core_reset``, ``reg_reset``
   * - R9
     - at W = 256 and ``dmax`` = 255 a ring indexed by column overwrites a column still needed
     - serious
     - ring positions count columns since the band's start, modulo 480
     - ``shapes`` (64 x 8 at ``dmax`` 255)
   * - R10
     - the throughput goal of 24 cycles holds only at 4 lanes
     - moderate
     - the goal is 4 + 80/``LANES``; the size is tracked against the estimate in the run records
     - ``workload`` (``FIGURE tile_cycles``)
   * - R11
     - the top's IR share fails at realistic power with point feeds
     - serious
     - split of 0.5% in the slice and 2.5% at the top, bumps feeding the straps under their pads, wide straps
     - sign-off IR of the routed top, run ``r05``: 1.61% (VDD) and 1.65% (VSS) after the grid was made denser, from 2.25% and 2.70%
   * - R12
     - the area estimate left out hold buffers
     - moderate
     - first outline about 126 x 190 um, fixed from the measured area at RTL freeze
     - slice placement run record
   * - R13
     - M5 can't cross the bank column, so east-west wires over it have only M6
     - moderate
     - differences and left-tile data stay east of the bank column; only operands, the write bus and control cross
     - slice floorplan and global route (global route not run yet)
   * - R14
     - slice pins on a vertical edge put the north row's origin off the M4 and M6 tracks
     - moderate
     - origins and mirrored edges on the common grid of the pitches, held by the floorplan check
     - floorplan check script
   * - C1
     - with 5 tile rows, beats of the next pass queued behind this pass's are accepted under the old mask and split wrongly
     - serious
     - the feature feed counts the pass's beats, closes ``feat_ready`` after the last one and opens it again only after the next start
     - ``odd_packing`` (next pass queued behind)
   * - C2
     - the reset synchronizer's output changes at a ``clk`` edge and is sampled as data by logic that this reset does not clear
     - serious
     - two plain flip-flops of the destination clock follow each synchronizer, and all synchronous resets and the execution gate come from the last one
     - structure, by the crossing check of the sign-off command (no simulation can show it)
   * - C3
     - ``irq`` raised when the slices finish, while the last hypotheses still wait in the spine
     - serious
     - a pass ends when its last output beat is accepted; ``BUSY``, ``DONE``, ``irq`` and a new start follow from that
     - ``stalls`` (``hyp_out_ready`` held low at the end)
   * - C4
     - the streams run ahead of the tile walk, so one mask for a row step deals features and hypothesis rows to the wrong slices
     - serious
     - each splitter and the merge has its own counter and mask; the hypothesis input is organized in row slots
     - ``odd_packing``, ``tall``
   * - C5
     - an odd number of hypotheses in a row step leaves a half beat with no rule
     - moderate
     - packing in tile order, then slice order over active slices; an odd last one alone in the low half, high half zero, on both streams
     - ``odd_packing`` (119 tiles, 5 rows)
   * - C6
     - in an image one tile wide the upper candidate is read before the winner of the tile just finished is written
     - serious
     - candidate order own, right, lower, upper, left, which starts the upper warp 15 cycles after the last read
     - ``shapes`` (1 x 14, one tile wide)
   * - E1
     - with ``IRQ_ENABLE`` at its reset value, an ``irq`` that differs from release 1.0 in any cycle, for example one raised by a refused start, breaks SoC software written for release 1.0
     - serious
     - the reset value 0x1 enables ``DONE`` alone, and the ``irq`` flop then equals ``DONE`` at every edge; a read of 0x018 is the one access that differs
     - every run with ``IRQ_ENABLE`` at its reset value; fault ``irq_refuse_unmasked``; in release 1.1, equivalence of the ECO netlist with the patched RTL
   * - E2
     - an ``irq`` flop loaded from the present values of the status bits rises one cycle after ``DONE`` and stays high one cycle after a ``STATUS`` clear, so a handler that clears ``DONE`` and returns at once sees ``irq`` still high
     - serious
     - the ``irq`` flop is loaded from the next values of ``DONE`` and ``ERROR``, so a pass end, a refused start or a ``STATUS`` clear reaches ``irq`` at the same edge as ``STATUS``; an ``IRQ_ENABLE`` write acts one edge later, as the interface document states
     - ``meet`` and ``registers`` at every period of the sweep; fault ``irq_present_status``
   * - E3
     - an ``IRQ_ENABLE`` reset by ``reg_rst_n``, as the crossing's core-side state is, loses the SoC's enables at a register port reset while a pass runs; one that a core reset leaves as it is can keep ``ERROR_ENABLE`` set after the reset, where software written for release 1.0 expects every register at its reset value
     - serious
     - ``IRQ_ENABLE`` is a core-side register: the core reset returns it to 0x1, and the register port reset leaves it as it is
     - ``core_reset``, ``reg_reset``; fault ``irq_enable_port_reset``
   * - F1
     - an SoC that drives ``reg_rst_n`` low while ``reg_ack`` is high for an executed access sees ``reg_ack`` still high after the first ``reg_clk`` edge of the reset, where the interface (Resets) has it low during the reset; the front end's reset reaches the ``reg_ack`` flop through the synchronizer and two plain stages, so by the RTL the reset itself lowers it only at the third edge (releases 1.0 and 1.1)
     - moderate
     - fixed in release 1.2: the ``reg_ack`` flop's output passes an AND gate with the port reset synchronizer's last stage, which ``reg_rst_n`` clears without a clock edge (Bimini-SDE plan, Clocks, resets and modes); the handshake still reads the flop
     - every run of the bench judges ``reg_ack`` low from the first ``reg_clk`` edge of a port reset, mid-cycle, at every period of the sweep; ``reg_reset`` resets the port in each phase of the handshake; fault ``reg_ack_third_edge`` (releases 1.0 and 1.1's ``reg_ack``), which fails it: ``reg_ack high after reg_clk edge 1 of a register port reset``; release run ``r15``
   * - F2
     - with the streams at full rate, slices 1 to 3 start a tile late in every middle row step and the pass runs at 24.5 cycles a tile there (24.457 over a 120 x 90 pass); a narrow image loses 10 to 33 cycles at its first row change: slice 0's entries of an input slot arrive a row step before slice 0 frees their buffer, and the split's shared two-beat queue held the other slices' entries behind them (releases 1.0 to 2.2)
     - serious
     - fixed in release 2.3: a queue of three entries for each slice in the split, drained against that slice's credit alone (Bimini-SDE plan, Spine)
     - ``workload`` at the middle row step of a 120 x 12 pass (``tile_cycles`` 24.000); ``make throughput``, every tile step of widths 1, 2, 3, 8 and 120 at 4 + 80/``LANES`` cycles at both ``LANES`` values
   * - F3
     - ``feat_ready``, ``hyp_in_ready`` and ``hyp_out_valid`` stay high up to the third ``clk`` edge after ``rst_n`` falls, so beats transfer while the logic behind the ports is in reset (releases 1.0 to 2.2)
     - moderate
     - fixed in release 2.3: the three outputs and the handshakes behind them are gated by the core synchronizer's second stage, which ``rst_n`` clears without a clock edge (Bimini-SDE plan, Clocks, resets and modes)
     - ``make reset-x``: three cases, each with one stream waiting, no transfer at any ``clk`` edge from the fall of ``rst_n`` to the next start
   * - F4
     - chain 0 passes between ``clk`` and ``reg_clk`` flops through lockup latches, but ``shift`` kept the two clocks asynchronous with ``set_false_path -hold``, so neither hop nor any register crossing was timed for hold in shift (releases 1.0 to 2.2)
     - moderate
     - fixed in release 2.3: ``shift`` times both as one tester clock; ``reg_clk``'s tree starts with buffers that clock its registers with the ``clk`` registers that they exchange data with, at FF
     - the top's sign-off and flat timing in ``shift`` at SS and FF
   * - S1
     - at 833 ps the 20 worst slice endpoints lie within 10 ps of each other (run ``r12``), so a pipeline stage between the channel differences and the group sum gains 0.7 ps, a second one in the aligner about 9 ps and takes the winner loop to 12 cycles, its limit, and a third breaks it
     - serious
     - no stage is added and the RTL stays as it is: the slice's setup repair reaches over the whole group (a margin of 60 ps, by Vt and sizing within the 25% SLVT bound); any later stage is checked against both slots that take the winner back
     - release run ``r17``: slack by class at each stage, SLVT share per level, and the latency check (feature latency 4 cycles in every slice, winner loop 10)
   * - S2
     - the plan's first order of candidates (own, upper, right, lower, left) starts the upper warp of an image one tile wide 7 cycles after the tile's last read, under the 10-cycle winner loop; the order is also the tie-break, since the selector replaces only on a strictly smaller cost
     - serious (plan only)
     - the specification's order own, right, lower, upper, left, which starts the upper warp 15 cycles after the last read; the RTL and the model step through it alike
     - ``shapes`` (1 x 14, one tile wide) at every period of the sweep; fault ``candidate_order_swapped`` swaps right and lower, which leaves the schedule as it is and moves only their tie-break, and fails 9 of the 12 runs, ``workload`` first at pass 0 output beat 14; by the model, every propagation run but ``registers`` and ``meet`` has tiles where right and lower tie at the least cost below own (201 in all), and the output's source field shows such a tie even where the two planes are equal
   * - S3
     - the slice output budget of 350 ps counted about 150 ps of the spine's hold padding at SS, where run ``r12`` measured 281 ps on ``hout_data``, a share of about 400 ps; the 4.9 ps margin of that run held by chance (the same commit at 943 ps missed by 11.4 ps), and the formula had no term that would change at 833 ps
     - serious
     - the padding is a measured term of the output budget (30 + 25 + 65 + P), and the slice promises a minimum clock-to-output time of 50 ps (row S4), so that the spine pads 50 ps less at FF and about 100 ps less at SS; the budget stays 350 ps
     - the budget table of run ``r17``, every port and instance, with the measured padding in the plan (Budgets)
   * - S4
     - a "positive minimum" written ``set_output_delay -min +X`` lets the slice change its output X ps before the clock, so the spine pads more: at X = 20 ps the ``hout_data`` margin of run ``r12`` falls from +4.9 to about -33 ps
     - moderate
     - the promise is written ``set_output_delay -min -50``, checked at FF and SS by the slice's own hold check; the slice's sign-off configuration bounds the minimum at -50 ps at most, and the budget table counts it into the output's hold margin
     - the slice's sign-off (``output_hold``, ``sdc``) in run ``r17``; ``make budget-table-bad-input``, which makes the minimum +50 in a copy and must fail the budget table on the hold margins
   * - P1
     - a fixed ``ICGx1`` at each SRAM's clock pin gives about 330 ps of transition at SS into the 25 fF pin, against the macro's 227 ps limit, and lands the macro clock about 44 ps later at FF, where SRAM write data is already the flat hold's worst path; hold buffers on the 1,075 macro inputs would use up release 2.1's 0.2 points of utilization margin; the clock tree script disconnects the macro pins from their drivers and could bypass the gate unseen after CI's last equivalence check
     - serious
     - each macro's gate stays in its clock path and becomes ``ICGx8DC`` at the macro's pin, in place of release 2.1's ``BUFx8``, fed by a ``BUFx8`` of its own beside a tap three levels above the nearest leaf, so that the macros stay ahead of the registers that write them and the wire to the pin loads no net of the tree; hold buffers count in the 56%
     - sign-off's slew, gating and equivalence checks of the routed slice, flat hold at FF and the floorplan check's utilization in release run ``r21``; ``make memory-gates`` on the routed netlist, which two hand-made netlists fail (a macro on the tree beside its gate, a gate on another enable)
   * - P2
     - register clock gating splits clock branches that the 5 ps inside hold margin was never measured on, such as the chain from the selector's best register through ``hout_data``, the warp's source plane and the formed candidate, for at most about 1.8 mW a slice
     - serious
     - a group is gated only if it pays on the layout, counting its gate, its hold buffers and its area; port registers, the registers that feed SRAMs and registers with a reset or pass-start term stay ungated; the router-to-sign-off hold difference is measured again on paths between registers behind different gates; the step stops at 56% utilization or below release 2.1's flat hold
     - the release record's per-group table and the hold difference by class in run ``r21``; flat hold at FF

In release 1.1 the checks of rows E1 to E3 ran on the patched RTL (runs
``r09`` and ``r10``), ECO 1's own runs as an extra bench. On the main line,
whose sources hold ECO 1, they are part of the bench's twelve runs, and each
fault named above, planted in a copy, fails the bench (runs ``r13`` and
``r15``).
