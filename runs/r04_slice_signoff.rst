First full sign-off of the slice
================================

The sign-off command ran whole on the routed slice twice. The first run, on
the layout of commit ``fe7ce2d``, failed seven checks. Three had causes in the
layout or the configuration:

- ``rtl`` and ``equiv``: the left-tile memory's clock pin was hung on the
  nearest leaf of the register tree, which sat behind a feed-buffer clock gate
  (``u_read_aligner.u_left.u_macro/clk`` differed from the RTL, and 401
  registers fed by that memory were undecided). The leaf search now walks back
  to the clock port through buffers alone (commit ``a3a1d6c``).
- ``gatesim``, ``power`` and ``ir``: every gate-level run stopped with
  ``ERROR scan_out 0111 in functional mode``, because the slice's chain ends
  drove ``scan_out`` directly. The chain ends now pass an AND with
  ``scan_en`` (commit ``cfc9093``).
- ``structure``: bits 36 to 63 of ``hin_data`` are never read; they are now
  listed with their reason.

The second run, on the layout rebuilt at commit ``7d6c4b8``, passed every check
but three::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0..3]
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.53 % (at most 0.5), 3.71 mV at clkbuf_memory_u_read_aligner_g_bank_0__u_bank_u_macro
    ERROR record       runs/signoff.csv has no row for bimini_slice

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func SS
     - +43.2 ps
     - +69.5 ps
   * - hold slack, worst corner (FF)
     - +8.4 ps
     - +6.6 ps
   * - clock skew, latency
     -
     - 28 ps, 253 ps
   * - lines and branches covered
     -
     - 100%, 100%
   * - mutants caught (all, control)
     - passed
     - 90%, 95%
   * - power at the workload
     - not run
     - 80.1 mW (64.4 mW in the SRAMs)
   * - static drop, VDD
     - not run
     - 0.53%
   * - DRC (markers beyond a stock block's), LVS
     - 0, pass
     - 0, pass
   * - placed cells, utilization
     - 31,486, 57.4%
     - 31,280, 57.5%

The surviving mutants of the first run were a left-tile address bit stuck at
0 (the memory is written and read in the same tile at the same address, so no
test can see it), a bit of the warp's low column limit, and two conditions of
the tile controller's previous-tile flag. The last three have no test yet.

The remaining misses stand in ``signoff/pending``. The IR drop is 6% over the
slice's share, with the SRAM power at the specification's full activity. The
top has not been run through the sign-off command.
