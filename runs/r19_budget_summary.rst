.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets, one page
============================

Flat timing of the top of run r19, functional mode at SS and FF, over the four instances. The budget is the slice's input or output delay (-max / -min, ps) from the mean clock arrival at the instance's registers. The spine's share is the worst over the instances and bits, counted like the budget; for a group whose bits have two budgets the least margin stands in its place. The full table is in the run's budget table.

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
     - +226.1 (u_slice_2, SS)
     - +383.8 (u_slice_2, SS)
     - +115.2 (u_slice_1, FF)
     - +66.7 (u_slice_1, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +50.4 (u_slice_3, SS)
     - +319.7 (u_slice_2, SS)
     - +66.7 (u_slice_1, FF)
     - +32.4 (u_slice_1, FF)
   * - ``ctl_busy``
     - out
     - 350 / -50
     - +222.4 (u_slice_3, SS)
     - +325.1 (u_slice_3, SS)
     - +105.9 (u_slice_2, FF)
     - +97.2 (u_slice_0, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +175.6 (u_slice_2, SS)
     - +418.2 (u_slice_2, SS)
     - +105.8 (u_slice_1, FF)
     - +58.3 (u_slice_1, FF)
   * - ``feed_credit``
     - out
     - 350 / -50
     - +230.8 (u_slice_0, SS)
     - +299.5 (u_slice_0, SS)
     - +110.8 (u_slice_2, FF)
     - +99.2 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +179.7 (u_slice_2, SS)
     - +420.9 (u_slice_2, SS)
     - +63.7 (u_slice_3, FF)
     - +22.8 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +169.1 (u_slice_3, SS)
     - +441.3 (u_slice_1, SS)
     - +79.2 (u_slice_2, FF)
     - +38.6 (u_slice_2, FF)
   * - ``hin_credit``
     - out
     - 350 / -50
     - +246.3 (u_slice_2, SS)
     - +224.0 (u_slice_2, SS)
     - +121.3 (u_slice_0, FF)
     - +88.4 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +169.2 (u_slice_0, SS)
     - +435.7 (u_slice_0, SS)
     - +64.6 (u_slice_1, FF)
     - +27.5 (u_slice_0, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +166.5 (u_slice_3, SS)
     - +432.2 (u_slice_3, SS)
     - +66.7 (u_slice_0, FF)
     - +26.9 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +167.1 (u_slice_0, SS)
     - +423.7 (u_slice_0, SS)
     - +67.4 (u_slice_1, FF)
     - +27.9 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 350 / -50
     - +318.6 (u_slice_0, SS)
     - +140.5 (u_slice_0, SS)
     - +93.5 (u_slice_0, FF)
     - +87.5 (u_slice_1, FF)
   * - ``hout_valid``
     - out
     - 350 / -50
     - +254.2 (u_slice_0, SS)
     - +271.1 (u_slice_0, SS)
     - +111.1 (u_slice_1, FF)
     - +97.6 (u_slice_2, FF)

No port has a negative slack or margin.
