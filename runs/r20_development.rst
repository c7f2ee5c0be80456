r20: power recovery, development builds
=======================================

These builds took release 2.1 to release 2.2 by recovering clock power that
does no work (Bimini-SDE plan, Power recovery). The function, the cycle
timing, the ports, the testbench, the limits, the outlines, the slice pins and
the port budgets stay as they are. Every figure here comes from run ``r19``'s
sign-off folders and databases or from the development builds below, at eight
layout threads unless a row names four; slack is in ps, setup at SS and hold
at FF, in the router's figures at the final stage unless a row says sign-off.
The reports named here are in ``runs/reports``.

What release 2.1 spends
-----------------------

``flow/power_breakdown.py`` on run ``r19``'s power folders
(``r19_slice_power.rst``, ``r19_top_power.rst``):

.. list-table::
   :header-rows: 1

   * - group, one slice
     - mW
   * - SRAM clock pins, 12
     - 38.75 (3.23 a macro, both edges of every cycle)
   * - SRAM other pins and leakage
     - 2.33
   * - the specification's fixed SRAM estimate
     - 31.70
   * - flops, 7,823
     - 8.29 (the 3,215 behind no gate 6.95)
   * - clock tree buffers
     - 2.76
   * - clock gates, 33
     - 0.02
   * - other logic, and the logic's leakage
     - 6.55, 0.04
   * - total, as sign-off's power figure
     - 90.44

The banks were accessed in 0.917 of the cycles, the left-tile memory in all,
the hypothesis rows in 0.042, 0.125 and 0.042. The top's 374.32 mW is four
slices and 12.57 mW of spine.

Steps on the slice
------------------

.. list-table::
   :header-rows: 1

   * - step
     - cell area um2
     - utilization
     - setup
     - hold
     - hold buffers
     - power, sign-off
   * - release 2.1 (``r19``)
     - 4,871.1
     - 55.84%
     - +63.7
     - +7.5
     - 584
     - 90.44 mW
   * - SRAM gates (``ICGx5`` at the pin, fed one level above the leaf) and bank reads by span
     - 4,920.8
     - 56.1%
     - +61.7
     - +12.6
     - 1,025
     -
   * - the gates ``ICGx8DC``
     - 4,915.4
     - 56.03%
     - +60.9
     - +7.8
     - 843
     - 69.74 mW
   * - twelve register groups behind gates
     - 4,879.2
     - 55.88%
     - +60.6
     - +6.0
     - 1,448
     - 69.02 mW
   * - the gates fed two levels above the leaf (four threads)
     - 4,848.7
     - 55.75%
     - +60.5
     - +12.1
     - 1,086
     - 68.95 mW
   * - the gated entries as registers of their own; chain exits weighted
     - 4,931.6
     - 56.1%
     - +63.4
     - +13.4
     - 2,043
     - 69.13 mW
   * - the gates beside their taps (four threads)
     - 4,885.1
     - 55.9%
     - +66.8
     - +12.1
     - 1,392
     -
   * - the gates beside their pins, each fed by a ``BUFx8`` beside a tap three levels up
     - 4,842.1
     - 55.72%
     - +63.8
     - +12.7
     - 743
     - 69.11 mW

SRAM gates. Into the 25 fF pin at SS, with 25 ps at the input, ``BUFx8`` takes
58.8 ps, ``ICGx5`` 69.4, ``ICGx5p33DC`` 55.0 and ``ICGx8DC`` 45.7 ps; ``ICGx1``
takes 193 ps and gives 385 ps of transition. With ``ICGx5`` the memories came
late against the registers that write them and 304 chains of hold buffers
ended at SRAM write data; ``ICGx8DC`` took 245. Fed two levels above the
leaf, the memories were clocked 32 ps ahead of the registers at FF and 93
write data bits needed hold buffers.

Bank reads by span. The sign-off power fell from 90.44 to 69.74 mW with the
gates and the span; the SRAM clock pins from 38.75 to 18.74 mW. A read
enables 4.46 banks on average at the workload (``make power-checks``), against
8.

Register groups. The twelve groups of the plan's table took the slice's
synthesis from 22,221 to 21,279 cells and 81 um2 less of enable multiplexers,
for 3 um2 of gates, and saved 0.72 mW at sign-off. Sign-off's RTL check then
failed to read the gated holding and queue entries, each written through its
own clock into one array, which it took for one memory of four write clocks;
each entry is now a register of its own.

The tree. With the gates at their pins and hung on their tap's net, up to
47 um of wire on that net slowed every leaf below the tap: all 60 latest
leaves of the slice lay under such a net, and the registers spread over
58.7 ps at FF (release 2.1: 27.3 ps), with 2,043 hold buffers. The gate beside
its tap cut the spread to 32.2 ps but gave the pins up to 131 ps of transition
at SS. A ``BUFx8`` of its own beside the tap, driving the wire to the gate
beside the pin, keeps the wire off the tree and the pin's edge sharp: the
registers spread over 21.7 ps, the memories are 23 to 41 ps ahead of them at
FF with 40 ps of transition at SS, and 58 write data bits need hold buffers
(``r21_slice_memory_clocks.rpt`` for the release).

The hold margin between gated branches. ``flow/hold_difference.py`` with the
netlist counts the ends between registers behind different gates apart. On
the last build the router read their hold at most 6.2 ps above sign-off, and
at most 2.8 ps on the 327 ends under 30 ps at sign-off (inside: 6.1 and
4.3 ps); the 5 ps inside margin stands for them.

Steps on the top
----------------

The spine's sixteen winner buffer entries (1,024 flops) behind gates moved
the top's placement so that ``hyp_in_valid`` reached the hypothesis split's
counters 94 ps later: -84.6 ps at global route, where the flow stops below
-20 ps; a copy of the same commit without them read -10.3 ps there. They are
clocked as in release 2.1 again, for about 1.8 mW.

The new slice's chain 0 ended at a port register 40 um from its exit, with
functional loads on its output: ``scan_out[0]`` took 79 ps more
clock-to-output than in release 2.1 (612.9 against 533.8 ps at SS), and
through the slice's timing view the top's path to its own ``scan_out[0]`` read
-227 ps at global route, so far out of reach that the top's repair gave up
early and left the links from the band sequencer to the slices at -52.5 ps. A
stronger end cell did not help (``BUFx4`` took 57.9 ps against ``BUFx2``'s
48.9 ps) and was taken back. The walk is now cut with the exit weighing four
times the entry, since a scan input is padded for hold far beyond its wire:
chain 0 ends 28.9 um from its exit, and the top routes at +29.1 / +9.6 ps.

The feature inputs. ``flow/feature_inputs.tcl`` on release 2.1's top shows the
feature feed's walk registers within 7.4 ps of the spine's mean arrival at SS,
with ``feat_valid`` at +26.1 ps, their least hold at FF 21.6 ps and
``feat_ready`` at +54.6 ps (router). On the last build they stand 4.8 to
5.7 ps after the mean, ``feat_valid`` at +41.7 ps, their least hold at
20.9 ps and ``feat_ready`` at +81.7 ps: clocking them at the mean would take
setup from ``feat_valid``, and clocking them later would take their hold under
the ports' 20 ps margin. The tree is not changed.

The last build is the release's: run ``r21`` rebuilt the same design and flow
files from a clean checkout.
