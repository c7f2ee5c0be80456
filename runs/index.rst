Runs
====

One row a run that decided something. Slack is in ps at SS unless marked,
with 5% OCV and 30 ps of setup uncertainty; hold is the worst of SS and FF.
Cell counts include buffers. Every SRAM figure rests on the kit's typical-only
view, derated by 10%, so timing next to the SRAMs is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - :doc:`r01_first_synthesis`
     - slice
     - synthesis
     - +3 (estimate)
     - 0
     -
     -
     -
     - 21,951
     -
   * - :doc:`r01_first_synthesis`
     - spine
     - synthesis
     - +6 (estimate)
     - 0
     -
     -
     -
     - 10,815
     -
   * - :doc:`r02_placement`
     - slice
     - detailed placement
     - +31.2
     - 0
     - not judged
     -
     -
     - 26,281
     - 4,951
   * - :doc:`r02_placement`
     - top
     - detailed placement
     - +87.3
     - 0
     - not judged
     -
     -
     - 14,022 (spine)
     -
   * - :doc:`r03_first_route`
     - slice
     - routed, filled, GDS
     - +38.8
     - 0
     - +9.4 (FF)
     - 0
     - 0 (router)
     - 31,486
     - 5,252
   * - :doc:`r03_first_route`
     - top
     - routed, filled, GDS
     - +92.6
     - 0
     - +9.7 (FF)
     - 0
     - 0 (router)
     - 18,073 (spine)
     - 2,769
   * - :doc:`r04_slice_signoff`
     - slice
     - full sign-off, second run
     - +69.5
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 31,280
     - 5,261
   * - :doc:`r04_slice_signoff`
     - top
     - routed, filled, GDS (rebuilt with the slice)
     - +54.2
     - 0
     - +10.4 (FF)
     - 0
     - 0 (router)
     - spine
     - 2,663
   * - :doc:`r05_full_signoff`
     - slice
     - whole sign-off, SIGNOFF PASS
     - +42.9
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 31,180
     - 5,230
   * - :doc:`r05_full_signoff`
     - top
     - whole sign-off, failed drc
     - +39.7
     - 0
     - +14.8 (FF)
     - 0
     - 5,637 (pending)
     - 18,132 (spine)
     - 2,739
   * - :doc:`r06_link_budgets`
     - top
     - trials to global route and routed, flat timing
     - +41.2 (flat, trial E)
     - 0
     - +7.2 (flat, FF)
     - 0
     - 0 (router)
     - spine
     -
   * - :doc:`r07_release`
     - slice
     - clean rebuild, whole sign-off, SIGNOFF PASS
     - +92.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 31,324
     - 5,255
   * - :doc:`r07_release`
     - top
     - clean rebuild, whole sign-off, open only the pending drc row
     - +59.5
     - 0
     - +14.8 (FF)
     - 0
     - 8,912 (pending)
     - 20,636 (spine)
     - 2,935
   * - :doc:`r08_release`
     - slice
     - clean rebuild of the release commit, whole sign-off, SIGNOFF PASS; figures equal to ``r07``'s
     - +92.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 31,324
     - 5,255
   * - :doc:`r08_release`
     - top
     - clean rebuild of the release commit, open only the pending drc row; hand-off's seven checks pass
     - +59.5
     - 0
     - +14.8 (FF)
     - 0
     - 8,912 (pending)
     - 20,636 (spine)
     - 2,935
   * - :doc:`r09_eco1`
     - ECO top
     - ECO 1 on a copy of ``r08``'s build; sign-off run in parts, no clean release run yet
     - +59.8
     - 0
     - +15.0 (FF)
     - 0
     - 8,912 (pending)
     - 20,686 (spine)
     - 2,939
   * - :doc:`r10_release`
     - slice
     - release 1.1 from a clean checkout, SIGNOFF PASS; databases equal to ``r08``'s
     - +92.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 31,324
     - 5,255
   * - :doc:`r10_release`
     - top 1.0
     - rebuilt in the same run, open only the pending drc row; databases equal to ``r08``'s
     - +59.5
     - 0
     - +14.8 (FF)
     - 0
     - 8,912 (pending)
     - 20,636 (spine)
     - 2,935
   * - :doc:`r10_release`
     - ECO top
     - release 1.1: ECO 1 on the rebuilt top, open only the pending drc row; hand-off's seven checks pass
     - +59.8
     - 0
     - +15.0 (FF)
     - 0
     - 8,912 (pending)
     - 20,686 (spine)
     - 2,939
   * - :doc:`r12_trial_833`
     - slice
     - trial at 833 ps: routed, filled, GDS and views; no sign-off (constraints stay at 943 ps)
     - +41.6
     - 0
     - +1.8 (FF)
     - 0
     - 0 (router)
     - 31,757
     - 5,303
   * - :doc:`r12_trial_833`
     - top
     - trial at 833 ps on the trial slice: routed, filled, GDS; flat timing +4.4 (SS) / +7.7 (FF)
     - +25.4
     - 0
     - +16.4 (FF)
     - 0
     - 0 (router)
     - 19,957 (spine)
     - 2,907
   * - :doc:`r13_main`
     - top, main line
     - the top built from release 1.1's sources, with the timing ECO in its final stage; open only the pending drc row
     - +32.5
     - 0
     - +16.0 (FF)
     - 0
     - 8,912 (pending)
     - 20,841 (spine)
     - 2,950
   * - :doc:`r15_release`
     - top, first build ``r14``
     - release 1.2's RTL from a clean checkout; sign-off open only on the pending drc row, hand-off timing check 22.7 ps over its 20 ps
     - +37.4
     - 0
     - +15.0 (FF)
     - 0
     - 8,912 (pending)
     - 20,554 (spine)
     - 2,951
   * - :doc:`r15_release`
     - top, release 1.2
     - with the spine's clock branch and the inputs in the timing ECO; open only the pending drc row; every hand-off check passes
     - +46.6
     - 0
     - +15.0 (FF)
     - 0
     - 8,912 (pending)
     - 20,554 (spine)
     - 2,951
   * - :doc:`r16_development_833`
     - slice
     - development builds at 833 ps: baseline, then the fixes; routed, filled, GDS; sign-off without ``--record``
     - +59.0
     - 0
     - +11.7 (FF)
     - 0
     - 0 (router)
     - 35,081
     - 5,605
   * - :doc:`r16_development_833`
     - top
     - the same, on the slice of the fixes; flat timing +22.5 (SS) / +11.2 (FF) on the router's parasitics
     - +36.1
     - 0
     - +10.7 (FF)
     - 0
     - 0 (router)
     - 21,289 (spine)
     - 3,007
   * - :doc:`r17_release`
     - slice
     - release 2.0 at 833 ps from a clean checkout, SIGNOFF PASS; databases equal to ``r16``'s
     - +61.3
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 35,081
     - 5,605
   * - :doc:`r17_release`
     - top
     - release 2.0, open only the pending drc row; every hand-off check passes; flat +28.2 (SS) / +8.5 (FF)
     - +37.7
     - 0
     - +18.1 (FF)
     - 0
     - 10,037 (pending)
     - 21,289 (spine)
     - 3,007
   * - :doc:`r18_development`
     - slice
     - area recovery in development: chains along the tree, hold margins by class, hold cells, SRAM clocks; SIGNOFF PASS at 55.8% utilization
     - +70.3
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 26,254
     - 4,871
   * - :doc:`r18_development`
     - top
     - the same; open only the pending drc row; flat +7.2 (SS) / +6.3 (FF)
     - +18.6
     - 0
     - +8.9 (FF)
     - 0
     - 10,013 (pending)
     - 19,477 (spine)
     - 2,842
   * - :doc:`r19_release`
     - slice
     - release 2.1 from a clean checkout, SIGNOFF PASS; 584 hold buffers (2.0: 9,370)
     - +70.3
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 26,254
     - 4,871
   * - :doc:`r19_release`
     - top
     - release 2.1, open only the pending drc row; every hand-off check passes; flat +12.0 (SS) / +6.3 (FF)
     - +22.4
     - 0
     - +8.9 (FF)
     - 0
     - 10,013 (pending)
     - 19,487 (spine)
     - 2,844
   * - :doc:`r20_development`
     - slice
     - power recovery in development: SRAM clock gates and bank reads by span, register groups behind gates, the gates' feed; SIGNOFF PASS, 69.11 mW
     - +69.1
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 25,879
     - 4,842
   * - :doc:`r20_development`
     - top
     - the same, the spine's gated winner buffers taken back; open only the pending drc row; 288.70 mW
     - +24.9
     - 0
     - +9.4 (FF)
     - 0
     - 9,328 (pending)
     - 19,278 (spine)
     - 2,811
   * - :doc:`r21_release`
     - slice
     - release 2.2 from a clean checkout, SIGNOFF PASS; 69.11 mW (2.1: 90.44)
     - +69.1
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 25,879
     - 4,842
   * - :doc:`r21_release`
     - top
     - release 2.2, open only the pending drc row; 288.70 mW (2.1: 374.32); flat +16.4 (SS) / +9.4 (FF)
     - +24.9
     - 0
     - +9.4 (FF)
     - 0
     - 9,328 (pending)
     - 19,278 (spine)
     - 2,811
   * - :doc:`r22_development`
     - top
     - slice queues, stream reset gate, shift clocks; first full run: open only the pending drc row, but the hand-off's timing check failed (views +32.8 ps from flat at SS); 289.98 mW
     - +42.3
     - 0
     - +9.4 (FF)
     - 0
     - 9,558 (pending)
     - 20,407 (spine)
     - 2,983
   * - :doc:`r23_release`
     - slice
     - release 2.3, release 2.2's layout built again, SIGNOFF PASS; 69.27 mW over the middle row step
     - +69.1
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 25,879
     - 4,842
   * - :doc:`r23_release`
     - top
     - release 2.3, the spine's clock branch slowed at the tree; open only the pending drc row; 289.98 mW; flat +31.6 (SS) / +9.5 (FF)
     - +26.2
     - 0
     - +0.5 (FF, shift)
     - 0
     - 9,584 (pending)
     - 20,891 (spine)
     - 3,027

The survivors of the top's mutants are examined in :doc:`r06_mutants`; the
port budget table of release 1.0 is :doc:`r08_budget_table`, with its
one-page summary :doc:`r08_budget_summary`; those of release 1.1 are
:doc:`r10_budget_table` and :doc:`r10_budget_summary`; those of the 833 ps
trial are :doc:`r12_budget_table` and :doc:`r12_budget_summary`; those of
release 1.2 are :doc:`r15_budget_table` and :doc:`r15_budget_summary`; those
of release 2.0 are :doc:`r17_budget_table` and :doc:`r17_budget_summary`;
those of release 2.1 are :doc:`r19_budget_table` and :doc:`r19_budget_summary`;
those of release 2.2 are :doc:`r21_budget_table` and :doc:`r21_budget_summary`;
those of release 2.3 are :doc:`r23_budget_table` and :doc:`r23_budget_summary`.

The bench's failures away from the default clk period, and their causes, are
in :doc:`r11_bench_periods`.
