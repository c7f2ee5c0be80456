Bimini-SDE plan
===============

Bimini-SDE is the stereo tile-hypothesis engine of an automotive ADAS SoC. It
refines a slanted-plane hypothesis for every 4x4-pixel tile of a rectified
stereo pair over 64-bit feature maps up to 480 features wide. Four identical
slices each own a horizontal band of tile rows and walk it in raster order. A
spine between them feeds the slices, collects their winners, sequences the
bands and holds the register port. The slice ``bimini_slice`` is a hardened
partition placed four times (``u_slice_0`` to ``u_slice_3``); the top
``bimini_top`` holds the spine and the four instances. The kit is ASAP7, and
the core clock ``clk`` runs at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C, with
hold at FF. Releases 1.0 to 1.2 ran it at 943 ps (1.06 GHz), as Speed grade
describes.

What is seen at the ports and registers is in the Bimini-SDE interface
document. This plan gives the operation and the implementation.

Operation
---------

For each tile a slice scores candidate planes and keeps the one of least
cost. A propagation pass scores five candidates a tile, in this order:

.. list-table::
   :header-rows: 1

   * - order
     - candidate
     - taken from
   * - 0
     - own
     - the tile's last-pass hypothesis
   * - 1
     - right
     - tile (tx+1, ty), last pass
   * - 2
     - lower
     - tile (tx, ty+1), last pass
   * - 3
     - upper
     - tile (tx, ty-1), this pass; at the first row of a band, last pass
   * - 4
     - left
     - tile (tx-1, ty), this pass

The left and upper candidates are the winners already computed in this pass,
except at the first row of a band. There the row above belongs to another
slice, which updates it at the same time, so the upper candidate is the
last-pass value streamed in with the band. A neighbor outside the image is
replaced by the tile's own candidate, unmoved, so the schedule never changes
length. Such a candidate scores exactly as the own one and never wins, because
a tie keeps the earlier candidate.

The upper candidate comes fourth, not second, because in an image one tile
wide it is the winner of the tile just finished. In fourth place its warp
starts 15 cycles after the last bank read of that tile, which leaves time to
write the winner back and read it again (the winner loop takes at most 12
cycles). The left candidate comes last for the same reason.

An initialization pass scores fronto-parallel candidates (``a`` = ``b`` = 0) at
the disparities ``dmin``, ``dmin`` + ``dstep``, and so on up to ``dmax``,
which is n = floor((``dmax`` - ``dmin``) / ``dstep``) + 1 candidates, and reads
no hypotheses.

Arithmetic
----------

The model and the RTL compute exactly the following, in integers. ``d0`` has 4
fraction bits and the slopes 9.

Candidate forming. The source hypothesis (d0s, as, bs) gets its slopes clamped,
a = clamp(as, -512, 511) and b = clamp(bs, -512, 511), and its plane moved to
the current tile's center. The offset is floor(a/8) for the left neighbor,
floor(-a/8) for the right, floor(b/8) for the upper, floor(-b/8) for the lower
and 0 for the own candidate. The candidate's disparity is d0 = clamp(d0s +
offset, 0, 16 ``dmax``). For example, a left neighbor with ``d0`` = 40.0 and
``a`` = 0.5 (d0s = 640, as = 256) gives d0 = 640 + 32 = 672, or 42.0.

Warp. For the pixel in tile column i and tile line j (0 to 3), the disparity at
10 fraction bits is D = 64 d0 + a (2i - 3) + b (2j - 3), clamped to [0, 1024
``dmax``], and cut to 4 fraction bits as Dq = floor(D / 64). With x = 4tx + i
and W = 4 ``WIDTH``, the right-image column is X = clamp(16x - Dq, 0, 16(W -
1)), with integer part c = floor(X / 16) and fraction f = X mod 16. The two
right-image operands are column c and column c + 1, or column c again when f
= 0. The clamp sets f = 0 at the last column, so no read falls outside the
image.

Cost. For each channel, the interpolated right value is I = floor((A (16 - f) +
B f + 8) / 16), with A and B the operands' channels, and the difference is
abs(L - I) with L the left feature's channel. A pixel's cost is the sum over its eight
channels, and a candidate's cost is the sum over the tile's 16 pixels, at most
16 x 8 x 255 = 32,640, so 15 bits.

Selection. The first candidate of least cost wins: a later one replaces it only
with a strictly smaller cost. The winner is written with the candidate's d0 and
clamped slopes, its cost, its source and the tile row.

Tile schedule
-------------

With ``LANES`` = L pixel lanes (4 planned, 2 to 4 accepted, set in
``bimini_pkg``), a candidate takes 16/L cycles: one tile line a cycle at 4
lanes, L pixels side by side. A propagation tile takes 4 + 80/L cycles, 24 at
4 lanes: a 4-cycle refill slot, then the five candidates. The cycles below are
counted from the start of the tile, at 4 lanes.

.. list-table::
   :header-rows: 1

   * - cycles
     - banks and left-tile memory
     - candidate in warp
   * - 0 to 3
     - written: refill of this tile
     -
   * - 4 to 7
     - read: own
     - right (from cycle 6)
   * - 8 to 11
     - read: right
     - lower
   * - 12 to 15
     - read: lower
     - upper
   * - 16 to 19
     - read: upper
     - left
   * - 20 to 23
     - read: left
     - own of the next tile (from cycle 26)

The warp of a candidate runs two cycles ahead of its bank read. The refill slot
is the only time the banks and the left-tile memory are written, since every
candidate cycle reads all eight banks and the left-tile memory. An
initialization tile takes max(4 + 16n/L, 16) cycles, max(4 + 4n, 16) at 4
lanes, since its 32 features take 16 cycles at two a cycle.

A tile starts only when the loader holds its whole refill (16 right and 16 left
features), the hypothesis entries that it reads have arrived, and an output
credit is reserved for its winner. Once started, a tile never stalls.

Winner loop. The last bank read of a tile is its cycle 23. The winner must reach
the warp input of the next tile's left candidate at most 12 cycles later, and
that warp starts at the next tile's cycle 18, 19 cycles after the read. The
stages below give 10 cycles.

Units and stages
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - stages
   * - warp
     - ``bimini_warp``
     - candidate forming, per-lane disparity, column and fraction, bank addresses
     - 2
   * - read aligner
     - ``bimini_read_aligner``
     - bank read, then rotation of the 8 x 64 read bits onto each lane's two right operands, with the channel differences A - B and A - L formed in the same stage
     - SRAM read, then 2 (output register, rotation)
   * - cost array
     - ``bimini_cost_array``
     - interpolation, absolute difference and channel sum per lane, lane sum, tile sum
     - 3, then the 4-cycle sum
   * - least-cost selector
     - ``bimini_selector``
     - one-cycle compare loop over the candidates of a tile; winner to the warp, the rows and the output link
     - 1
   * - bank loader
     - ``bimini_bank_loader``
     - feed buffer of two tiles (32 beats), bank and left-tile writes in the refill slot, feed credits
     - buffer
   * - hypothesis rows
     - ``bimini_hypothesis_rows``
     - three row buffers, input link, entry credits, output link
     - 1
   * - tile controller
     - ``bimini_tile_control``
     - tile start conditions, cycle count, candidate and row counters
     - 
   * - port registers
     - ``bimini_slice``
     - every slice input registered at the pin, every output from a register
     - 1 each way

From the last bank read, the winner loop counts one cycle for the SRAM read,
two for the aligner, three for the cost array, one for the last tile-sum cycle,
one for the selector and two for the winner's path to the warp input, 10 in
all. A stage added for timing comes out of the 2 cycles of margin, and this
table is updated with it.

Memories
--------

Each slice has twelve SRAMs, each behind its own wrapper module.

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - wrapper
     - count
     - organization
   * - right-image band
     - ``fakeram_256x64``
     - ``bimini_bank_ram``
     - 8
     - ring of 480 positions for each of four lines
   * - left-image tiles
     - ``fakeram7_64x256``
     - ``bimini_left_ram``
     - 1
     - ring of 16 tiles, 4 words of four features each
   * - hypothesis rows
     - ``fakeram7_128x64``
     - ``bimini_hypothesis_ram``
     - 3
     - one tile row each, entry x at word x

Right-image band. The position of a column is its running count since the start
of the band, modulo 480: column x of the band's k-th row has position p = (k W
+ x) mod 480. The feature at position p of tile line j (0 to 3) is in bank p
mod 8 at word 60 j + floor(p / 8), so 240 of 256 words are used. A tile's
refill writes its own four columns, line j in cycle j of the slot, to four
banks. A tile reads columns down to 4tx - ``dmax`` - 1 of its own row, all
written by earlier tiles of the row, and never more than 4 + ``dmax`` + 1 < 480
positions back, so the ring works at every width. In one cycle the four lanes
read at most eight consecutive columns of one line (a slope in [-1, 1) moves the
column by at most 2 a lane), and 480 is a multiple of 8, so the eight banks
never conflict, also across the wrap of the ring. Each bank is addressed with
the one column of the window that falls on it.

Left-image tiles. Tile t of the band's stream (counted since the start of the
band) is at slot t mod 16, line j at word 4 (t mod 16) + j, with the feature of
column i in bits [64i+63:64i].

Hypothesis rows. The three buffers hold the upper row (updated this pass), the
current row (last pass, overwritten in place by each winner) and the lower row
(last pass). At each new tile row the roles rotate: the current row becomes the
upper one, the lower row becomes the current one, and the old upper buffer
takes the next row of the input. The input of a slice is the sequence of rows
lo_s to hi_s (see the interface document), and its i-th row goes to buffer i
mod 3. Entry x of a buffer is free, and its credit returned, once its last
reader is done: for the upper row, when tile x has read its upper candidate.
At a start the slice grants one credit for each entry of its three buffers, 3
``WIDTH``, one a cycle. The spine clears its credit counters at a start.

A buffer entry holds only ``d0``, ``a`` and ``b`` (bits [35:0]), since the
cost and the descriptor are formed again for every winner.

A slice whose band begins at image row 0 has no upper row, so its first input
row is its current row. The tile controller counts the input rows against the
tile rows to tell which buffer holds which role, and uses the own hypothesis in
place of a missing neighbor.

The kit's ``fakeram_256x64`` has a behavioral model. The kit ships none for
``fakeram7_64x256`` and ``fakeram7_128x64``, so the project's models in
``rtl/models`` stand in, with the same read timing: the read data of a cycle
with ``ce_in`` high appears after the next clock edge, a write returns the old
word, and the output is unknown after a cycle with ``ce_in`` low. Since
release 2.2 each wrapper clocks its macro through a clock gate whose enable is
``ce_in`` (Power recovery), so a macro sees a clock edge only in a cycle that
accesses it and otherwise holds its last output, which nothing reads. Every SRAM
has only a typical timing view, so the figures that rest on it are estimates,
and sign-off derates it by 10%.

Spine
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - feature feed
     - ``bimini_feature_feed``
     - 512-bit input register, split into four 128-bit slice feeds, 4 cycles to every slice, feed credits, beat count of the pass and row-step mask
   * - hypothesis input
     - ``bimini_hypothesis_split``
     - splits the 128-bit stream into the four 64-bit links by row slot, with its own slot counter and mask; a queue of three entries a slice, drained against that slice's credit alone
   * - hypothesis output
     - ``bimini_hypothesis_merge``
     - merges the four 64-bit links into the 128-bit stream by row step, with its own counter and mask; counts the last beat
   * - band sequencer
     - ``bimini_band_sequencer``
     - shadow registers, band sizes and per-slice configuration, start, end of pass, ``irq``
   * - register port
     - ``bimini_register_port``
     - ``reg_clk`` front end, the four-phase crossing into ``clk``
   * - registers
     - ``bimini_registers``
     - configuration and status registers on ``clk``
   * - reset synchronizers
     - ``bimini_reset_sync``
     - three: ``rst_n`` into ``clk``, ``reg_rst_n`` into ``reg_clk`` and ``reg_rst_n`` into ``clk`` for the crossing, each with two plain stages after it

Each splitter and the merge keeps its own count of the row step or slot that it
is at and applies that step's mask, because the streams run ahead of the tile
walk: the feed is up to two tiles ahead, and the hypothesis input a row ahead.
The merge counts the pass's output beats, and the sequencer ends the pass when
the last one is accepted.

The slice configuration comes from the shadow registers and is static during a
pass. It differs between instances, while the netlist is one.

.. list-table::
   :header-rows: 1

   * - slice input
     - bits
     - meaning
   * - ``cfg_width``
     - 7
     - tile columns
   * - ``cfg_first_row``
     - 8
     - f_s, the band's first tile row
   * - ``cfg_rows``
     - 8
     - n_s, the band's rows (may be 0)
   * - ``cfg_top_edge``, ``cfg_bottom_edge``
     - 1, 1
     - the band starts at the image's first row, ends at its last row
   * - ``cfg_dmin``, ``cfg_dmax``, ``cfg_dstep``
     - 8, 8, 8
     - disparity range and step
   * - ``cfg_init``
     - 1
     - initialization pass

Slice ports and links
---------------------

Every slice input is registered at the pin inside the slice, and every slice
output comes straight from a register, so no combinational path crosses the
slice edge. ``scan_en`` alone goes unregistered to its buffer tree. The pins sit
on the slice's east edge (the spine-facing edge of the unmirrored master).

.. list-table::
   :header-rows: 1

   * - slice port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; reset, synchronous and low active, pipelined from the spine
   * - ``feed_valid``, ``feed_data``, ``feed_credit``
     - in, in, out
     - 1, 128, 1
     - feature link: one beat a cycle at most, one credit a freed beat slot
   * - ``hin_valid``, ``hin_data``, ``hin_credit``
     - in, in, out
     - 1, 64, 1
     - hypothesis input link: one entry a cycle at most, one credit an entry slot
   * - ``hout_valid``, ``hout_data``, ``hout_credit``
     - out, out, in
     - 1, 64, 1
     - winner link: one winner a cycle at most, one credit a merge buffer slot
   * - ``cfg_*``
     - in
     - 50
     - slice configuration, see Spine
   * - ``ctl_start``, ``ctl_busy``
     - in, out
     - 1, 1
     - one-cycle start of a pass; high from start until the band's last winner is sent
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_out`` is low in the RTL until the chains are stitched

The three links are credit based: a sender sends only while it holds a credit,
and a credit pulse is worth one slot. The feed buffer is 32 beats deep, and a
slice grants those 32 credits, one a cycle, once its own reset ends. The spine's
merge buffer is 4 winners deep for each slice, and the spine grants those 4
credits, one a cycle, once its link stages leave reset. The hypothesis input
credits are granted at each start, as Memories describes. The spine sends a
slice only the beats of its active row steps and slots, so a slice sees just
its own band: ``WIDTH`` x 16 feed beats and ``WIDTH`` input entries a row, and
it sends one winner a tile.

Clocks, resets and modes
------------------------

``clk`` enters at the south edge center and runs up the spine's center as a
trunk to two taps, one at the mid-height of each slice row, each driving the
two facing slice clock pins and the local spine registers. The top's tree is
balanced against the slices' own insertion delay as their timing views give it.
Inside the slice each SRAM's clock passes through a gate of its own beside its
pin, fed three levels above the register tree's nearest leaf, so that the SRAMs
are clocked ahead of the registers that write them (Area recovery, Power
recovery).
``reg_clk`` serves only the register front end at the south end of the spine.
In ``func`` the two clocks are asynchronous: each crossing between ``clk`` and
``reg_clk`` is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period, 833 ps, with ``set_false_path -hold``, never by clock groups. In
``shift`` both come from one tester clock, in phase, and are timed as one
clock with no exception between them, since chain 0 and the crossings pass
between them. ``reg_clk``'s tree therefore starts with a chain of buffers that
clocks its registers with the ``clk`` registers that they exchange data with,
at FF. The release of
each reset is bounded like a crossing in ``func``; ``shift`` holds the resets
inactive.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ports
   * - ``func``
     - ``clk`` 833 ps, ``reg_clk`` 4 ns
     - feature 470 ps, hypotheses and ``irq`` 425 ps, register port 1.6 ns of ``reg_clk``
   * - ``shift``
     - both 10 ns, from one tester clock, in phase
     - 4.0 ns; ``scan_en`` high, resets held inactive

Each reset is asserted asynchronously and released by a two-stage synchronizer,
followed by two plain flip-flops of the same clock. Every synchronous reset and
the execution gate of the crossing are taken from the last plain flip-flop, so
that both edges of the reset reach ordinary logic synchronously. The core
reset reaches the slices through a pipeline of two more stages, and the spine's
link stages are held in reset for one stage longer, until every slice is out of
reset. The core synchronizer's second stage, which falls with ``rst_n``, gates
``feat_ready``, ``hyp_in_ready`` and ``hyp_out_valid`` and the handshakes that
the feed, the split and the merge see, so that no stream beat transfers once
``rst_n`` has fallen. Credit counters in the spine start at zero, each slice grants its credits
only after its own reset ends, and the spine ignores slice valids and credits
until then.

The crossing's core-side state (request synchronizer, served flag, read-data
hold) is reset by ``reg_rst_n`` synchronized into ``clk``, never by ``rst_n``. A
core reset only defers execution, as the interface document states.

Flip-flops have synchronous resets, except in the reset synchronizers, because
no ASAP7 scan flop has an asynchronous reset. The synchronizers stay off the
chains.

``reg_ack`` is the one output that a reset must lower without a clock edge,
since the interface has it low during a register port reset. Its flop keeps
the synchronous reset of the front end, which clears it at the reset's third
``reg_clk`` edge, and its output passes an AND gate with the last
synchronizing stage of the port reset (``rst_early_n`` of
``bimini_reset_sync``). That stage is cleared asynchronously by ``reg_rst_n``,
so ``reg_ack`` falls with the reset, and it rises two edges before the
synchronous reset ends, when the flop is already low. The handshake inside the
front end still reads the flop, so no other outcome of the reset changes. In
``shift`` the resets are held inactive, the stage is high, and ``reg_ack`` is
the flop. In a four-state simulation ``reg_ack`` is known (low) from the
reset's assertion on, even while the flop is still unknown. Clock gates are the kit's ICG behind ``bimini_clock_gate``, with their
test enable on ``scan_en``, and synchronizers are ``bimini_sync``.

Floorplan
---------

Slice. The specification estimates the slice at 27,000 standard cells and
the spine at 15,000. With ``LANES`` at 4, the top of its range, synthesis gives
21,891 slice cells and 10,799 spine cells (run ``r05``): the units as built
need fewer cells than the estimate, and the design is neither padded nor cut
to meet it. The planned size is therefore the measured one. Scan, the clock
tree, timing repair and the hold buffers at the 1,075 SRAM inputs bring the
routed slice to 31,180 cells of 5,230 um2 (run ``r05``). The twelve macros take
8 x 702.2 + 1,556.1 + 3 x 361.2 = 8,257 um2. With the taps, cells and macros
take 13,605 um2, which at 56% gives a core of 24,295 um2, about 129 um wide by
190 um tall at 1:1.5. The outline is fixed at RTL freeze from the measured
area.

.. list-table::
   :header-rows: 1

   * - x from the west edge (um)
     - contents
   * - 0 to 17
     - banks 0 to 3, mirrored (MY) so that their pins face east
   * - 17 to 47
     - read channel: aligner and interpolation, between the two bank faces
   * - 47 to 64
     - banks 4 to 7, pins facing west into the channel
   * - 64 to 126
     - differences, sums, selector, warp, loader and hypothesis logic; the left-tile SRAM and the three hypothesis SRAMs on the north and south edges with their pins toward the logic; port registers along the east edge

The 512 bank output bits stay inside the read channel. The macros block M1 to
M4 and M5 runs north-south, so M6 is the only layer that crosses the east bank
column. Only the 256 interpolated operand bits, the 256-bit bank write bus and
about 150 address and control wires cross it, about 30% of the M6 tracks left
between the supply straps. The left-tile data and the differences stay east of
the column. Each SRAM pin edge has a channel of at least 5 um for hold
buffers.

Top. Slices ``u_slice_0`` (south-west) and ``u_slice_1`` (north-west) stand in
R0, and ``u_slice_2`` (south-east) and ``u_slice_3`` (north-east) are mirrored
about the spine (MY), so that every slice's pin edge faces the spine. The plain
channel between the two slices of a column is at most 10 um (6 um planned).
The spine's width is set by its south edge, which carries about 870 signal
pins on M5 and M7 at two-track spacing: 435 pins at 0.096 um on M5 and 435 at
0.128 um on M7 need about 56 um, so the spine is 60 um wide. The die is then
about 2 x 126 + 60 + margins = 318 um wide and 2 x 190 + 6 = 386 um tall.
``feat_data`` bits for the west slices enter on the west half of the edge.

The port registers of the stream inputs (``feat_valid``, ``feat_data``,
``hyp_in_valid``, ``hyp_in_data`` and ``hyp_out_ready``) stand in a placement
region along the spine's south edge, as the link registers stand in theirs
(Budgets). The band is 14.6 um tall: 584 registers of 213 um2 at a density of
0.25, which leaves rows for their hold buffers (at 0.5 hold repair found no
room there in a development build). Placed freely, they are
pulled toward the slices that they feed, and the wire from the pin then eats
into the time that the input budget leaves inside the block: in the trial at
833 ps (run ``r12``) the register of the worst top input, ``feat_data[392]``,
stood 195 um from its pin.

The slice pins sit on a vertical edge on the horizontal layers (M2, M4, M6).
Every instance's y origin therefore lies on the common grid of those pitches
(36, 48 and 64 nm) and the 270 nm rows, which is 8.64 um, and every x origin
and mirrored far edge on the common grid of the vertical pitches (36, 48 and
64 nm), which is 0.576 um. The slice outline is sized to these grids.

Power
-----

The slice grid is M1 and M2 rails with M5 and M6 straps, and its supply pins
are the M6 straps. The M5 straps stand at 2.16 um, half the M6 pitch, so that
each rail meets a via stack down from M5 every 2.16 um: at 4.32 um the slice's
static drop passed by 0.005 points (run ``r05``), at 2.16 um it was about 0.2%
at 1.06 GHz (run ``r06``). The top grid is wide M8 and M9 straps over the
whole die, with stacks down to the slices' M6 straps and to the spine's rails.
The top is fed from bumps on a 40 um pitch for each rail: each bump feeds the
M9 straps under its 16 um pad, and the grid is never fed over all of its
straps.

The static drop limit of 3% a rail is shared as 0.5% in the slice and 2.5% at
the top, because the drops of the two levels add. The SRAM power for IR
analysis is the specification's full-activity estimate at 1.2 GHz (2.83 mW for
a 256x64, 3.96 mW for the 64x256 and 1.70 mW for a 128x64), added to what the
SRAM Liberty gives at the same clock, so the figure is conservative. Both
terms scale with the frequency: the estimate was 2.5, 3.5 and 1.5 mW at
1.06 GHz, and the Liberty's 2.85 mW a macro at 1.06 GHz becomes 3.23 mW at
1.2 GHz. The limits of the two levels stay as they are. From release 2.2 the
SRAMs' clocks are gated, and the Liberty term follows the edges that the
workload gives them (18.74 mW of clock pins a slice against 38.75 mW); the
estimate stays whole.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - top inputs and outputs
     - ``feat_*`` 470 ps, ``hyp_*`` and ``irq`` 425 ps, ``reg_*`` 1.6 ns of ``reg_clk``, in time at any period; minimum 0; driver ``BUFx4_ASAP7_75t_R``, load 4 fF
   * - ``shift`` mode ports
     - 4.0 ns of 10 ns
   * - slice ports
     - one set for all four instances, from the top's floorplan (below); outputs change no sooner than 50 ps after the slice's mean clock arrival
   * - crossings and reset release
     - at most 833 ps, one core period, in both modes (``shift`` holds the resets inactive)
   * - static IR drop
     - slice 0.5%, top 2.5%
   * - SLVT
     - at most 25% of the cells of each level
   * - feature latency
     - 4 cycles to every slice, 3.33 ns (at most 5, equal for all four)
   * - winner loop
     - at most 12 cycles from a tile's last bank read (10 built, 8.33 ns)
   * - propagation throughput
     - 4 + 80/``LANES`` cycles a tile a slice, 24 at 4 lanes, 19.99 ns

Slice port budgets. Each link between the spine and a slice has one budget
for all four instances: the spine's share of the cycle, as the slice's input
or output delay counted from the mean clock arrival at the slice's registers.
The slice's side of a link is only the pin register, so the budgets give most
of the cycle to the slice and bound the spine's side tightly.

The budgets come from the top's floorplan. Every link is registered at both
ends, and each of the spine's link registers stands in a placement region
beside the pin group it serves (``flow/link_regions.tcl``): a register of one
slice in a region 20 um wide along the spine's edge next to its slice, over
the span of its pin group; a register that all four slices share (the reset
and the start) in one region across the spine between the south and north pin
groups. The configuration fields that every slice receives alike
(``cfg_width``, ``cfg_dmin``, ``cfg_dmax``, ``cfg_dstep``, ``cfg_init``) come
from a copy for each slice in that slice's region, and keep the budget of a
shared link. The farthest pin is then 65 um from a register of one slice and
170 um from a shared one. The spine's share is the
clock offset between the spine's registers and the slice's (30 ps, the tree's
skew bound), the register's own delay (70 ps: clock to output with its output
inverter, or setup) and 1 ps a um of wire at SS. An input's budget adds 60 ps
to the share and is rounded to the nearest 25 ps, and its minimum delay is 0.

A slice output carries, on top of that, the hold padding that the spine's
sampling register needs against the output's earliest change at FF. Its delay
at SS, P, is measured on the top's layout, and the output's share is 30 (clock
offset) + 25 (setup) + 65 (wire) + P. With a minimum output delay of 0, as in
releases 1.0 to 1.2, an output may change at the slice's clock arrival. In the
trial at 833 ps (run ``r12``) the spine then needed P = 281 ps on
``hout_data``, eight hold buffers, which gives a share of about 400 ps against
the 350 ps budget; that layout met the budget by 4.9 ps, by luck of its
placement. The slice therefore promises a minimum clock-to-output time: an
output changes no sooner than 50 ps after the slice's mean clock arrival. Its
functional constraints write this as ``set_output_delay -min -50``, a negative
minimum, and the slice's own hold check holds it at FF and at SS. A hold
buffer is about twice as slow at SS as at FF, so each ps of promise at FF
saves about 2 ps of padding at SS. With 50 ps, P is expected near 180 ps and
the share near 300 ps, under the 350 ps budget that the outputs keep. In
release 2.0 (run ``r17``) the spine's sampling registers on ``hout_data``
needed P = 218 ps at the worst bit, seven hold buffers, and 130 ps on
average over the 256 pins (``flow/output_padding.tcl``, on the layout's own
parasitics), against 280 ps and 254 ps without the promise in the baseline
build of run ``r16``. Flat timing put the spine's share of ``hout_data`` at
259.8 ps at worst, 90.2 ps under its budget. The slice's sign-off
configuration bounds the minimum at -50 ps at most. A positive minimum would
let an output change before the clock and make the spine pad more, so it
fails that configuration and the budget table.

Without the regions, the placer pulled the link registers toward the top's
ports at the south end of the spine, and each link to a north slice ran some
200 um on long vertical wires. The spine's share then moved with each top
layout, and on the final top of run ``r05`` eight input groups exceeded the
budgets of the time by up to 94.6 ps.

The top's layout holds each link to its budget, not only the link in total: it
reads a budget model of the slice (``flow/budget_model.py``), the slice's timing
view with every port arc set from the budget and the slice's mean clock
arrival, so that its repair works on the spine's share. Sign-off and flat
timing read the slice's own views. ``flow/budget_table.py`` writes the table of
each port's budget against its flat slack and the spine's share in every
instance.

.. list-table::
   :header-rows: 1

   * - slice ports
     - link registers
     - farthest pin (um)
     - spine's share (ps)
     - budget (ps)
     - minimum (ps)
   * - ``feed_data``, ``feed_valid``, ``hin_data``, ``hin_valid``, ``hout_credit``, ``cfg_first_row``, ``cfg_rows``, ``cfg_top_edge``, ``cfg_bottom_edge``
     - one a slice
     - 65
     - 30 + 70 + 65 = 165
     - 225
     - 0
   * - ``feed_credit``, ``hin_credit``, ``hout_data``, ``hout_valid``, ``ctl_busy`` (outputs)
     - one a slice
     - 65
     - 30 + 25 + 65 + P, about 300 with P near 180
     - 350
     - -50, the slice's promise
   * - ``rst_n``, ``ctl_start``
     - shared by the four slices
     - 170
     - 30 + 70 + 170 = 270
     - 325
     - 0
   * - ``cfg_width``, ``cfg_dmin``, ``cfg_dmax``, ``cfg_dstep``, ``cfg_init``
     - one copy a slice, loaded alike
     - 65
     - 30 + 70 + 65 = 165
     - 325, as a shared link
     - 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - none; they carry nothing in ``func``
     - -
     - -
     - 300; in ``shift`` 4 ns, ``scan_out`` 4.5 ns
     - 0

The top's own ports count their budgets from the mean clock arrival at every
register of the block, the slices' among them, and flat timing judges them so.
The sign-off command times the top with the slices as their views, and counts
from the spine's registers alone, as does a team that times the block from its
hand-off views. The two means part because the spine's tree runs on long
wires, whose delay is the same at both corners, and the slices' trees on
cells: on the top of run ``r14`` the slices' registers were clocked 17.6 ps
after the spine's at SS and 16.9 ps before them at FF, and the top timed with
the views read an input path 22.7 ps better than flat timing. The timing ECO
of the top's final stage therefore steps the buffers that clock only the spine
to slower flavors while the larger of the two differences shrinks, since a
slower flavor adds more delay at SS than at FF, and gives the paths from the
inputs what is left at SS as a higher setup target. The top's hold repair of
the stream inputs and ``scan_in`` counts from the whole block's mean clock
arrival, as flat timing counts it, since release 1.2 read +2.9 ps of flat hold
at FF against +15.0 ps at the top's sign-off (run ``r15``).

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. Later RTL
changes need a reason from a report, a review or a failing test. The outlines
below are measured on the routed layouts of run ``r05``.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice outline
     - 126.72 x 190.08 um (24,087 um2), core 23,719 um2
   * - slice utilization
     - 57.4% routed (cells, taps and macros 13,605 um2)
   * - die outline
     - 318.528 x 388.8 um (123,844 um2), spine 60.48 um wide
   * - channels between the slices of a column
     - 8.64 um
   * - die area at 56% slice utilization
     - 126,083 um2: a slice of 129.6 x 190.08 um on the pin grids (56.1%), with
       the same spine, channel and margins, gives a die of 324.288 x 388.8 um

The slice's cells, taps and macros take 13,605 um2. At 56% its core would be
24,295 um2, and the nearest outline on the 0.576 um and 8.64 um grids, kept
near 1:1.5, is 129.6 x 190.08 um.

The specification's 56% is read as a bound on the outline: the SoC is
cost-bound, so a slice is no larger than 56% utilization gives, 24,650 um2 at
most, and the die no larger than 126,100 um2 (the specification's area goals
of each level). The frozen slice outline of 24,087 um2 runs at 57.4%, within
that bound, and routes without violations; the die of 123,844 um2 is within
its bound too.

ECO 1 (release 1.1)
-------------------

Release 1.1 adds the interrupt enable register ``IRQ_ENABLE`` at 0x018 by a
functional ECO on the routed top of release 1.0 (Bimini-SDE interface,
Register port). This section describes the ECO as release 1.1 made it; the
patches, the endpoint list and the ECO's sign-off configuration that it names
stay in the release commit, and the main line holds the change in its RTL and
bench directly and lays out a new top from them. Three parts of the spine
change:

- registers (``bimini_registers``): the ``IRQ_ENABLE`` register, with its two
  enable bits, reset to 0x1 by the core reset and not by the register port
  reset;
- band sequencer (``bimini_band_sequencer``): the ``irq`` flop, loaded from the
  next values of ``DONE`` and ``ERROR`` and the two enables, in place of
  ``DONE`` alone;
- the read multiplexer, which returns ``IRQ_ENABLE`` at 0x018.

The frozen design's RTL and layout scripts are not edited, so the release 1.0
design still rebuilds from them as before. ``eco/`` holds the change as
patches, applied to a copy of the RTL under ``build/``, and a script that works
on the routed top's database. The script synthesizes the patched RTL, copies
the fan-in cones of the changed registers into the database, removes the gates
that no longer drive anything, places the new cells with every cell of the
starting database locked, reroutes only the nets that the change touches,
fills, and writes the database, netlist, DEF and GDS. The new flops are scan
flops, stitched into one of the spine's chains. The slice is unchanged.

Sign-off of the ECO top has its own configuration. Its frozen table holds the
ports, pins, pin order, outline, placement and clock tree of the release 1.0
top, which stay unchanged except for the cells that the ECO adds or removes.

The changed endpoints are listed in ``eco/endpoints.txt``: the new registers
``u_registers.done_enable``, ``u_registers.error_enable`` and
``u_band_sequencer.irq``, the read-back registers
``u_register_port.read_hold[0]`` and ``[1]``, whose read multiplexer gains
0x018, and the output ``irq``, which the new flop drives in place of
``DONE``. Every other register keeps its next-state function, so a copied cone
ends at register outputs, at input ports and slice pins, and at the ``D``
input of an unchanged register, which computes the same function in both
netlists: the ``irq`` cone so reuses the ``D`` inputs of ``status_done`` and
``status_error``. The equivalence check of the ECO's sign-off proves the
result against the patched RTL.

The cones in the patched RTL's netlist set the target for the cells that the
ECO may add, before the layout run:

.. list-table::
   :header-rows: 1

   * - endpoint
     - gates in its cone
   * - ``u_registers.done_enable``
     - 17
   * - ``u_registers.error_enable``
     - 16
   * - ``u_band_sequencer.irq``
     - 3
   * - ``u_register_port.read_hold[0]``
     - 28
   * - ``u_register_port.read_hold[1]``
     - 26
   * - ``irq`` (output)
     - 1
   * - gates copied, each shared gate once
     - 50
   * - registers added
     - 3

The copy adds 53 cells. One inverter keeps the polarity of the scan chain that
gains three flops, since each scan flop inverts, and the repair of the touched
paths may add a tenth of the copied cells, 6, so ``cells_added`` may reach 60.
No start cell may move (``cells_moved`` at most 0). The three flops enter chain
2 of the spine between two registers of ``bimini_registers``, which takes its
part of the chain from 1,026 to 1,029 flops (8,845 with the slices' segments).

Speed grade
-----------

Release 2.0 and the main line run ``clk`` at 833 ps (1.2 GHz) at SS, 0.63 V,
100 C, with hold at FF, where releases 1.0 to 1.2 ran it at 943 ps
(1.06 GHz). It is the same design at a shorter period, judged by the same
testbench. Releases 1.0 to 1.2 stay buildable from their own commits at
943 ps, against their own limits.

The function and the RTL stay as they are, and ``LANES`` stays 4. No pipeline
stage is added: one stage gains under 1 ps, because the 20 worst endpoints of
the slice lie within 10 ps of each other (run ``r12``) and the next one then
sets the slack (Bimini-SDE design review, row S1). The latencies in cycles
stay, and with them the 24-cycle propagation tile, so the throughput in time
rises by 943/833, 13.2%. The outlines, the slice pins and their order, the
macro placement, the power grids, the bump pattern, the uncertainties, the
derates, ``reg_clk``, the ``shift`` mode and every name stay too.

The top's port delays stay the same in time, because the SoC's routers and
wires don't get faster with the block. The shorter period is taken inside the
block: the feature input leaves it 833 - 470 = 363 ps and the hypothesis ports
833 - 425 = 408 ps, before the 30 ps of uncertainty. The slice port budgets
stay in time as well, and the slice's outputs now promise a minimum
clock-to-output time, which keeps the spine's hold padding within them
(Budgets).

Repair and placement change where the trial at 833 ps (run ``r12``) left
little room. The slice's setup repair aims for 60 ps, so that it reaches over
the whole group of endpoints within 10 ps of the worst, by Vt and sizing
within the specification's 25% SLVT bound. Its hold repair aimed for 20 ps in
release 2.0, as the top's did, since in the trial the slice's hold fell from
+10.0 ps after the clock tree to +1.8 ps routed; release 2.1 sets the margins
by path class and repairs hold once more on the extracted routes (Area
recovery). At the top, the port registers of the stream
inputs stand in a band along the south edge (Floorplan), and hold repair of
those inputs counts from the whole block's mean clock arrival (Budgets).

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 1.2
     - release 2.0
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 833 ps (1.2 GHz)
   * - crossings and reset release, both modes
     - at most 943 ps
     - at most 833 ps
   * - propagation tile, 24 cycles a slice
     - 22.63 ns
     - 19.99 ns
   * - feature latency, 4 cycles
     - 3.77 ns
     - 3.33 ns
   * - winner loop, 10 cycles
     - 9.43 ns
     - 8.33 ns
   * - time left inside the block before the uncertainty, feature input and hypothesis ports
     - 473 ps, 518 ps
     - 363 ps, 408 ps
   * - top port delays
     - 470 ps, 425 ps, 1.6 ns of ``reg_clk``
     - the same
   * - slice output minimum delay
     - 0
     - -50 ps
   * - slice repair margins, setup and hold
     - 20 ps, 10 ps
     - 60 ps, 20 ps
   * - port registers of the stream inputs
     - placed freely
     - band along the spine's south edge
   * - SRAM power for IR analysis, 256x64, 64x256, 128x64
     - 2.5, 3.5, 1.5 mW
     - 2.83, 3.96, 1.70 mW

Area recovery
-------------

Release 2.1 keeps release 2.0's function, RTL, testbench, limits, outlines,
pins and port budgets, and takes back the area that release 2.0 spent on hold
buffers: 9,370 in each slice (782 um2 of 5,605 um2 of cells) and 4,881 in the
spine (run ``r17``, read by ``flow/hold_buffers.tcl``). Four causes were found,
and each is mended where it arises (run record ``r18``).

Scan chains. The chains were stitched by location after a first global
placement, before the clock tree existed, so only 2,148 of the slice's 7,819
hops between scan flops had both flops on one leaf of the tree. A hop between
leaves sees, in its hold check, the skew of the two branches and the 5%
derates on the part of the clock paths that they do not share, 10 to 30 ps at
FF, and 4,643 hops were padded. A stage between the clock tree and timing
repair now orders the chains along the tree: every flop of a leaf in a row, in
a path of nearest neighbours, sibling branches next to each other and the
later branch first, so that a hop between branches is clocked earlier at its
capturing flop. The walk is cut into four chains whose lengths differ by at
most one flop, and each chain is turned to start and end where the walk comes
nearest its ports, since the paths of the scan ports reach the top through
the slice's timing view. The same rules hold at the top, for the spine's part
of each chain; chain 0 keeps the ``reg_clk`` flops behind its lockup latch at
its end. Each chain still starts at ``scan_in[i]`` and ends at
``scan_out[i]``, and a chain of odd length ends in an inverter.

Hold margins by path class. Release 2.0 repaired every hold path to 20 ps. That
margin covers what flat timing reads apart from a level's own timing, which
matters at the ports and the slice pins (the top's sign-off read +18.1 ps of
hold and flat timing +8.5 ps on release 2.0's port registers, run ``r17``),
not inside a level: on release 2.0, flat timing read every hold
end inside the slices within 0.14 ps of the slice's sign-off, and the router's
extraction read the slice's ends at most 4.6 ps above sign-off (run ``r18``).
Paths from and to the ports, and at the top from and to the slices' pins, keep
20 ps; paths that start and end on the level's own tree keep 5 ps. A last
hold repair on the extracted routes, after detailed routing, holds every path
to the 5 ps, since the global route's estimates read up to 14 ps more hold
than sign-off on paths inside the slice.

Hold cells. The kit's hold buffers give about twice the delay per area of
``BUFx2`` at FF (``HB4xp67`` 48.6 ps for 0.102 um2 against 15.6 ps for
0.073 um2), and release 2.0 barred them with the platform's other fractional
cells. With them barred, hold repair took ``BUFx4`` as its slowest buffer,
which gives more delay than ``BUFx2`` but less per area. Hold repair alone may
now use them; their nets keep 20% of the slew limit in hand, since they drive
weakly and routed wires come out longer than the estimates.

SRAM clocks. The SRAMs ask 50 ps of hold at every corner, and their clock pins
were the latest sinks of the slice's tree, so their 1,075 inputs took chains
of hold buffers while they had over 300 ps of setup slack. Each SRAM's clock
was taken one level above its nearest leaf in release 2.1 (Clocks, resets and
modes).

The spine's repair buffers (``load_slew`` and ``rebuffer``) lie on the long
nets from the stream inputs' port registers in the band along the south edge
to the feeds of the north slices, on those from the link registers to the
hypothesis merge, and on the ``scan_en`` tree of 4,207 scan flops and four
slices; they repair slew, load and setup on wires that run along the spine's
388 um, and stay.

Release 2.1 (run ``r19``) routes the slice with 26,254 cells of 4,871 um2, at
55.8% utilization against the specification's 56% (release 2.0: 35,081 cells,
5,605 um2, 58.9%), with 584 hold buffers in the slice and 2,711 in the spine.
Setup at the slice's sign-off rose from +61.3 to +70.3 ps; the top's fell from
+37.7 to +22.4 ps, on the feature inputs, whose capturing registers stand at
the root of the top's tree, which came out later against them.

Power recovery
--------------

Release 2.2 keeps release 2.1's function, cycle timing, ports, outlines, pins,
port budgets and bench, and takes back clock power that does no work. In
release 2.1 (run ``r19``) the top used 374.32 mW at the workload and each slice
90.44 mW, of which 31.70 mW is the specification's fixed SRAM estimate and
38.75 mW the twelve SRAMs' clock pins: the SRAMs' Liberty charges 1.345 pJ on
each edge of ``clk``, rising and falling, whether ``ce_in`` is high or not, so
each macro took 3.23 mW while the banks were accessed in 0.917 of the cycles
and the hypothesis rows in 0.042 to 0.125. ``flow/power_breakdown.py`` breaks
each level's sign-off power into these groups and adds them up to sign-off's
figure (``runs/reports``).

SRAM clock gates. Each SRAM wrapper passes ``clk`` through
``bimini_clock_gate``, enabled by the macro's ``ce_in`` and opened by
``scan_en``, so a macro sees an edge only in a cycle that accesses it. The
enable is the register that drives ``ce_in``, of the same stage as the macro's
address, so the gate's latch holds the access of the cycle. The clock tree
script takes each gate's clock input off the tree together with its memory,
makes it ``ICGx8DC`` beside the memory's pin, in place of release 2.1's
``BUFx8``, and feeds it from a ``BUFx8`` of its own that stands beside a tap
three levels above the memory's nearest leaf. Into the 25 fF pin ``ICGx8DC``
is 13 ps faster than ``BUFx8`` at SS and 9 ps at FF; a fixed ``ICGx1`` there
would give about 330 ps of transition (design review, row P1). The buffer
keeps the wire to the pin off the tree's nets: hung on a tap's net itself,
that wire slowed every leaf below the tap, and with the gate beside the tap
instead the pin saw up to 131 ps of transition at SS (run ``r20``). The
memories' clocks arrive 23 to 41 ps ahead of the registers' mean at FF
(release 2.1: 13 to 41 ps), with 40 ps of transition at SS and 18 ps at FF
(release 2.1: 44 ps and 21 ps), which keeps the 50 ps hold of their write data
within a few hold buffers.
``make memory-gates`` checks on the routed netlist that each memory's ``clk``
comes from its own gate, with ``ce_in`` as enable and ``scan_en`` as test
enable. The left-tile memory is accessed in every cycle of the workload and
gains nothing, but is gated like the others.

Bank reads by span. A candidate cycle enables only the banks that the four
lanes' A and B selects name, taken from the warp's final clamped selects in
the cycle that registers the bank addresses; a refill cycle enables the four
banks that it writes, as before. At the workload a read enables 4.46 banks on
average against 8 (``make power-checks``). A bank left out holds its last
output; the aligner still registers it, and no lane selects it.

Register clock gates. A register group is gated only where it pays on the
layout, and only if it is neither a port register nor feeds an SRAM and has no
synchronous reset or pass-start term, so that its enable is its load alone.
The groups below have low-duty enables; each gate replaces one enable
multiplexer a flop.

The groups and what each saves in the routed slice of run ``r21`` against
release 2.1 (``flow/gated_groups.py``):

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - enable
     - enable duty
     - saved mW
   * - hypothesis rows, four holding entries
     - 4 x 36
     - an input entry into that entry
     - 0.000
     - 4 x 0.052
   * - selector, four queue entries
     - 4 x 35
     - a formed candidate into that entry
     - 0.052
     - 4 x 0.043
   * - warp, tile constants
     - 87
     - ``tile_load``
     - 0.042
     - 0.116
   * - warp, own plane
     - 36
     - ``own_load``
     - 0.042
     - 0.044
   * - warp, source plane
     - 36
     - ``source_load``
     - 0.208
     - 0.037
   * - warp, formed candidate
     - 59
     - ``form_load``
     - 0.208
     - 0.061

In all 502 flops behind 12 gates save 0.64 mW a slice, and synthesis drops
81 um2 of enable multiplexers for 3 um2 of gates. Eight chains of hold
buffers end at the gated flops.

The selector's best candidate and cost stay ungated, since their enable is the
compare loop's own result, and so do the counters of the tile controller and
the hypothesis rows, whose enables hold resets and pass starts. The spine's
winner buffers (1,024 flops behind 16 gates) were gated in run ``r20`` and
taken back: the top's placement moved so that ``hyp_in_valid`` reached the
hypothesis split's counters 94 ps later, which stopped the top at global
route, for about 1.8 mW.

Power-only faults. A gate enable stuck high or a span that reads too many
banks changes only power, which the bench's functional checks cannot see.
The SRAM wrappers and the warp carry assertions for both, which every bench,
coverage and mutant run of sign-off compiles, and
``tests/power/bimini_power_checks.sv`` binds a second set into the same
modules for ``make power-checks`` (testbench checks document, Power checks).
The planted faults ``sram_gate_enable_stuck`` and ``bank_span_all`` fail the
RTL's assertions in sign-off's faults check, and the second also fails
``make power-checks``.

Release 2.2 (run ``r21``) uses 288.70 mW at the top at the workload against
release 2.1's 374.32 mW, and 69.11 mW a slice against 90.44 mW: the SRAMs'
clock pins take 18.74 mW (38.75 mW), the flops 7.41 mW (8.29 mW), and the
fixed SRAM estimate stays 31.70 mW. The slice routes with 25,879 cells of
4,842 um2 at 55.7% utilization (release 2.1: 26,254 cells, 4,871 um2, 55.8%).
Setup at the slice's sign-off reads +69.1 ps (+70.3 ps) and at the top's
+24.9 ps (+22.4 ps); flat timing reads +16.4 ps of setup and +9.4 ps of hold
(+12.0 and +6.3 ps). The feature feed's walk registers stand at the spine's
mean clock arrival; clocking them later would take their input hold at FF
under the ports' 20 ps margin, so the top's tree is not changed for
``feat_valid`` (run record ``r20``).

Verification
------------

A Python model of the engine (``model/bimini_model.py``) computes the expected
output from the same rules. The self-checking testbench drives ``bimini_top``
from files that the model writes into ``tests/cases``, and tests the slice where
it stands. Its workload is a sustained propagation pass of three row steps a band that
prints ``FIGURE tile_cycles``, the mean cycles a tile a slice over the middle
row step at the output stream. Sign-off's power figure is taken over the same
window.
