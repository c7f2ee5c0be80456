.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets, one page
============================

Flat timing of the top of run r17, functional mode at SS and FF, over the four instances. The budget is the slice's input or output delay (-max / -min, ps) from the mean clock arrival at the instance's registers. The spine's share is the worst over the instances and bits, counted like the budget; for a group whose bits have two budgets the least margin stands in its place. The full table is in the run's budget table.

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
     - +242.3 (u_slice_2, SS)
     - +366.1 (u_slice_2, SS)
     - +128.4 (u_slice_3, FF)
     - +79.1 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +41.2 (u_slice_0, SS)
     - +362.5 (u_slice_3, SS)
     - +67.1 (u_slice_0, FF)
     - +33.0 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 350 / -50
     - +147.0 (u_slice_3, SS)
     - +321.0 (u_slice_3, SS)
     - +100.1 (u_slice_2, FF)
     - +68.6 (u_slice_2, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +220.5 (u_slice_2, SS)
     - +408.2 (u_slice_2, SS)
     - +136.0 (u_slice_0, FF)
     - +90.5 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 350 / -50
     - +165.5 (u_slice_2, SS)
     - +333.9 (u_slice_2, SS)
     - +109.2 (u_slice_0, FF)
     - +71.5 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +190.6 (u_slice_2, SS)
     - +390.7 (u_slice_2, SS)
     - +79.4 (u_slice_1, FF)
     - +42.2 (u_slice_1, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +171.5 (u_slice_3, SS)
     - +419.8 (u_slice_3, SS)
     - +94.7 (u_slice_0, FF)
     - +47.1 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 350 / -50
     - +187.7 (u_slice_2, SS)
     - +307.5 (u_slice_2, SS)
     - +109.9 (u_slice_0, FF)
     - +70.6 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +161.0 (u_slice_2, SS)
     - +426.7 (u_slice_3, SS)
     - +75.1 (u_slice_3, FF)
     - +39.6 (u_slice_3, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +159.5 (u_slice_3, SS)
     - +474.0 (u_slice_3, SS)
     - +88.1 (u_slice_1, FF)
     - +48.8 (u_slice_1, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +157.8 (u_slice_2, SS)
     - +487.2 (u_slice_0, SS)
     - +74.1 (u_slice_3, FF)
     - +39.4 (u_slice_0, FF)
   * - ``hout_data``
     - out
     - 350 / -50
     - +259.8 (u_slice_2, SS)
     - +216.8 (u_slice_2, SS)
     - +63.5 (u_slice_0, FF)
     - +40.5 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 350 / -50
     - +160.3 (u_slice_1, SS)
     - +314.9 (u_slice_1, SS)
     - +112.8 (u_slice_2, FF)
     - +74.8 (u_slice_2, FF)

No port has a negative slack or margin.
