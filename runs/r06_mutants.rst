Surviving mutants of the top
============================

The sign-off command's mutation check of the top left four survivors in the
whole run of ``r05`` (93% of all mutants and 90% of the control mutants
caught). This record takes each of them in turn: what the mutant changes, why
the bench does not catch it, and the evidence. It closes with the slice's three
survivors of the same run, whose arguments the record of run ``r05`` gave
(Sign-off of both levels, flat timing and slice budgets, Slice), in the same
form. No RTL was changed, and no bench run was added: none of the four
can be caught by a check written from the specification.

.. list-table::
   :header-rows: 1

   * - survivor
     - draw
     - place
     - verdict
     - evidence
   * - 7
     - all
     - clock pin of the clock gate of feed-buffer entry 6, ``u_slice_0``
     - equivalent in cycle behavior at every port
     - proof ``beat_entry``; port traces; monitor
   * - 23
     - all
     - ``winner_row[3]``, ``u_slice_0``
     - equivalent in cycle behavior at every port
     - proof ``winner_row``; port traces; monitor
   * - 99
     - control
     - ``next_slot[1]``, ``u_slice_2``
     - equivalent in cycle behavior at every port
     - proof ``left_slot``; port traces; monitor
   * - 108
     - control
     - ``neighbor_read``, ``u_slice_0``
     - seen at ``hyp_in_ready`` as timing only; every value and every order
       at the ports unchanged
     - port traces; probe passes; monitor

How the mutants were examined
-----------------------------

The command builds one flattened netlist of the top from the RTL with every
mutant behind a select (``+signoff_mutant=N``), and describes each change by
the RTL line and the Yosys cell it alters. Two of the four act on a register's
output (pin Q of a ``$dff``). Since the command reads the RTL without merging
enables into the registers, a register's hold path is a multiplexer that reads
the same output, so the mutated bit also feeds back into the register.

Each mutant was made again by hand in a copy of the RTL outside the
repository, in all four slices at once, which is a superset of the command's
single instance. The bench's twelve runs were then made with Verilator on the
RTL, on each hand-made mutant, and on the command's own mutated netlist with
each of the four selected and with none. A trace module bound into the bench
wrote the time and the value of every port at every clock edge on which one
changed. The bench passed in all 120 runs, and every trace of every mutant
equals the RTL's, cycle by cycle.

A monitor bound into each slice of the unchanged RTL checked, through all
twelve runs, the condition that each argument below rests on, and counted how
often it was exercised. Three of the arguments are also proved on the slice
RTL as it stands (``make mutant-proofs``, ``tests/mutants``; see Proofs).

Survivor 7: the clock of feed-buffer entry 6
--------------------------------------------

.. list-table::
   :widths: 15 85

   * - mutant
     - ``rtl/common/bimini_clock_gate.sv:9``: the clock gate of beat entry 6 in
       the bank loader of ``u_slice_0`` gets the inverted clock at its ``CLK``
       pin.
   * - effect
     - The kit's gate holds its enable in a latch that is open while ``CLK``
       is low and passes ``CLK`` while the latch holds a one. With the
       inverted clock the latch is open while ``clk`` is high, and the gated
       clock rises at the falling edge of ``clk``. Entry 6
       (``bimini_bank_loader.sv``, lines 72 to 87) therefore takes
       ``feed_data`` half a cycle early, at the falling edge inside the cycle
       in which ``feed_valid && write_beat == 6``, instead of at the rising
       edge that ends it. Enable and data come from registers of ``clk``
       (``bimini_slice.sv``, lines 57 to 84; ``bimini_bank_loader.sv``, lines
       48 to 54), so the entry stores the same value, and differs from the
       RTL's only between that falling edge and the next rising edge.
   * - argument
     - The entry's only reader is the refill register (lines 108 to 111),
       clocked at the rising edge. It reads entry 6 as the low word of the
       right image at ``refill_line == 3`` with ``read_half`` 0. The mutant is
       seen only if entry 6 is written in the very cycle in which the refill
       reads it, and that never happens. The tile being refilled was complete
       before its commit (``tile_buffered``, lines 56 to 66;
       ``bimini_tile_control.sv``, line 140), and its line 3 is read five
       cycles after the commit (lines 143 to 153, 230 to 246, 394 and 395).
       The next write of entry 6 belongs to the tile after next, which needs
       the seventh credit released by this tile's own refill (lines 113 to
       130): the credits of line 0 enter ``pending`` two cycles after the
       commit and leave one a cycle from the fourth, the seventh no earlier
       than ten cycles after the commit; the spine brings a beat to the
       slice's pins four cycles after a credit at the earliest, and the slice
       writes it a cycle later, fifteen cycles after the commit against the
       read's five. A beat at the falling
       edge changes nothing outside functional mode either: ``scan_en`` is low
       in functional mode (Bimini-SDE interface, Ports), and the RTL has no
       scan chain (``bimini_slice.sv``, line 86).
   * - evidence
     - Proof ``beat_entry``: entry 6 is never written in the cycle in which
       the refill reads it, under the spine's credit protocol. Monitor: 2,342
       writes and 2,331 refill reads of entry 6 over the twelve runs and four
       slices, never in one cycle; the closest read after a write came 15
       cycles later, the closest write after a read 11 cycles later. Port
       traces equal to the RTL's in all twelve runs.

Survivor 23: bit 3 of the winner's row
--------------------------------------

.. list-table::
   :widths: 15 85

   * - mutant
     - ``rtl/slice/bimini_tile_control.sv:400``: ``winner_row[3]`` of
       ``u_slice_0`` inverted at the register's output.
   * - effect
     - ``winner_row`` takes ``tile_row`` at ``issue_end`` and holds otherwise
       (lines 400 to 408). The hold path reads the inverted bit, so after a
       load bit 3 reads inverted in the next cycle, right in the one after,
       and so on: it is right exactly at an even number of cycles after the
       last load.
   * - argument
     - The only other reader is the selector, which puts ``winner_row`` into
       the row field of ``hout_data`` when ``winner_ready`` is high
       (``bimini_selector.sv``, lines 100 to 114). ``winner_ready`` is
       ``issue_end`` ten cycles late: issue, offset, lane, read, data,
       operand, the two lane stages, the line sum and the tile sum are plain
       registers under the same reset (``bimini_warp.sv``, lines 241 to 255
       and 363 to 377; ``bimini_read_aligner.sv``, lines 77 to 91, 122 to 136
       and 149 to 163; ``bimini_cost_array.sv``, lines 47 to 85 and 102 to
       111; ``bimini_selector.sv``, lines 72 to 78), which is the winner loop
       of 10 cycles in the Bimini-SDE plan. No other ``issue_end`` falls
       between: the next tile commits at its predecessor's ``issue_end`` at
       the earliest (``slot_free``, line 139) and needs eight cycles to its
       first candidate's end; a propagation tile has five candidates (line
       311), and a one-candidate initialization tile commits only from cycle
       13 of the one before (``CYCLE_INIT_TAIL``), so two ``issue_end`` are
       at least 16 cycles apart. A new pass starts only after ``ctl_busy``
       has fallen (``bimini_band_sequencer.sv``, lines 57 to 80), which is
       after the band's last winner. So the row is always read ten cycles
       after its load, and bit 3 is right.
   * - evidence
     - Proof ``winner_row``: a copy of the mutated register beside the real
       one gives the same row whenever ``winner_ready`` is high. Negative
       control ``odd_distance``: the same comparison one cycle later fails,
       as it must. Monitor: all 4,630 winner loads of the twelve runs came
       exactly ten cycles after an ``issue_end``. Port traces equal to the
       RTL's in all twelve runs.

Survivor 99: bit 1 of the left-tile slot
----------------------------------------

.. list-table::
   :widths: 15 85

   * - mutant
     - ``rtl/slice/bimini_tile_control.sv:167``: ``next_slot[1]`` of
       ``u_slice_2`` inverted at the register's output.
   * - effect
     - ``next_slot`` counts tiles modulo 16 (lines 167 to 192); with the
       increment and the hold path reading the inverted bit, bit 1 toggles in
       every cycle without a tile load, so tiles get other slots, and two
       tiles in a row may get the same one. Its only reader is the warp's
       ``slot`` register, loaded at ``tile_load``
       (``bimini_warp.sv``, lines 102 to 105), which forms only the left-tile
       memory's address ``{slot, line}`` of the refill writes and the
       candidate reads (lines 352 to 360).
   * - argument
     - Each tile writes all four lines of its slot in its refill slot and
       then reads only lines that it has written itself, since the refill
       precedes the first candidate read and the next tile's load follows the
       last (the warp's own assertion, line 387, and ``slot_free``,
       ``bimini_tile_control.sv``, line 139). A read returns the last write
       to its address; all writes since the tile's load went to its own slot,
       and one of them wrote the line read, so the word read is the one that
       this tile's refill wrote, whatever the slot. The write data come from
       the bank loader and do not depend on the slot. This is the argument of
       the slice's survivor 12 below.
   * - evidence
     - Proof ``left_slot``: every left-tile read finds its line written since
       the last tile load. Monitor: all 93,392 left-tile reads of the twelve
       runs did. Port traces equal to the RTL's in all twelve runs.

Survivor 108: neighbor reads outside the schedule
-------------------------------------------------

.. list-table::
   :widths: 15 85

   * - mutant
     - ``rtl/slice/bimini_tile_control.sv:368``: in ``u_slice_0``,
       ``neighbor_read`` no longer requires ``!cfg_init && issuing``, so it
       is ``phase == PHASE_READ && candidate < 3 && following_exists``.
   * - effect
     - Extra hypothesis reads (lines 367 to 370) in two cases. In an
       initialization pass, the neighbor reads of candidates 0 to 2 are made
       although nothing takes their data. In a propagation pass, ``phase``
       rests at ``PHASE_END`` between tiles (lines 267 to 293) and is 0 only
       from a core reset to the first tile's issue, so the extra reads are
       those of cycles -1 to 1 of the first tile after a core reset, at the
       right neighbor in ``buffer_current``.
   * - argument
     - No value changes. The data of an extra read reach ``read_plane`` two
       cycles later, when neither ``own_plane`` nor ``source_plane`` loads it
       (``bimini_warp.sv``, lines 120 to 135; ``bimini_tile_control.sv``,
       lines 319 to 335), and an initialization pass takes no read data. No
       write is lost: the winner's write comes at cycle 8 and is off in the
       first tile and in initialization passes (line 389), and a queued input
       entry for the same buffer is held back by ``blocked``
       (``bimini_hypothesis_rows.sv``, lines 44 and 45) and written in a
       later free cycle, in order. An extra upper read in an initialization
       pass adds to ``pending`` (line 170), but a credit goes out only while
       ``reserved`` is below 4 (line 160), and nothing is popped in such a
       pass; only at ``WIDTH`` 1 can one more credit go out, which the spine
       counts, never uses in an initialization pass, and clears at the next
       start (``bimini_hypothesis_split.sv``, lines 81 and 224 to 239).

       Timing does change in one case. With ``HEIGHT`` 1, the first tile of
       slice 0 needs only row 0, so entries of row 0 for buffer 0 can still
       be queued during the extra reads; they are written up to three cycles
       later, the slice grants its next entry credit later, and the spine
       holds ``hyp_in_ready`` low for longer. With more rows the first tile
       commits only once row 1 has begun, rows 1 and 2 go to other buffers,
       and row 3 needs credits that only upper reads return. The
       specification bounds no timing of ``hyp_in_ready`` (Bimini-SDE
       interface, Hypothesis streams), so no check written from it can tell
       the two apart. The mutant stays a survivor.
   * - evidence
     - Port traces equal to the RTL's in all twelve runs; the bench never
       starts its first pass after a reset at ``HEIGHT`` 1 with more than
       five tiles. Two probe passes outside the repository, 40 x 1 and
       120 x 1 as the first pass after reset, show the difference, on the
       hand-made mutant and on the command's: every output beat right, the
       bench passing, the feature stream, the output stream, the register
       port and ``irq`` equal cycle by cycle, and ``hyp_in_ready`` alone
       differing. Of the 20 input beats of 40 x 1, 12 were accepted later, by
       at most two cycles; of the 60 of 120 x 1, 50. The 3 x 1 and 12 x 1
       probes show no difference. Monitor: 144 extra
       reads in propagation passes and 1,095 in initialization passes over
       the twelve runs; none met the winner's write, and none held back an
       entry in slice 0 (nine did in slices 1 and 3, where the mutant is
       not, without a change at the ports).

Slice survivors
---------------

The slice's own mutation check left three survivors in ``r05``. Their
arguments stand as the record of that run gave them; none was proved or traced
again here.

.. list-table::
   :widths: 15 85

   * - mutant
     - 12, left-tile address bit 4 stuck at 0.
   * - effect
     - Slots are folded onto one another, for every write and read alike.
   * - argument
     - The left-tile memory holds one tile at a time. A tile writes its four
       words in its refill slot and then reads only those words, both
       addresses coming from the same slot register, and the next refill
       starts only after the tile's last read. Each read still returns its
       own tile's word.
   * - evidence
     - The argument of run ``r05``; the proof ``left_slot`` above covers the
       same ordering at the top's slot register.

.. list-table::
   :widths: 15 85

   * - mutant
     - 26, a start no longer clearing ``previous_valid``.
   * - effect
     - ``previous_valid`` keeps its value across a start.
   * - argument
     - The flag is read only at a tile's cycle 8, and every tile load sets it
       again from ``started`` and ``!cfg_init``, so the first tile of a pass
       loads 0 whatever the start left.
   * - evidence
     - The argument of run ``r05``.

.. list-table::
   :widths: 15 85

   * - mutant
     - 107, ``!cfg_init`` stuck in the ``previous_valid`` logic.
   * - effect
     - ``previous_valid`` can be set in an initialization pass.
   * - argument
     - In an initialization pass the row buffers are written but never read,
       and a propagation pass reads an entry only after its own input has
       written it.
   * - evidence
     - The argument of run ``r05``.

Proofs
------

``make mutant-proofs`` runs ``tests/mutants/slice.sby`` with SymbiYosys and
Yices on the slice RTL as it stands: a harness drives ``bimini_slice`` and
reads its registers by name. It assumes the spine's side of every link: both
resets at the start, a configuration that a start accepts and that holds from
the start to the end of the pass, a start only to an idle slice, and feature
beats, hypothesis entries (none in an initialization pass) and winner credits
only against credits. The memories' read data are free, and each clock gate
passes the clock, since every register is on the one clock here and the gates
only gate data registers. For ``winner_row`` and ``left_slot`` the commit
conditions from other units (``tile_buffered``, ``written_row``,
``written_column``, the winner credit) are free as well, since the
properties must hold for any commit timing. The design's own assertions are
left out. Each proof is by k-induction at depth 40 with lemmas of the tile
schedule and the feed buffer, which are proved with it. Each task runs on one
thread; ``make -j 3 mutant-proofs`` took about nine minutes.

.. list-table::
   :header-rows: 1

   * - task
     - property
     - result
     - time
   * - ``winner_row``
     - the mutated ``winner_row`` equals the real one whenever the winner is
       loaded
     - proved
     - 8 min
   * - ``left_slot``
     - every left-tile read finds its line written since the last tile load
     - proved
     - 8 min
   * - ``beat_entry``
     - entry 6 is never written in the cycle in which the refill reads it
     - proved
     - 1 min
   * - ``reach``
     - the winner load, a read of line 3, the read of entry 6 and a write of
       entry 6 are reached
     - all four, within 40 cycles
     - under 1 min
   * - ``odd_distance``
     - the ``winner_row`` comparison one cycle later (must fail)
     - fails at step 24
     - under 1 min

The proofs hold the spine to its protocol only from the slice's reset on. In
the two cycles in which a core reset has reached the spine but not yet the
slices, the shadows may change under a busy slice; whatever the slice sends in
those cycles ends in link stages and buffers that the link reset clears, and
the merge's output side is already in reset (Bimini-SDE plan, Clocks, resets
and modes).

Weaknesses
----------

- Survivor 108 is not equivalent: it delays ``hyp_in_ready`` in the first
  pass after a core reset at ``HEIGHT`` 1, which no check from the
  specification can see.
- The proofs cover the slice under an assumed spine; that the spine keeps the
  assumptions rests on the spine's RTL as cited above, not on a proof of the
  top.
- The port traces compare the twelve runs at one simulator seed; the random
  gaps of ``stalls`` come from the seed.
