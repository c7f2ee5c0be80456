.. Written by flow/budget_table.py from the flat timing runs in build/period_833/flat; do not edit.

Slice port budgets, one page
============================

Flat timing of the top of run r12, functional mode at SS and FF, over the four instances. The budget is the slice's input or output delay (-max / -min, ps) from the mean clock arrival at the instance's registers. The spine's share is the worst over the instances and bits, counted like the budget; for a group whose bits have two budgets the least margin stands in its place. The full table is in the run's budget table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - budget
     - worst spine share
     - worst flat setup slack
     - worst flat hold slack
     - least hold margin
   * - ``rst_n``
     - in
     - 325 / 0
     - +237.7 (u_slice_0, SS)
     - +376.3 (u_slice_0, SS)
     - +117.0 (u_slice_3, FF)
     - +73.6 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +62.5 (u_slice_2, SS)
     - +386.5 (u_slice_1, SS)
     - +71.8 (u_slice_1, FF)
     - +32.6 (u_slice_1, FF)
   * - ``ctl_busy``
     - out
     - 350 / 0
     - +303.4 (u_slice_2, SS)
     - +326.9 (u_slice_2, SS)
     - +98.3 (u_slice_1, FF)
     - +78.5 (u_slice_1, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +211.8 (u_slice_1, SS)
     - +415.7 (u_slice_1, SS)
     - +117.4 (u_slice_0, FF)
     - +66.4 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 350 / 0
     - +271.0 (u_slice_3, SS)
     - +349.0 (u_slice_3, SS)
     - +102.0 (u_slice_0, FF)
     - +71.5 (u_slice_0, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +160.2 (u_slice_3, SS)
     - +450.1 (u_slice_2, SS)
     - +61.4 (u_slice_1, FF)
     - +31.8 (u_slice_1, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +147.2 (u_slice_1, SS)
     - +472.3 (u_slice_1, SS)
     - +73.4 (u_slice_2, FF)
     - +36.8 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 350 / 0
     - +267.2 (u_slice_2, SS)
     - +364.9 (u_slice_2, SS)
     - +103.5 (u_slice_0, FF)
     - +75.7 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +150.1 (u_slice_0, SS)
     - +460.2 (u_slice_2, SS)
     - +64.8 (u_slice_1, FF)
     - +31.7 (u_slice_1, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +143.8 (u_slice_3, SS)
     - +501.2 (u_slice_1, SS)
     - +68.7 (u_slice_1, FF)
     - +36.7 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +148.8 (u_slice_0, SS)
     - +498.7 (u_slice_0, SS)
     - +63.3 (u_slice_3, FF)
     - +32.0 (u_slice_3, FF)
   * - ``hout_data``
     - out
     - 350 / 0
     - +345.1 (u_slice_2, SS)
     - +182.9 (u_slice_2, SS)
     - +69.7 (u_slice_0, FF)
     - +47.4 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 350 / 0
     - +296.3 (u_slice_2, SS)
     - +293.1 (u_slice_2, SS)
     - +113.9 (u_slice_0, FF)
     - +76.0 (u_slice_0, FF)

No port has a negative slack or margin.
