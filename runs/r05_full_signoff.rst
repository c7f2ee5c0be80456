Sign-off of both levels, flat timing and slice budgets
======================================================

Both levels were rebuilt from synthesis to GDS, the sign-off command ran whole
on each, and the top was timed flat with the slice's netlist and parasitics in
all four instances. The first layouts and runs come from the tree of commit
``dcf795f``; the final layouts, sign-off runs and flat runs, whose figures
close this record, from the tree of commit ``e5fe2c6``. Each step ran on 8
threads, the flat sessions on one each.

Slice
-----

The first run on the slice, with the layout of commit ``dcf795f``, closed both
misses of ``r04``. Each ``scan_out`` now leaves its ``scan_en`` gate through a
buffer of its own, and the M5 and M6 straps were widened from 0.12 and
0.288 um to 0.216 and 0.416 um, which took the static drop from 0.53% to
0.40% (VDD) and 0.45% (VSS). A second run with ``--record`` gave
``SIGNOFF PASS``.

Flat timing of that first top (below) then showed the slice port budgets too
tight at the north slices, and the slice was laid out again under the new
budgets. Its third run, on the final layout, passed whole::

    SIGNOFF PASS bimini_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  mutants      all: 93.333 % (at least 85), 28 of 30 caught; control: 95 %, 19 of 20 caught
    PASS  ir           drop/VDD 0.49514 % (at most 0.5), 3.47 mV at clkbuf_memory_u_read_aligner_g_bank_2__u_bank_u_macro
                       drop/VSS 0.48886 % (at most 0.5), 3.42 mV

The drop now passes by only 0.005 points: the new placement moved the worst
point to the clock buffer beside bank 2.

The surviving mutants of the earlier runs were looked at one by one. The
warp's column clamp (survivor 15) is now caught by a third pass of the bench
run ``borders_clamps`` at ``dmax`` 128 on a 40-tile image. Three survivors
can't be seen at the ports:

- 12, left-tile address bit 4 stuck at 0: the left-tile memory holds one tile
  at a time. A tile writes its four words in its refill slot and then reads
  only those words, both addresses coming from the same slot register, and
  the next refill starts only after the tile's last read. Stuck low, the bit
  folds a slot onto another for every write and read alike, so each read
  still returns its own tile's word.
- 26, a start no longer clearing ``previous_valid``: the flag is read only at
  a tile's cycle 8, and every tile load sets it again from ``started`` and
  ``!cfg_init``, so the first tile of a pass loads 0 whatever the start left.
- 107, ``!cfg_init`` stuck in the ``previous_valid`` logic: in an
  initialization pass the row buffers are written but never read, and a
  propagation pass reads an entry only after its own input has written it.

Top
---

The first whole run of the top, on the first routed top of this pass, failed
four checks:

- ``structure``: the two scan lockup latches, ``reg_rdata[31:24]``, which
  read zero, and the unread ``reg_addr[1:0]``, ``reg_wdata[31:24]`` and the
  cost and descriptor bits of ``hyp_in_data`` were not listed. They are now
  listed under ``[[allow]]`` with the interface's reasons.
- ``crossings``: the chain 0 lockup latch on ``reg_clk`` into
  ``u_slice_0.scan_in[0]`` (``clk``) had no entry. It is listed as scheme
  ``other``: the slice's ``scan_in`` reaches only scan-flop SI pins, which
  ``scan_en`` deselects in functional mode.
- ``equiv`` and ``rtl``: ``u_slice_0/scan_in[3:0]`` differed from the RTL,
  because the flow stitches the spine's chain ahead of the first slice. The
  RTL now passes ``scan_in`` to the first slice through an AND with
  ``scan_en``, so both are low in functional mode.
- ``ir``: VDD 2.25%, VSS 2.70% (18.9 mV in ``u_slice_2``) against 2.5%. Each
  16 um bump pad met only two M9 straps of its net at 8.64 um pitch, and the
  slices' M9 straps stopped short of the channels, so that the VSS bumps over
  one channel fed only the spine. The M8 and M9 straps now run at 5.28 um
  pitch (1.6 um wide, 1.04 um apart, the rule for wide metal), and the slices'
  M7 and M9 straps reach halfway into the channels: three feed points a bump.

Flat timing of that top read hold at FF 12 ps worse at the top's input port
registers than the router's own figures (-2.8 ps against +9.3 ps), so the top
is now repaired to a hold margin of 20 ps.

The final top, with the RTL gate, the new grid and the hold margin, ran whole
and passed every check but the deck::

    SIGNOFF FAIL bimini_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  drc          fail rule/M4.W.3: 5637 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                       at (120.13, 184.08) in bimini_top ... stock blocks have none
    PASS  ir           drop/VDD 1.6141 % (at most 2.5), 11.3 mV; drop/VSS 1.6484 % (at most 2.5), 11.5 mV
    PASS  levels       build/signoff/bimini_slice/report.json says PASS

Every M4.W.3 marker lies on an M4 supply bar of an SRAM inside a slice
(``make memory-markers``, which also fails on a list with one marker off the
bars). The slice's power vias land there, with the M4 enclosure as tall as the
bar, 96 nm, four times the minimum width. The kit's SRAMs have no layout; the
command takes them as their LEF pins in the slice's own run, whose sampled
windows show no such marker, but not inside a slice placed at the top. The
row stands in ``signoff/pending`` as a ``tool:`` row.

Flat timing
-----------

``flow/flat_timing.tcl`` links the top's routed netlist with the slice's in
all four instances, reads each level's extraction (one RC corner serves SS
and FF, as in sign-off), the top's constraints and propagated clocks, and
times one mode and corner a session. Its first run stopped at slice inputs
that nothing reads; a second shows that the kit's clock gate has no rising
clock arc once its test enable is held high, which left 18,432 slice
registers unclocked in shift mode. Shift mode therefore frees ``scan_en``
with no delay outside.

On the first top, every flat slack was positive in functional mode, but the
spine's share of the links at the north slices exceeded the slices' 300 ps
budgets by up to 247 ps (``cfg_*``), 158 ps (``hin_data``), 103 ps
(``ctl_busy``) and 90 ps (``hout_data``). Each budget is now the spine's worst
share over the four instances plus 25 ps, rounded up to 25 ps
(Bimini-SDE plan, Budgets).

On the final layouts both modes pass at both corners. Shift mode counts the
35,628 scan-enable pins apart, since ``scan_en`` is held high all through
shift. The budget table of these runs is ``r05_budget_table``.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - worst setup path
     - worst hold path
   * - ``func`` SS
     - +39.4
     - +29.7
     - ``u_slice_*/u_tile_control.phase[1]`` to ``u_warp.offset_window[9]``
     - ``feat_data[402]`` to ``u_feature_feed.port_data[402]``
   * - ``func`` FF
     - +230.8
     - +3.1
     - ``feat_valid`` to ``u_feature_feed.credit[5]``
     - ``scan_in[3]`` to ``u_hypothesis_merge.link_data[201]`` (SI)
   * - ``shift`` SS
     - +295.0
     - +31.1
     - ``reg_clk`` to ``clk`` crossings into ``u_registers``
     - slice SI paths
   * - ``shift`` FF
     - +629.5
     - +4.9
     - as at SS
     - as at SS

The mean clock arrival is 392.5 ps at the spine's registers and 377 to 383 ps
at the slices' (SS). The budgets derived from the first top do not hold on
the final one: the spine takes more than its budget on eight input groups, by
up to 94.6 ps on ``rst_n`` at ``u_slice_3``, and ``hout_data`` misses its hold
budget by 13.5 ps at ``u_slice_2`` (FF), though every flat slack is positive.
The top's flow times a link only in total, against the slice's view, so the
spine's share moved with the top's new placement and tree. The row
``slice_budgets`` in ``signoff/pending`` keeps this open: the top's flow must
hold the links to their budgets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (drc, pending)
   * - setup slack, func SS
     - +42.9 ps
     - +39.7 ps
   * - hold slack, worst corner
     - +7.7 ps (FF)
     - +14.8 ps
   * - static drop, worst rail
     - 0.495% (VDD)
     - 1.65% (VSS)
   * - power at the workload
     - 80.1 mW
     - 330.8 mW
   * - placed cells (without fill), cell area
     - 31,180, 5,230 um2
     - 18,132, 2,739 um2
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 93%, 95%
     - 93%, 90%
   * - SLVT share (routed floorplan check)
     - 6.9%
     - 4.6% (spine)
   * - scan chains (scan shift on the routed netlists)
     - 4, 7,823 flops, pass
     - 4, 35,496 flops, pass

The layout pictures are ``pictures/slice_final.png`` and
``pictures/top_final.png``.
