r13: the main line built from release 1.1's sources
=====================================================

The main line holds ECO 1 in its RTL and bench. This run builds both levels
from those sources and signs them off. The slice comes out byte for byte as
in releases 1.0 and 1.1. The top is a new implementation of release 1.1's
function, laid out by the flow from synthesis, which no release has signed
off. Its first build missed one slice port budget by 1.6 ps, and a timing
ECO in the top's final stage, added for that, closed it.

What was run
------------

Each step ran in a clean clone of the main line, with ``build/`` a link to an
empty folder and an empty ``HOME``, at the default thread counts (layout 8,
sign-off and synthesis 4).

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - command
     - result
   * - first build
     - ``9c6a504``
     - ``make -j3 layout-top``, then ``make -j3 signoff RUN_NAME=r13``
     - layout 8 min; sign-off and checks 135 min, all passed but the budget table: ``hout_data`` of ``u_slice_2`` took 351.6 ps of its 350 ps budget (margin -1.6 ps at SS)
   * - timing ECO
     - ``d4ef39c``
     - ``make layout-top``
     - every top stage ran again, equal up to ``route.def``; the final stage swapped 130 hold buffers (74 ``BUFx4``, 56 ``BUFx2``) from RVT to LVT on 81 endpoints
   * - top sign-off
     - ``d4ef39c``
     - ``signoff run signoff/bimini_top.toml --record -j 4``
     - ``SIGNOFF OPEN``, 29 checks passed, open only the pending drc row (84 min)
   * - slice function checks
     - ``d4ef39c``
     - ``signoff run signoff/bimini_slice.toml --only lock,design,bench,gatesim,coverage,mutants,faults --record -j 4 --out build/signoff/function-bimini_slice``
     - all pass (``faults`` not applicable: the slice lists none)
   * - own checks
     - ``d4ef39c``
     - ``make -j3 -o signoff-slice -o signoff-top -o handoff-slice signoff RUN_NAME=r13``
     - four-state reset, latencies, scan shift (4 chains), routed floorplan and scan check, frozen slice abstract, memory markers and the bench sweep pass; flat timing and the budget table as below

   * - function checks of both levels on the final bench
     - ``52559f4``
     - ``signoff run CONFIG --only lock,design,bench,gatesim,coverage,mutants,faults --record -j 4`` on the same build
     - all pass at both levels: top gatesim 24 of 24, faults 8 of 8, coverage 100% / 100%, mutants 93.3% / 90%; slice 93.3% / 95%; the recorded figures came out unchanged
   * - own checks and full sweep
     - ``0f05b47``
     - ``make -o signoff-slice -o signoff-top -o handoff-slice checks floorplan-check-routed frozen-abstract-routed bench-sweep``
     - all pass (6 min)

The bench changed after ``d4ef39c`` (the core reset judged at its third edge,
and the strict check of ``reg_ack`` behind a plusarg, design review row F1),
so the function checks of both levels ran again on the final bench.
``make port-reset-check`` fails on the design, as row F1 says.

The slice's full sign-off is that of the first build (``SIGNOFF PASS``, 28
checks passed). Its layout, constraints and views are the same at both
commits, and only the bench changed between them, so the slice's function
checks were run again at ``d4ef39c``; their figures are recorded.

Databases
---------

The slice's ``final.def`` and ``final.v`` are those of releases 1.0 and 1.1.
Every GDS is now written with zero time stamps: a second and a third write of
each level's GDS from the same database gave the same sum.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``bimini_slice/final.def``
     - 507b9004e9eade3720517883ae5853e1b0600f91959bc577347baba5baed6b4e
   * - ``bimini_slice/final.v``
     - d95a49864580792edc6577e1fd358813fdef049788f5ba771cb7fd92db99e0ed
   * - ``bimini_slice/final.gds``
     - c68f16dd41b62fa022bc3d634400388937a0aa58fced0652e3613b2ed42a0a64
   * - ``bimini_top/final.def``
     - 9144347e45d73f7d29ec4a59caa1598178d83c936ba0f8882d86861e77c425c4
   * - ``bimini_top/final.v``
     - 0358ea1a077770eeb620b5e80d1656a984a1fa208725664f43cbe7ebacdaab43
   * - ``bimini_top/final.gds``
     - 970de6339f2159092fce144208683be508161cdce236df952fe806f776a98302

All six sums compare across runs. The GDS sums of runs up to ``r10`` do not,
since their GDS held the write time.

.. image:: pictures/r13_top_final.png
   :width: 320

The budget miss and the timing ECO
----------------------------------

Flat timing of the first build on the sign-off extraction gave the spine
351.6 ps of ``hout_data``'s 350 ps budget at ``u_slice_2`` (SS). The
path from ``u_slice_2/u_selector.hout_data[29]`` to
``u_hypothesis_merge.link_data[157]`` runs through nine hold buffers
(``hold3386`` to ``hold11380``, ``BUFx4`` and ``BUFx2`` in RVT), 316 ps of
the spine's share. The router's own figures put the same paths at +12.6 ps of
setup, under the flow's 20 ps margin and 14 ps more than flat timing reads;
they were the top's worst paths at the final stage. Hold at FF on them read
+72 ps or more in the router, and flat timing gave the ports a hold margin of
+54 ps, so the buffers held more than hold needs.

The final stage of the top now runs ``flow/timing_eco.tcl`` before fill. It
times the routed top with the router's extraction, takes every endpoint of a
path from a slice output pin with less than 40 ps of setup at SS, and steps
the hold buffers on its worst path one flavor faster (RVT to LVT, then LVT to
SLVT), worst path first, keeping a swap only while the endpoint's hold stays
at 20 ps or more. A cell of another flavor has the same outline and pins, so
placement and routing are untouched; the DEF differs from the first build's
only in the swapped cells' masters.

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - with the timing ECO
   * - router, worst setup at SS (paths from slice pins)
     - +12.6 ps
     - +40.0 ps
   * - router, worst hold at FF
     - +17.7 ps
     - +17.7 ps
   * - hold buffers swapped
     - 
     - 130 (81 endpoints), none left without a candidate
   * - ``hout_data`` spine share, worst instance (flat, SS)
     - 351.6 ps (``u_slice_2``)
     - 326.4 ps (``u_slice_0``)
   * - least setup margin of the budget table
     - -1.6 ps (``hout_data``)
     - +23.6 ps (``hout_data``)
   * - least hold margin of the budget table
     - +22.3 ps (``feed_data``)
     - +22.3 ps (``feed_data``)

Sign-off
--------

::

    SIGNOFF PASS bimini_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record      (9c6a504)
    SIGNOFF PARTIAL bimini_slice (not signed off): 6 passed; not applicable: faults, record               (d4ef39c, function checks)
    SIGNOFF OPEN bimini_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record   (d4ef39c)

Excerpts of the top's report::

    PASS  slack: setup/func/SS 0.032531 ns, u_band_sequencer.first_row[24] to u_band_sequencer.input_rows[27];
            hold/func/FF 0.015973 ns, hyp_in_data[20] to u_hypothesis_split.port_data[20]
    PASS  gatesim: 24 of 24 items passed (the twelve runs on the synthesized and routed netlists)
    PASS  mutants: all 93.3 % (28 of 30), control 90 % (18 of 20); survivors 7, 23, 99, 108
    PASS  coverage: lines 100 % (1089 of 1089), branches 100 % (360 of 360)
    PASS  faults: 8 of 8 items passed
    PASS  ir: drop/VDD 1.6223 %, drop/VSS 1.6564 % (at most 2.5)
    OPEN  drc: fail rule/M4.W.3: 8912 of 'M4 vertical width may not be an even integer multiple of its minimum width'; 4794 s

The drc row is the pending M4.W.3 ``tool:`` row, tried again with the
sign-off command 1.6d: 8,912 markers, none off the SRAMs' supply bars by ``make memory-markers``, whose case with a marker off a bar failed, as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - main line (``r13``)
     - release 1.1 (``r10``)
   * - cells at synthesis of the spine
     - 10,886
     - 10,886
   * - placed cells, cell area of the spine
     - 20,841, 2,950.1 um2
     - 20,686, 2,939.4 um2
   * - setup at SS, hold at FF, top (sign-off, ``func``)
     - +32.5 ps, +16.0 ps
     - +59.8 ps, +15.0 ps
   * - setup at SS, hold at FF, top (sign-off, ``shift``)
     - +317.5 ps, +16.0 ps
     - +391.8 ps, +15.0 ps
   * - flat timing ``func``, SS setup / hold, FF setup / hold
     - +32.5 / +33.0, +212.0 / +8.5 ps
     - +54.9 / +33.0, +228.7 / +8.5 ps
   * - flat timing ``shift``, SS setup / hold, FF setup / hold
     - +317.5 / +33.0, +636.7 / +8.5 ps
     - +391.8 / +33.0, +666.0 / +8.5 ps
   * - static IR drop of the top, VDD / VSS
     - 1.62% / 1.66%
     - 1.62% / 1.66%
   * - power at the workload
     - 332.65 mW
     - 332.54 mW
   * - SLVT share of the spine
     - 10.6%
     - 10.2%
   * - coverage, lines and branches (both levels)
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - slice 93.3%, 95%; top 93.3%, 90%; survivors as in release 1.0
     - slice 93.3%, 95%; top 93.3%, 90%

Bench
-----

The bench's twelve runs (run record ``r11``) pass at every period of
``tests/cases/bench_periods.txt``: 31 periods from 0.75 to 2.0 ns, 372 runs in 93 s at six side by side, ``BENCH SWEEP PASS``. The eight faults of
``signoff/bimini_top.toml`` each fail the bench in the top's ``faults`` check.
