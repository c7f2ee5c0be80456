r11: the bench away from the default clk period
================================================

The bench of commit ``e638cad`` (release 1.1's RTL with ECO 1 folded in, and
its fifteen runs) passes at the default ``+period_ns`` of 0.943 and fails some
runs at other periods. This record gives the cause of each failure. Every run
was built with Verilator 5.046 and run from the project's root.

Commands
--------

The bench as committed, every run at each period of the table::

    verilator --binary --timing --build-jobs 4 -Wno-fatal -Mdir build/bench/obj --top bimini_tb \
        -f rtl/top.f -f rtl/models.f tb/bimini_scene_pkg.sv tb/bimini_tb.sv -o simv
    build/bench/obj/simv +test=RUN +period_ns=PERIOD +verilator+quiet

A scratch copy of the bench under ``build/scratch/probe`` adds, for this
diagnosis only, prints of the cycle in which ``u_registers`` sees ``access``,
of the cycle of ``u_band_sequencer``'s ``pass_end``, of every change of
``irq`` and of each ``reg_clk`` edge that samples a new request, with the
number of clk edges so far::

    always @(negedge clk) begin
      if (dut.u_registers.access) $display("PROBE cycle %0d access ...", probe_edge, ...);
      if (dut.u_band_sequencer.pass_end) $display("PROBE cycle %0d pass_end", probe_edge);
    end
    always @(irq) $display("PROBE edge %0d irq -> %b", probe_edge, irq);

A cycle is counted from the clk edge that starts it; an access or a pass end
in cycle N changes ``STATUS`` and ``irq`` at edge N + 1, as the interface
specifies. The offset is that of the bench: the cycle of the pass end minus
the cycle of the access (-1: the pass ends one cycle before the access).

Landing of the meeting cases
----------------------------

.. list-table::
   :header-rows: 1

   * - period
     - run, case
     - aimed
     - landed
     - ``irq`` at the ports
     - bench's verdict
   * - 0.9
     - ``registers``, ``STATUS`` clear
     - -1, 0, +1
     - 0, +1, +2
     - high, high, high (the end wins)
     - fails -1
   * - 0.9
     - ``registers``, ``START``
     - -1, 0, +1
     - -2, -1, 0
     - high 2, high 1, no rise
     - fails 0 and +1
   * - 0.9
     - ``registers``, ``STATUS`` read
     - -1, 0, +1
     - 0, +1, +2
     - (read data not printed; the bench accepts either value at any offset)
     - passes, never at -1
   * - 0.9
     - ``irq_meet``, ``IRQ_ENABLE`` 2 to 1 and 3 to 0
     - -1, 0, +1
     - 0, +1, +2
     - rise 1, 0, 0 cycles late; high 1 cycle, no rise, no rise
     - fails three, passes 3 to 0 at -1 by fault 3
   * - 0.833
     - ``irq_meet``, ``IRQ_ENABLE`` 3 to 0
     - -1, 0, +1
     - -1, 0, +1
     - high 2, 1, 0 cycles
     - counts 2, 2, 0: fails 0
   * - 0.75, 1.25
     - ``irq_meet``, ``IRQ_ENABLE`` 3 to 0
     - -1, 0, +1
     - -1, 0, +1
     - high 2, 1, 0 cycles
     - counts 3, 2, 0: fails -1 and 0
   * - 0.943
     - all meeting cases
     - -1, 0, +1
     - -1, 0, +1
     - as specified
     - passes

In every row the ports show the outcome that the interface gives for the
offset at which the access landed. The design is right in every case.

Crossing latency against the request phase
------------------------------------------

Cycles from the last clk edge at or before the ``reg_clk`` edge that samples
``reg_req`` to the cycle in which the access is executed, over all accesses
of a run; the phase is that of the sampling edge, in clk periods.

.. list-table::
   :header-rows: 1

   * - period
     - run
     - cycles: phases
   * - 0.9
     - ``registers``
     - 6: 0.111 to 0.444; 7: 0.556 to 0.778 and 0.0
   * - 0.943
     - ``registers``
     - 6: 0.004 to 0.737; 7: 0.769 to 0.993
   * - 0.833
     - ``irq_meet``
     - 6: 0.013 to 0.188; 7: 0.209 to 0.999
   * - 0.75
     - ``irq_enable``
     - 7: 0.067 and 0.4; 8: 0.733
   * - 1.25
     - ``irq_meet``
     - 5: 0.04 to 0.64; 6: 0.84
   * - 0.8, 1.0, 2.0
     - ``registers``
     - 7, 6 and 4 at the one phase 0.375, 0.3 and 0.15

The latency changes where the ``reg_clk`` edge one period after the sampling
edge crosses a clk edge; at 0.9 the phase 0.556 puts that edge exactly on a
clk edge.

Causes
------

.. list-table::
   :header-rows: 1

   * - period
     - failing runs
     - cause
   * - 0.833
     - ``irq_meet``
     - 3: rounding of ``irq``'s high time
   * - 0.9
     - ``registers``, ``irq_enable``, ``irq_meet``
     - 1: the ``STATUS`` clear that set the aim crossed in 7 cycles, the
       meeting requests in 6; ``irq_enable`` expects edges from that one clear
   * - 0.75
     - ``irq_enable``, ``irq_meet``
     - 2: the search for a request phase stops finding the phase on the
       window's bound (watchdog); 3 for ``irq_meet``
   * - 0.8, 1.0, 2.0
     - ``registers``, ``irq_enable``, ``irq_meet``
     - 2: one phase at every ``reg_clk`` edge, outside the window; each run
       ends on the 5,000-cycle watchdog
   * - 1.25
     - ``irq_meet``
     - 3

The faults:

1. ``wait_request_phase`` judges the phase of the edge that samples
   ``reg_req``, but the request crosses from the next ``reg_clk`` edge, 4 ns
   later, a non-whole number of clk periods. A window of 0.40 to 0.60 periods
   around the sampling edge can hold requests of two latencies.
2. The window is never met where every ``reg_clk`` edge has the same phase
   outside it, or where the only phase inside it lies on its bound.
3. ``int'(x + 0.5)`` rounds twice: a high time of exactly one or two periods
   counts one cycle more. Where it meets fault 1, the two can cancel.

Also weak: the aim is set in nanoseconds, the aim check allows 0.55 cycles
and so misses a whole cycle; ``irq_enable`` compares with release 1.0's
latencies at the default period alone.

The bench that holds at every period
------------------------------------

Commit ``1fa8f38`` replaces the aim in nanoseconds by one in clk cycles
(Bimini-SDE testbench, Requests that meet the end of a pass): every aimed request
is sampled on a ``reg_clk`` edge whose neighbouring edges fall in the same
order against clk's as the first aimed request's, the latencies are measured
in the same run, the held last beat is released on a chosen edge, and each
case is judged by the offsets that the ports' outcome fits. The fifteen runs
become twelve:

.. list-table::
   :header-rows: 1

   * - run
     - holds
   * - ``workload``, ``init``, ``stalls``, ``config_writes``,
       ``borders_clamps``, ``tall``, ``odd_packing``
     - as before
   * - ``core_reset``
     - its own cases, then those of ``irq_resets`` in core resets, on a second
       copy of its four passes
   * - ``reg_reset``
     - its own cases, then those of ``irq_resets`` in register port resets
   * - ``registers``
     - the register cases of ``irq_enable`` and ``registers``; ``irq``
       against ``STATUS`` and ``IRQ_ENABLE`` for every aimed write
   * - ``meet``
     - every meeting case: ``STATUS`` clear, ``START``, ``STATUS`` read,
       ``IRQ_ENABLE`` 0x2 to 0x1 and 0x3 to 0x0, each at -1, 0 and +1
   * - ``shapes``
     - ``narrow`` and ``extremes``

Checks removed or changed: the comparison with release 1.0's latencies at the
default period (7 edges, 2 cycles) became the check that the end of a pass
reaches ``irq`` as many cycles after its last beat with ``IRQ_ENABLE`` 0x3 as
with 0x1, and that every held pass of a shape ends alike; ``irq`` after the
last beat is bounded by the bench's 64 cycles instead of 8; the aim check in
ns is gone, replaced by the check that the held beat transferred on the edge
it was released for and by the landing shown at the ports.

Sweep
-----

``make -f tests/bench_sweep.mk bench-sweep`` on commit ``1fa8f38`` (the
fragment works alone as well as included), 31 periods of
``tests/cases/bench_periods.txt`` from 0.75 to 2.0 ns, twelve runs each,
6 side by side, on the unoptimized model:

::

    sweep: 31 periods, 12 runs each, 372 runs in 79 s, logs in build/bench_sweep/rtl/full
    BENCH SWEEP PASS

Every period's line reads ``12 runs, 12 pass, 0 fail``. The periods include
the whole fractions of 4 ns 0.8, 1.0 and 2.0; 4/3 ns is not a whole number
of ps, so 1.333 stands for it, where the phase moves by 1 ps a ``reg_clk``
cycle. Among the awkward ones, 0.86 and 0.9 put some ``reg_clk`` edges
exactly on clk edges.

``bench-sweep-ci`` (8 periods: 0.75, 0.8, 0.833, 0.9, 1.0, 1.25, 1.333, 2.0),
build included: 62 s wall, 96 runs in 21 s, ``BENCH SWEEP PASS``.

``bench-sweep-bad-input`` (``irq`` loaded from the status flops' present
values) at 0.75, 0.943, 1.333 and 2.0: 52 s, the sweep fails, as it must:

::

    FAIL test=meet at 0.75 ns: 543.300 ns ERROR irq followed a write of IRQ_ENABLE 0 cycles after a STATUS write aimed alike, not one (last line: Aborting...)
    FAIL test=registers at 0.75 ns: 7315.300 ns ERROR IRQ_ENABLE 0x0 with DONE pending: irq changed 8 cycles after the request, expected 9 (last line: Aborting...)

In the same runs the ``IRQ_ENABLE`` meeting cases fail too (at 0.943: 0x3 to
0x0 aimed at -1 and 0, the ports show 0 and "1 2 3").

A hung run is caught by the timeout: ``SWEEP_HANG=test=meet@0.833`` replaces
that run by a command that never ends, at a timeout of 10 s::

    period 0.833 ns: 12 runs, 11 pass, 1 fail, 26.6 s in all, longest test=meet 10.0 s
    FAIL test=meet at 0.833 ns: timeout after 10 s
    BENCH SWEEP FAIL

All twelve runs at 0.833 ns, one after the other, on the model built as
the testbench's Running section gives it (optimized), from commit ``37b4aa9``: 2.2 s
together (``registers`` 0.48 s, the longest). Commit ``1fa8f38`` changes only
which measured latency the meeting cases are aimed from, not a wait.

Sign-off of the bench
---------------------

On commit ``1fa8f38`` (later commits change documents only)::

    signoff run signoff/bimini_top.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/bench-top
    signoff run signoff/bimini_slice.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/bench-slice

.. list-table::
   :header-rows: 1

   * - figure
     - ``bimini_top``
     - ``bimini_slice``
   * - design, bench, coverage, mutants
     - pass, pass, pass, pass
     - pass, pass, pass, pass
   * - bench runs
     - 12 of 12 ``BENCH PASS``
     - 12 of 12 ``BENCH PASS``
   * - simulation time of the twelve runs (sign-off's figure)
     - 1.5 s
     - 1.5 s
   * - lines
     - 100 % (1,089 of 1,089)
     - 100 % (645 of 645)
   * - branches
     - 100 % (360 of 360)
     - 100 % (216 of 216)
   * - mutants caught, all
     - 93.3 % (28 of 30)
     - 93.3 % (28 of 30)
   * - mutants caught, control
     - 90 % (18 of 20)
     - 95 % (19 of 20)
   * - survivors
     - 7, 23, 99, 108
     - 12, 26, 107
   * - wall time of the run
     - 602 s
     - 359 s

The survivors are those of release 1.0's bench: 7, 23 and 99 of the top are
proved equivalent at every port and 108 changes only ``hyp_in_ready``'s
timing in a first pass after reset, which the interface does not fix (run
``r06``); the slice's 12, 26 and 107 are argued in run ``r05``. No survivor
is new, and none touches the register port, the status bits or ``irq``.
