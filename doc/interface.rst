Bimini-SDE interface
====================

Bimini-SDE refines slanted-plane disparity hypotheses for the 4x4-pixel tiles
of a rectified stereo pair. The SoC streams feature maps and last-pass
hypotheses in, configures and starts a pass over the register port, and reads
the updated hypotheses from the output stream. This document gives what is
seen at the ports and registers, and is the reference for the testbench. It
describes the main line, release 2.2, whose core clock runs at 833 ps
(1.2 GHz); releases 2.1 and 2.2 have release 2.0's ports and registers, cycle
for cycle, and lay them out anew (release 2.2 gates clocks inside the block,
which no port shows). At the ports it differs from release 1.2 only in that period,
which is 943 ps (1.06 GHz) in releases 1.0 to 1.2 (Clocks). Release 1.1 added
one register, ``IRQ_ENABLE``, to release 1.0 by ECO 1. With that register at
its reset value, every port behaves cycle for cycle as in release 1.0, except
that a read of its address returns its value.

Ports
-----

Every port is on the south edge of the spine. All streams use valid/ready on
``clk``: a beat transfers in a cycle in which both are high. A source never
drops valid or changes data before its beat transfers, except at a core reset
(Resets).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps (943 ps in releases 1.0 to 1.2)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, low active, asserted asynchronously, released through a synchronizer
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 4 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, same scheme as ``rst_n``
   * - ``feat_valid``, ``feat_ready``, ``feat_data``
     - in, out, in
     - 1, 1, 512
     - ``clk``
     - feature stream; bits [128s+127:128s] are the beat of slice s
   * - ``hyp_in_valid``, ``hyp_in_ready``, ``hyp_in_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - last-pass hypotheses, two a beat
   * - ``hyp_out_valid``, ``hyp_out_ready``, ``hyp_out_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - updated hypotheses, two a beat
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - ``reg_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - register acknowledge and read data
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, level, from a flop: high while a status bit that
       ``IRQ_ENABLE`` enables is set; at the reset value, end of pass, as in
       release 1.0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - ``clk``
     - scan shift; four chains; in functional mode ``scan_in`` is ignored and
       ``scan_out`` is low

Clocks
------

``clk`` runs at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C, and ``reg_clk`` at
4 ns. Every behaviour in this document is counted in ``clk`` or ``reg_clk``
cycles, and is the same at 833 ps as at the 943 ps of releases 1.0 to 1.2.
Only the times change, and the throughput in time rises by 943/833, 13.2%:

.. list-table::
   :header-rows: 1

   * - figure
     - cycles of ``clk``
     - 833 ps
     - 943 ps (releases 1.0 to 1.2)
   * - propagation tile, a slice, every tile after its first, with the streams at full rate
     - 24
     - 19.99 ns
     - 22.63 ns
   * - feature latency, beat accepted to the slices' input registers
     - 4
     - 3.33 ns
     - 3.77 ns
   * - bound on each path between ``reg_clk`` and ``clk``, and on the release of each reset
     - 1
     - 833 ps
     - 943 ps

The port timing is set in time and does not follow the period. The SoC's
share at the block's edge stays 470 ps at the feature ports, 425 ps at the
hypothesis ports and ``irq``, and 1.6 ns of ``reg_clk`` at the register port
(Bimini-SDE integration notes, Constraints and port budgets).

Image, bands and row steps
--------------------------

The image is ``WIDTH`` tiles wide (1 to 120, so up to 480 features) and
``HEIGHT`` tiles tall (1 to 255). Tile (tx, ty) covers feature columns 4tx to
4tx+3 and lines 4ty to 4ty+3. A feature is 64 bits, eight unsigned 8-bit
channels, with channel c in bits [8c+7:8c].

The tile rows are shared out into four bands in order, slice 0 at the top of
the image. With R = ``HEIGHT``, band s has n_s = floor(R/4) rows, plus one
if s < R mod 4, and starts at row f_s = n_0 + ... + n_(s-1). A pass runs
K = ceil(R/4) row steps. In row step k, slice s works on tile row f_s + k if
k < n_s, and is inactive otherwise. For example, R = 5 gives bands of 2, 1, 1
and 1 rows, row step 0 with all four slices active and row step 1 with slice
0 alone.

Feature stream
--------------

The feature stream carries exactly the beats of the current pass: K x
``WIDTH`` x 16 beats. ``feat_ready`` is low until the pass has started, and low
again from the acceptance of the pass's last beat until the next start, so
beats of the next pass wait at the port. It is also low while the stream is
out of credit.

Beats are sent by row step, then tile column, then 16 beats a tile. In row step
k and tile column tx, the 128-bit lane of slice s carries that slice's tile
(tx, f_s + k), and the lane of an inactive slice is ignored. Beat b (0 to 15)
of a tile holds two features, the lower column in bits [63:0]:

.. list-table::
   :header-rows: 1

   * - beats
     - image
     - line
     - columns
   * - 0 to 7
     - right
     - 4ty + floor(b/2)
     - 4tx + 2(b mod 2) and the next
   * - 8 to 15
     - left
     - 4ty + floor((b-8)/2)
     - 4tx + 2(b mod 2) and the next

Feature data of a beat reaches the input registers of all four slices exactly
4 cycles after the beat is accepted.

The three streams must be served independently of each other. The feature
stream runs at most two tiles ahead of the tile walk, so a source that holds
back the hypothesis input, or a sink that stops taking the output, until the
feature stream is complete stops the pass.

Hypothesis format
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [11:0]
     - ``d0``, disparity at the tile center
     - unsigned, 4 fraction bits (0 to 255.9375)
   * - [23:12]
     - ``a``, disparity change a pixel to the right
     - signed, 9 fraction bits; taken as clamped to [-1, 1 - 2^-9]
   * - [35:24]
     - ``b``, disparity change a line down
     - as ``a``
   * - [50:36]
     - ``cost``
     - unsigned, sum of absolute differences over the tile
   * - [53:51]
     - ``source``, candidate that won
     - 0 own, 1 right, 2 lower, 3 upper, 4 left, 5 initialization
   * - [61:54]
     - ``row``, the tile row ty
     - unsigned
   * - [63:62]
     - reserved
     - zero

The tile descriptor is ``source`` and ``row``. On input, ``cost`` and the
descriptor are ignored, since the engine scores every candidate again.

Hypothesis streams
------------------

The input stream carries last-pass hypotheses only. The SoC must therefore
read a pass's input from a buffer that the pass's output does not write.

Input. A propagation pass reads, for each slice, the rows from lo_s =
max(f_s - 1, 0) to hi_s = min(f_s + n_s, R - 1), which are its own band and
the row next to it on each side. A slice with n_s = 0 reads nothing. The
stream is sent in row slots i = 0, 1, ... up to the largest count of rows.
Slice s takes part in slot i if lo_s + i <= hi_s, and then receives row lo_s +
i. Within a slot the order is tile column first, then slice. The hypotheses are
packed two a beat, the first in bits [63:0]. If a slot holds an odd number, its
last beat carries the odd one in bits [63:0] and zero in bits [127:64]. An
initialization pass reads no hypotheses, and ``hyp_in_ready`` stays low. As
for the feature stream, ``hyp_in_ready`` is low until the pass has started and
from the acceptance of the pass's last input beat until the next start.

Output. Every pass writes one winner a tile. The output is ordered by row step,
then tile column, then over the active slices in slice order, and packed as the
input, with an odd last hypothesis of a row step alone in the low half of its
beat.

For example, with ``WIDTH`` = 3 and ``HEIGHT`` = 5, row step 0 gives 12
hypotheses in 6 beats: (0,0), (0,2), (0,3), (0,4), (1,0), (1,2) and so on,
written as (tx, ty). Row step 1 gives tiles (0,1), (1,1) and (2,1) in two
beats, the second with a zero upper half.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The SoC drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``, and
holds them until ``reg_ack`` rises. The block raises ``reg_ack`` once the
access has been executed in the core clock domain, with ``reg_rdata`` valid for
a read (zero for a write) and held until ``reg_ack`` falls. The SoC then drops
``reg_req``, and the block drops ``reg_ack``. A new request may start once
``reg_ack`` is low. Addresses are byte addresses of 32-bit registers; the low
two bits are ignored. An address outside the map reads zero, and a write to it
has no effect, but it is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CONTROL``
     - write
     - 0
     - [0] ``START``: starts a pass when written as 1 and the engine is idle; reads zero
   * - 0x004
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - [0] ``BUSY``; [1] ``DONE``, pass ended; [2] ``ERROR``, last start refused; each of ``DONE`` and ``ERROR`` drives ``irq`` when ``IRQ_ENABLE`` enables it
   * - 0x008
     - ``WIDTH``
     - read/write
     - 120
     - [6:0] tile columns, 1 to 120
   * - 0x00C
     - ``HEIGHT``
     - read/write
     - 90
     - [7:0] tile rows, 1 to 255
   * - 0x010
     - ``DISPARITY``
     - read/write
     - 0x01FF00
     - [7:0] ``dmin``; [15:8] ``dmax``; [23:16] ``dstep``
   * - 0x014
     - ``MODE``
     - read/write
     - 0
     - [0] pass kind: 0 propagation, 1 initialization
   * - 0x018
     - ``IRQ_ENABLE``
     - read/write
     - 0x1
     - [0] ``DONE_ENABLE``; [1] ``ERROR_ENABLE``; added in release 1.1 by ECO 1

Bits outside a register's fields read as zero and ignore writes, and ``BUSY``
can't be written.

A configuration write takes effect at the next start, because a start copies
every configuration register into shadow registers that the pass uses. A read
returns the register, not the shadow, so it shows a value written during a pass
at once. Writing ``START`` while ``BUSY`` is high has no effect. A start is
refused, and sets ``ERROR``, if ``WIDTH`` or ``HEIGHT`` is out of range, or if an
initialization pass has ``dstep`` = 0 or ``dmin`` > ``dmax``. A refused start
changes nothing else: ``DONE`` keeps its value, so ``DONE`` and ``ERROR`` can
both be set. An accepted start clears ``ERROR`` and ``DONE`` and sets
``BUSY``.

A pass ends in the ``clk`` cycle after the one in which its last output beat
transfers, and ``BUSY`` falls and ``DONE`` rises at the end of that cycle.
Writing ``STATUS`` with bit 1 set clears ``DONE``, and bit 2 clears
``ERROR``.

``irq`` is high while ``DONE`` and ``DONE_ENABLE`` are both set, or ``ERROR``
and ``ERROR_ENABLE``. It is the output of a flop of ``clk``, so it can't
glitch. The flop is loaded from the next values of the status bits, so a pass
end, a refused start or a ``STATUS`` write that clears a bit reaches ``irq`` at
the same ``clk`` edge as ``STATUS``. Since an accepted start clears both bits,
``irq`` is low throughout a pass. At the reset value of ``IRQ_ENABLE``,
``DONE_ENABLE`` alone, ``irq`` is ``DONE``: it rises at the end of a pass,
keeps its value at a refused start and falls when ``DONE`` is cleared, as in
release 1.0. A read of 0x018, which was outside the map in release 1.0 and read
zero, is the one access that differs.

``IRQ_ENABLE`` is not a configuration register and has no shadow: it acts at
once, during a pass too. It takes the new value at the end of the ``clk``
cycle in which the write is executed, and ``irq`` follows the new enables at
the next ``clk`` edge. ``irq`` thus follows a write of ``IRQ_ENABLE`` one
``clk`` cycle later than a write of ``STATUS``.

Requests that meet
~~~~~~~~~~~~~~~~~~

The register port executes one access at a time, so two accesses can't meet on
a register inside the block. The cases where a register access meets the
engine's own activity, or a status bit that is already set, have these
outcomes:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``START`` in the same cycle as the end of a pass
     - the pass ends first, so the start is accepted
   * - ``STATUS`` write clearing ``DONE`` in the cycle in which a pass ends
     - the end of the pass wins: ``DONE`` stays set, and so does ``irq`` if
       ``DONE_ENABLE`` is set (at the reset value of ``IRQ_ENABLE``, as in
       release 1.0)
   * - write of a configuration register during a pass
     - the register changes and reads back the new value; the pass keeps its shadow copy
   * - ``START`` while ``BUSY``
     - no effect, ``ERROR`` unchanged
   * - read of ``STATUS`` in the cycle in which a pass ends
     - the whole old value or the whole new value
   * - write of ``IRQ_ENABLE`` in the cycle in which a pass ends
     - ``DONE`` rises; ``irq`` follows the old ``DONE_ENABLE`` for one cycle,
       then the new one
   * - write of ``IRQ_ENABLE`` in the cycle in which a start is refused
     - can't happen: a start is refused in the cycle in which its own
       ``START`` write is executed, and accesses are executed one at a time;
       ``ERROR`` and, if ``ERROR_ENABLE`` is set, ``irq`` rise at that cycle's
       end
   * - ``STATUS`` write clearing an enabled status bit while the other bit is
       set and enabled
     - ``irq`` stays high
   * - ``STATUS`` write clearing a status bit whose enable is off while the
       other bit is set and enabled
     - ``irq`` stays high, unchanged

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer two ``clk`` or ``reg_clk`` cycles after the input
rises, then held for two more cycles of that clock.

Core reset (``rst_n`` low). The pass in progress is aborted, and the slices,
the spine, the configuration registers, ``IRQ_ENABLE`` and ``irq`` return to
their reset values. ``IRQ_ENABLE`` is then 0x1, so ``irq`` follows ``DONE``
alone, as in release 1.0. ``feat_ready``, ``hyp_in_ready`` and
``hyp_out_valid`` fall with ``rst_n``, without a clock edge, and stay low
until a new pass starts, so no stream beat transfers during the reset. Each
source then drops the beats of the aborted pass, so that the streams of the
next pass begin with its first beat. The register port keeps working. An
access that was executed before the reset is acknowledged once and never
repeated. An access is executed before the reset only in a
``clk`` cycle that ends by the second edge after ``rst_n`` falls; any other
waits and is executed from the cycle that begins at the fourth ``clk`` edge
after ``rst_n`` rises, so a read then returns the reset value.

Register port reset (``reg_rst_n`` low). Only the register front end and the
crossing into the core domain are cleared. ``reg_ack`` is low during the reset.
An access that was not yet executed is dropped. The reset reaches the core
side of the crossing two ``clk`` cycles late, so an access can still be
executed in a ``clk`` cycle that ends by the third ``clk`` edge after
``reg_rst_n`` falls, and it is then not acknowledged. The configuration
registers, ``STATUS``, ``irq`` and a running pass are not affected, nor is
``IRQ_ENABLE``, which is one of the core-side registers. A request may be
raised from the second ``reg_clk`` edge after ``reg_rst_n`` rises; the front
end takes it once it is out of reset, two edges later.

A stream beat may be offered in the first cycle after a start. The streams'
ready signals rise in the fifth ``clk`` cycle after the one in which the
``START`` write is executed, or later while a stream is out of credit.

Scan
----

In scan shift (``scan_en`` high, both clocks at 10 ns) the four chains run
from ``scan_in[i]`` to ``scan_out[i]`` through the spine and then through
chain i of every slice. ``rst_n`` and ``reg_rst_n`` must be held high in shift,
and the reset synchronizers are not on a chain. ``scan_out`` is low in
functional mode.
