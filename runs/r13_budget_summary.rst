.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets, one page
============================

Flat timing of the top of run r13, functional mode at SS and FF, over the four instances. The budget is the slice's input or output delay (-max / -min, ps) from the mean clock arrival at the instance's registers. The spine's share is the worst over the instances and bits, counted like the budget; for a group whose bits have two budgets the least margin stands in its place. The full table is in the run's budget table.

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
     - +271.7 (u_slice_2, SS)
     - +461.9 (u_slice_2, SS)
     - +125.4 (u_slice_3, FF)
     - +77.3 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +36.5 (u_slice_2, SS)
     - +425.7 (u_slice_3, SS)
     - +71.5 (u_slice_3, FF)
     - +36.0 (u_slice_1, FF)
   * - ``ctl_busy``
     - out
     - 350 / 0
     - +268.4 (u_slice_0, SS)
     - +468.2 (u_slice_0, SS)
     - +103.8 (u_slice_3, FF)
     - +74.2 (u_slice_3, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +257.3 (u_slice_2, SS)
     - +451.6 (u_slice_2, SS)
     - +130.3 (u_slice_3, FF)
     - +70.9 (u_slice_3, FF)
   * - ``feed_credit``
     - out
     - 350 / 0
     - +265.2 (u_slice_2, SS)
     - +459.4 (u_slice_2, SS)
     - +110.5 (u_slice_3, FF)
     - +75.9 (u_slice_3, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +181.7 (u_slice_0, SS)
     - +522.6 (u_slice_1, SS)
     - +60.5 (u_slice_3, FF)
     - +22.3 (u_slice_3, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +169.8 (u_slice_3, SS)
     - +551.7 (u_slice_3, SS)
     - +74.5 (u_slice_0, FF)
     - +36.6 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 350 / 0
     - +275.3 (u_slice_2, SS)
     - +490.9 (u_slice_2, SS)
     - +84.9 (u_slice_3, FF)
     - +65.3 (u_slice_3, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +166.8 (u_slice_2, SS)
     - +545.4 (u_slice_2, SS)
     - +71.4 (u_slice_1, FF)
     - +33.9 (u_slice_1, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +169.4 (u_slice_2, SS)
     - +560.2 (u_slice_2, SS)
     - +75.4 (u_slice_1, FF)
     - +38.1 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +165.8 (u_slice_2, SS)
     - +534.2 (u_slice_2, SS)
     - +81.9 (u_slice_1, FF)
     - +38.8 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 350 / 0
     - +326.4 (u_slice_0, SS)
     - +255.2 (u_slice_2, SS)
     - +76.9 (u_slice_1, FF)
     - +54.0 (u_slice_2, FF)
   * - ``hout_valid``
     - out
     - 350 / 0
     - +277.0 (u_slice_2, SS)
     - +464.4 (u_slice_2, SS)
     - +100.4 (u_slice_0, FF)
     - +72.0 (u_slice_0, FF)

No port has a negative slack or margin.
