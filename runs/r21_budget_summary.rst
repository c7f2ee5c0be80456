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
     - +263.0 (u_slice_2, SS)
     - +356.7 (u_slice_2, SS)
     - +129.4 (u_slice_3, FF)
     - +77.2 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +44.4 (u_slice_2, SS)
     - +296.9 (u_slice_2, SS)
     - +77.2 (u_slice_0, FF)
     - +31.8 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 350 / -50
     - +218.4 (u_slice_3, SS)
     - +273.6 (u_slice_3, SS)
     - +123.6 (u_slice_2, FF)
     - +84.3 (u_slice_2, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +264.0 (u_slice_2, SS)
     - +319.8 (u_slice_2, SS)
     - +156.0 (u_slice_3, FF)
     - +103.0 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 350 / -50
     - +211.1 (u_slice_3, SS)
     - +287.9 (u_slice_3, SS)
     - +121.5 (u_slice_1, FF)
     - +91.4 (u_slice_1, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +176.6 (u_slice_2, SS)
     - +433.5 (u_slice_1, SS)
     - +66.8 (u_slice_0, FF)
     - +23.5 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +165.2 (u_slice_1, SS)
     - +442.5 (u_slice_1, SS)
     - +80.7 (u_slice_0, FF)
     - +37.2 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 350 / -50
     - +237.6 (u_slice_2, SS)
     - +258.5 (u_slice_2, SS)
     - +115.8 (u_slice_0, FF)
     - +87.7 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +162.8 (u_slice_2, SS)
     - +455.4 (u_slice_1, SS)
     - +77.8 (u_slice_3, FF)
     - +36.1 (u_slice_0, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +175.4 (u_slice_2, SS)
     - +440.2 (u_slice_2, SS)
     - +83.1 (u_slice_0, FF)
     - +35.9 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +162.4 (u_slice_2, SS)
     - +420.7 (u_slice_0, SS)
     - +76.6 (u_slice_3, FF)
     - +36.9 (u_slice_3, FF)
   * - ``hout_data``
     - out
     - 350 / -50
     - +304.3 (u_slice_3, SS)
     - +188.2 (u_slice_1, SS)
     - +104.6 (u_slice_0, FF)
     - +79.2 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 350 / -50
     - +212.2 (u_slice_3, SS)
     - +278.6 (u_slice_0, SS)
     - +129.2 (u_slice_1, FF)
     - +94.4 (u_slice_1, FF)

No port has a negative slack or margin.
