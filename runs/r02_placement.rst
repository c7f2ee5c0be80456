Placement of both levels
========================

Both levels were floorplanned, scanned and placed from the first synthesized
netlists at commit ``03a8d22``. The slice outline is 126.72 x 190.08 um (1:1.5
exactly, on the 0.576 um and 8.64 um grids), and the top die 318.528 x 388.8
um with a 60.48 um spine and an 8.64 um channel between the two slices of a
column.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - worst setup slack at SS
     - +31.2 ps
     - +87.3 ps
   * - cells
     - 26,281
     - 14,022 (spine)
   * - utilization
     - 55.7%
     -
   * - SLVT
     - 3.8%
     - 1.2%
   * - scan flops, chains
     - 8,015 in 4
     - 4,596 in 4, then the slices
   * - floorplan check
     - 17 of 17
     - 16 of 16

The worst slice paths run through the cost array's channel sums::

    +31.2  u_cost_array.g_lane[1].u_lane.difference[0][8] -> ...group_sum[9]
    +40.8  u_read_aligner.operand_a/b/fraction -> u_cost_array...difference[*][7]

A trial global route used 13.9% of the slice's routing resources, with the
tightest spot at 116% over the south end of the left-tile memory and 0.6% of
the area above 100%. At the top the tightest spot was 112%, beside
``u_slice_3``'s pins.

Link arrivals at the north slices were the finding of this run. With ideal
clocks, one configuration register in the band sequencer drove all four slices,
and its arrival at ``u_slice_1`` and ``u_slice_3`` was up to 716 ps against a
slice input budget of 300 ps. The top still met timing, because every slice
input is registered at the pin. The routed top of the next run met these
links with +155.7 ps of setup. The budgets themselves are derived again from
flat timing (open, see the README).

Not judged here: hold, shift mode, clock trees and extracted parasitics. The
check script was seen to fail on six damaged copies of the slice DEF (bank
orientation, a pin on the west edge, a broken chain, a buffer in a keep-out, M7
as the top layer, a missing DEF).
