.. Written by flow/budget_table.py from the flat timing runs in build/eco1/flat; do not edit.

Slice port budgets, one page
============================

Flat timing of the top of run r10, functional mode at SS and FF, over the four instances. The budget is the slice's input or output delay (-max / -min, ps) from the mean clock arrival at the instance's registers. The spine's share is the worst over the instances and bits, counted like the budget; for a group whose bits have two budgets the least margin stands in its place. The full table is in the run's budget table.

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
     - +229.8 (u_slice_0, SS)
     - +511.5 (u_slice_0, SS)
     - +122.4 (u_slice_3, FF)
     - +76.2 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +37.5 (u_slice_0, SS)
     - +450.7 (u_slice_1, SS)
     - +75.9 (u_slice_1, FF)
     - +39.3 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 350 / 0
     - +287.2 (u_slice_0, SS)
     - +455.3 (u_slice_0, SS)
     - +108.5 (u_slice_3, FF)
     - +81.6 (u_slice_3, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +207.2 (u_slice_0, SS)
     - +496.5 (u_slice_0, SS)
     - +131.9 (u_slice_3, FF)
     - +71.8 (u_slice_3, FF)
   * - ``feed_credit``
     - out
     - 350 / 0
     - +265.9 (u_slice_1, SS)
     - +453.9 (u_slice_1, SS)
     - +99.5 (u_slice_2, FF)
     - +64.9 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +189.9 (u_slice_1, SS)
     - +525.5 (u_slice_0, SS)
     - +69.5 (u_slice_0, FF)
     - +28.4 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +173.1 (u_slice_1, SS)
     - +543.0 (u_slice_1, SS)
     - +68.2 (u_slice_2, FF)
     - +29.1 (u_slice_2, FF)
   * - ``hin_credit``
     - out
     - 350 / 0
     - +302.3 (u_slice_3, SS)
     - +461.6 (u_slice_3, SS)
     - +89.8 (u_slice_0, FF)
     - +70.4 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +170.2 (u_slice_3, SS)
     - +540.9 (u_slice_1, SS)
     - +72.1 (u_slice_2, FF)
     - +29.1 (u_slice_2, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +162.9 (u_slice_1, SS)
     - +568.7 (u_slice_3, SS)
     - +70.8 (u_slice_0, FF)
     - +32.4 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +170.5 (u_slice_2, SS)
     - +547.7 (u_slice_2, SS)
     - +77.2 (u_slice_1, FF)
     - +35.1 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 350 / 0
     - +319.6 (u_slice_1, SS)
     - +266.0 (u_slice_1, SS)
     - +80.2 (u_slice_2, FF)
     - +62.0 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 350 / 0
     - +260.6 (u_slice_1, SS)
     - +483.2 (u_slice_1, SS)
     - +95.8 (u_slice_0, FF)
     - +67.4 (u_slice_0, FF)

No port has a negative slack or margin.
