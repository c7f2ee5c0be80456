.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets, one page
============================

Flat timing of the top, functional mode at SS and FF, over the four instances. The budget is the slice's input or output delay (-max / -min, ps) from the mean clock arrival at the instance's registers. The spine's share is the worst over the instances and bits, counted like the budget; for a group whose bits have two budgets the least margin stands in its place. The full table is in the run's budget table.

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
     - +257.5 (u_slice_2, SS)
     - +353.5 (u_slice_2, SS)
     - +125.1 (u_slice_3, FF)
     - +74.0 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +38.7 (u_slice_1, SS)
     - +358.6 (u_slice_2, SS)
     - +61.1 (u_slice_1, FF)
     - +19.3 (u_slice_3, FF)
   * - ``ctl_busy``
     - out
     - 350 / -50
     - +289.2 (u_slice_2, SS)
     - +202.2 (u_slice_2, SS)
     - +121.0 (u_slice_0, FF)
     - +85.3 (u_slice_0, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +261.5 (u_slice_2, SS)
     - +334.7 (u_slice_2, SS)
     - +110.0 (u_slice_1, FF)
     - +63.0 (u_slice_1, FF)
   * - ``feed_credit``
     - out
     - 350 / -50
     - +228.0 (u_slice_3, SS)
     - +262.1 (u_slice_3, SS)
     - +119.5 (u_slice_2, FF)
     - +88.3 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +202.2 (u_slice_1, SS)
     - +388.5 (u_slice_1, SS)
     - +60.0 (u_slice_1, FF)
     - +20.9 (u_slice_1, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +171.8 (u_slice_0, SS)
     - +443.4 (u_slice_2, SS)
     - +61.1 (u_slice_3, FF)
     - +23.6 (u_slice_3, FF)
   * - ``hin_credit``
     - out
     - 350 / -50
     - +227.0 (u_slice_2, SS)
     - +270.8 (u_slice_2, SS)
     - +137.8 (u_slice_1, FF)
     - +107.9 (u_slice_1, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +186.4 (u_slice_2, SS)
     - +429.8 (u_slice_2, SS)
     - +65.3 (u_slice_3, FF)
     - +22.4 (u_slice_3, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +172.9 (u_slice_0, SS)
     - +433.6 (u_slice_1, SS)
     - +71.1 (u_slice_3, FF)
     - +29.9 (u_slice_3, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +177.0 (u_slice_0, SS)
     - +409.1 (u_slice_0, SS)
     - +62.2 (u_slice_1, FF)
     - +23.2 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 350 / -50
     - +313.1 (u_slice_0, SS)
     - +193.7 (u_slice_0, SS)
     - +101.2 (u_slice_3, FF)
     - +75.3 (u_slice_3, FF)
   * - ``hout_valid``
     - out
     - 350 / -50
     - +236.6 (u_slice_3, SS)
     - +253.7 (u_slice_3, SS)
     - +126.0 (u_slice_0, FF)
     - +89.4 (u_slice_0, FF)

No port has a negative slack or margin.
