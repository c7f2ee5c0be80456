# Bench failures away from the default clk period: causes

Commit e638cad, Verilator 5.046. Every failing case of the table was traced to
the clk cycle in which `u_registers` executed the access and `u_band_sequencer`
ended the pass (run record r11).

**No design fault was found.** In every failing case the ports do what the
Bimini-SDE interface (Register port, Requests that meet) requires for the cycle
in which the access was actually executed. All failures come from three faults
of the bench:

1. **Request phase judged on the wrong edge.** `wait_request_phase` takes a
   request whose sampling `reg_clk` edge lies 0.40 to 0.60 of a clk period
   after a clk edge, so that all requests would cross in the same number of
   cycles. The crossing, however, starts one `reg_clk` cycle later (the front
   end registers `reg_req`, and the request level changes on the next edge), and
   4 ns is a non-whole number of clk periods. At 0.9 ns that edge lies 0.84 to
   1.04 periods after a clk edge, across the next clk edge, so requests in the
   window take 6 or 7 cycles. `registers` measured its `STATUS` clear at a
   7-cycle phase (request at 3765.3 ns, executed in cycle 4190) and aimed every
   meeting from it, while the meeting requests crossed in 6: each case was
   executed one cycle early, that is the pass ended one cycle later relative to
   the access than aimed (-1 landed at 0, 0 at +1, +1 at +2). The "aim check"
   (within 0.55 cycles, in nanoseconds) does not see a whole-cycle miss.
   Same cause: `irq_enable` at 0.9 ("expected on edge 9": the `IRQ_ENABLE`
   writes crossed one cycle faster than the measured clear, and `irq` changed one
   edge after a `STATUS` write executed in the same cycle would, as specified),
   and the `irq_meet` failures at 0.9.
2. **Search without an end.** At 0.8, 1.0 and 2.0 (whole fractions of 4 ns)
   every `reg_clk` edge has the same phase, 0.375, 0.3 and 0.15 of the period,
   outside the window; the search loops until the bench's 5,000-cycle watchdog
   ends the run (BENCH FAIL, no case judged). At 0.75 the three phases are
   0.067, 0.4 and 0.733; 0.4 sits on the window's bound, and floating-point
   rounding admits it early in `irq_enable` and rejects it from 6.65 us on, so
   that run also ends on the watchdog.
3. **Rounding of irq's high time.** `high_cycles = int'(x + 0.5)`: `int'`
   already rounds to nearest, so a high time that divides to exactly 1.0 or 2.0
   periods (0.75, 0.833, 0.9, 1.25) counts one cycle more. `irq_meet` at 0.75,
   0.833 and 1.25 landed exactly as aimed (-1, 0, +1), `irq` was high 2 and 1
   cycles at -1 and 0 as the specification requires, and the bench counted 3
   and 2. At 0.9 the two faults cancel once: `IRQ_ENABLE 3 -> 0` aimed at -1
   landed at 0, `irq` was high 1 cycle, and the bench counted 2 and passed it.

Weak points found on the way: the aim is computed in nanoseconds from latencies
measured once; `irq_enable` compares with release 1.0's latencies (7 edges,
2 cycles) at the default period only; `check_end` requires `irq` within 8
cycles of the last beat, a bound of the bench's own.

The new bench (task 2) aims in clk cycles from latencies measured in the same
run at an identical request phase, and judges every meeting case by the cycle
in which the ports show the access was executed.

## Follow-up

Offsets here are the bench's: the cycle of the pass end less that of the
access (-1: the pass ends first). In that sign a `STATUS` clear shows its
landing at -1 (`irq` high exactly one cycle) and not at 0 versus +1, and a
read shows -1 (`DONE`) and +1 (`BUSY`); the brief's list is the same with the
opposite sign.

The bench of commit 1fa8f38 aims in clk cycles and passes all twelve runs at
31 periods from 0.75 to 2.0 ns (run record r11). Still no design fault.
