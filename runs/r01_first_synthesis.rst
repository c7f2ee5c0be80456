First synthesis of both levels
==============================

The first full-size synthesis ran at commit ``ec6968d`` with ``LANES`` = 4, at
SS over the LVT, RVT and SLVT libraries, before scan, clock tree and repair.
The top was synthesized with the slices as black boxes, so the spine's count is
the top's.

.. list-table::
   :header-rows: 1

   * - count
     - cells
     - estimate
     - SLVT
   * - slice
     - 21,951
     - 27,000
     - 2.5%
   * - spine
     - 10,815
     - 15,000
     - 0.4%
   * - unique (slice and spine)
     - 32,766
     - 42,000
     -
   * - placed (four slices and spine)
     - 98,619
     - 123,000
     -

The slice holds 7,769 flip-flops, of which 4,096 are the two-tile feed buffer
and 512 the refill write data. The spine holds 4,153, most of them in the
hypothesis merge (1,611) and the feature feed (1,604).

``LANES`` stays at 4. The slice comes out 19% under the estimate at synthesis
and 3% under it after scan and placement (26,281 cells, see the placement
run), and 2 lanes would halve the cost array and the aligner's rotation and
move the count further away. The spine is 28% under its estimate at synthesis
and 7% under it after placement (14,022). Nothing was padded or cut to reach a
size.

Synthesis met the clock by its own estimate at both levels (slice +3 ps, spine
+6 ps). These are wire-load estimates, judged again at placement.
