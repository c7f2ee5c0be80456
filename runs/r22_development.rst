r22: throughput, stream reset and shift clocks, development builds
==================================================================

These builds take release 2.2 to release 2.3, which mends three faults of the
design (Bimini-SDE design review, rows F2 to F4): propagation lost a cycle
every two tiles in the middle row steps of a band, the stream handshakes
outlived the assertion of the core reset by up to three ``clk`` edges, and
chain 0's hops between ``clk`` and ``reg_clk`` were not timed for hold in
scan shift. The bench's workload now measures a middle row step (120 x 12
tiles, three row steps a band), and sign-off's power figure is taken over the
same window. Every build here ran on this machine at eight layout threads;
slack is in ps, setup at SS and hold at FF, in the router's figures at the
final stage unless a row says global route or sign-off. The first row is
release 2.2's commit built again here, to compare with.

The mends
---------

Throughput. Slice 0's band starts at image row 0, so its entries of an input
slot arrive a row step before it frees their buffer, while slices 1 to 3 need
theirs in the same row step. The split's two-beat queue sent both halves of a
beat before it took the next, so the other slices' entries waited behind
slice 0's credit. The split now queues each half for its own slice, three
entries a slice, and each queue drains into its slice's link register against
that slice's credit alone. The queue replaces the link stage that stood before
the link register, so an entry reaches its slice a cycle earlier. The ready
keeps room in every queue for the beat in the port register, the beat
accepted in the cycle and the next one: one entry a queue, or two in a pass
whose slots can hold a single slice, which the split decides at the start.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2's RTL
     - release 2.3's RTL
   * - bench ``workload``, ``tile_cycles`` at row step 1 of 3
     - 24.500 (fails)
     - 24.000
   * - ``make throughput``, cases that miss 4 + 80/``LANES`` cycles
     - 9 of 13 at ``LANES`` 4, 8 of 13 at ``LANES`` 2
     - none
   * - 120 x 12 at ``LANES`` 4, mean tile step
     - 24.167 (every other step of row step 1 at 25)
     - 24.000
   * - ``WIDTH`` 1, ``HEIGHT`` 12, first row change
     - 45 cycles (77 at ``LANES`` 2)
     - 24 (44)

Stream reset. ``feat_ready``, ``hyp_in_ready`` and ``hyp_out_valid``, and the
handshakes that the feed, the split and the merge see, pass an AND gate with
the core synchronizer's second stage, which ``rst_n`` clears without a clock
edge. ``make reset-x`` (``reset_streams_tb``) saw transfers at the first and
second ``clk`` edges after ``rst_n`` fell on each stream, and at the third on
``feat_ready``, with release 2.2's RTL, and none with release 2.3's.

Shift clocks. In ``shift`` both clocks now come from one tester clock and are
timed as one clock. Release 2.2's layout, timed flat in that mode, missed
hold at FF by up to 149.9 ps, 11.1 ns in all, on the register crossings into
``clk``: ``u_register_port.request_level`` into its synchronizer and
``access_wdata`` into the configuration registers, since
``reg_clk``'s tree is short (128 ps at SS) and ``clk``'s long (180 to 425 ps).
The flow now delays ``reg_clk``'s tree at its root by ``BUFx4`` buffers until
its registers meet, at FF, the mean clock of the ``clk`` registers that they
exchange data with (``CLOCK_BALANCE`` in ``flow/bimini_top.mk``). Timing the
layout's extraction flat, the functional ``set_false_path -hold`` between the
clocks is kept; a layout-only form without it stopped the timer, which found
no common period of 833 ps and 4 ns.

Closing the top
---------------

.. list-table::
   :header-rows: 1

   * - build
     - global route
     - final
     - worst path at global route
   * - release 2.2's commit
     - +10.0
     - +29.1 / +9.6
     - ``hyp_in_valid`` to the split's slot counter
   * - four-entry queues, the tree builder's own cells (RVT)
     - -40.6
     - not routed
     - ``hyp_in_valid`` to the split's slot counter; its registers 73 ps before the spine's mean clock
   * - the same, LVT tree cells named
     - -18.8
     - not routed
     - shared ``cfg_dmax`` register to slices 0 and 2
   * - three-entry queues into the link register, LVT
     - -45.8
     - not routed
     - the split's slot mask to its ready, through the single-slice test
   * - the same, the tree builder's own cells
     - -50.9
     - not routed
     - slice to slice ``scan_out`` to ``scan_in``; ``cfg_dmin`` -36.2
   * - the single-slice test made at the start, LVT
     - -7.5
     - +21.8 / +9.2
     - ``feat_data`` to the feed's port register
   * - with the ``reg_clk`` balance
     - -27.5
     - not routed
     - shared ``cfg_dmax`` register to slices 0 and 2
   * - configuration copies for each slice; rows read in one adder (the first full run)
     - +2.4
     - +5.7 / +9.5
     - ``feed_data`` to slice 3
   * - the spine's branch slowed at the tree (the release's flow)
     - +16.8
     - +20.7 / +9.7
     - ``feed_data`` to slice 1

The tree builder picked RVT cells once the split had its queues, where it had
picked LVT ones for release 2.2, and the split's slot counter was then
clocked 73 ps before the spine's mean; the flow now names LVT cells
(``CTS_BUFFERS``). The shared configuration registers stand between the
south and north pin groups, up to 170 um from the far pins, and two builds
whose repair went differently left them 19 to 31 ps short at global route,
so the flow stopped before detailed routing. Each slice now takes ``cfg_width``,
``cfg_dmin``, ``cfg_dmax``, ``cfg_dstep`` and ``cfg_init`` from copies of its
own in its own link region, 65 um from its pins at most; the links keep the
shared budget of 325 ps. The rows that a slice reads came from two
subtractions and an addition of 8 bits after the band's first row, which
missed by 20.9 ps in one build; they now come from the band size and the two
edge flags in one small adder, the same function.

The first full run. ``make -j3 signoff`` on commit ``e92f22e`` gave the slice
SIGNOFF PASS as in release 2.2 and the top SIGNOFF OPEN on the drc row alone,
at +42.3 / +9.4 ps, with flat timing at +9.7 / +9.4 ps in ``func`` and
+4,551.3 / +9.4 ps in ``shift``. The hand-off's timing check then failed: the
top timed through the slices' views read +42.5 ps at SS, flat timing +9.7 ps,
32.8 ps apart against its bound of 20 ps, on ``feat_valid`` into the feed's
walk registers. The tree had left the spine's registers 28.0 ps before the
block's mean at SS (364.2 against 392.2 ps) and 14.4 ps at FF, and the
final stage's timing ECO, which steps the spine's branch to slower flavors,
found only its two head buffers and brought 40.9 ps to 26.1 ps. Stepping the
lower levels there too brought the gap to -2.1 ps, but the links to the
slices had already been padded for hold against the early spine and fell to
-35.2 ps (router) on ``feed_data``. The flow now steps the branch a level at
a time right after the tree, before any repair (``SPINE_BALANCE``): the gap
falls from 41.9 to -2.4 ps, the spine's registers sit at 394.0 ps against the
slices' 384.5 to 396.8 ps at SS, and the trial timed flat at +32.5 / +9.7 ps.

Sign-off's mutant run on the first full run left one new survivor at the top,
105: the split's single-slice test inverted, so that the ready keeps room for
two entries a queue in every pass. The locked bench sees nothing at the
outputs, and the tile steps stay at 24 cycles, but the hypothesis source then
waits a cycle within the first row slot from ``WIDTH`` 2 up. ``make
throughput`` now requires no wait there; a copy of the RTL with the mutation
fails it at 2 x 8.

The release run, :doc:`r23_release`, built the last flow.
