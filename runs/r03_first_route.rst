First routed pass of both levels
================================

Both levels were taken from placement through the clock tree, global and
detailed routing, fill and GDS at commit ``fe7ce2d``, on 8 threads, in about
6.5 minutes for both. Repair ran at SS and FF with a setup margin of 20 ps and
a hold margin of 10 ps, and detailed routing started only after global routing
came within -20 ps of setup and -5 ps of hold.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - cell area (um2)
     - overflow
     - router DRC
   * - slice
     - clock tree
     - +32.8
     - +26.9
     - +417.1
     - +9.9
     - 5,131
     -
     -
   * - slice
     - global route
     - +34.9
     - +30.5
     - +412.6
     - +10.5
     - 5,252
     - 0
     -
   * - slice
     - final
     - +38.8
     - +27.2
     - +414.1
     - +9.4
     - 5,252
     -
     - 0
   * - top
     - clock tree
     - +50.0
     - +15.9
     - +221.0
     - +10.0
     - 2,512
     -
     -
   * - top
     - global route
     - +85.9
     - +30.7
     - +237.5
     - +10.1
     - 2,769
     - 0
     -
   * - top
     - final
     - +92.6
     - +30.4
     - +247.0
     - +9.7
     - 2,769
     -
     - 0

The slice's SRAM clock pins were taken off the macro tree and hung on the
register tree, each with a buffer beside the pin. The slice tree has 300 to
309 ps of latency and 8.7 ps of skew. The slice holds 31,486 cells, 5,930 of
them hold buffers, mostly on scan inputs; utilization rose from 55.7% at
placement to 57.4%.

At the top, scan chain 0 first started on a ``reg_clk`` flop and missed the
crossing bound of 943 ps by 96 ps from ``scan_in[0]``. The chain now starts on
``clk`` flops and ends with the ``reg_clk`` flops, with a lockup latch on each
side. The sign-off command's ``slack`` and ``electrical`` groups were run on the
routed slice and passed (setup +43.2 ps, hold +8.4 ps) after every input got a
buffer at its port.

The slice's worst paths after routing::

    slow setup  38.8  u_tile_control.phase[0]       -> u_warp.offset_window[9]
    slow setup  42.3  u_tile_control.next_column[1] -> u_warp.low_position[0][7]
    slow setup  56.5  u_read_aligner.operand_fraction[2] -> u_cost_array...difference[3][7]

Not run in this pass: DRC and LVS decks, IR drop, the sign-off clocks check,
and any sign-off check on the top. The kit has no antenna rules, and no metal
fill was added.
