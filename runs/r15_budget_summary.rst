.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets, one page
============================

Flat timing of the top of run r15, functional mode at SS and FF, over the four instances. The budget is the slice's input or output delay (-max / -min, ps) from the mean clock arrival at the instance's registers. The spine's share is the worst over the instances and bits, counted like the budget; for a group whose bits have two budgets the least margin stands in its place. The full table is in the run's budget table.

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
     - +281.8 (u_slice_1, SS)
     - +458.2 (u_slice_1, SS)
     - +156.0 (u_slice_3, FF)
     - +107.5 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 225/325 / 0
     - margin +44.3 (u_slice_1, SS)
     - +440.1 (u_slice_1, SS)
     - +79.7 (u_slice_1, FF)
     - +38.2 (u_slice_3, FF)
   * - ``ctl_busy``
     - out
     - 350 / 0
     - +291.0 (u_slice_2, SS)
     - +451.0 (u_slice_2, SS)
     - +82.5 (u_slice_1, FF)
     - +56.4 (u_slice_1, FF)
   * - ``ctl_start``
     - in
     - 325 / 0
     - +260.8 (u_slice_1, SS)
     - +458.6 (u_slice_1, SS)
     - +161.8 (u_slice_0, FF)
     - +106.1 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 350 / 0
     - +248.1 (u_slice_2, SS)
     - +471.1 (u_slice_2, SS)
     - +78.3 (u_slice_0, FF)
     - +43.7 (u_slice_0, FF)
   * - ``feed_data``
     - in
     - 225 / 0
     - +180.0 (u_slice_0, SS)
     - +517.3 (u_slice_0, SS)
     - +81.2 (u_slice_3, FF)
     - +40.0 (u_slice_3, FF)
   * - ``feed_valid``
     - in
     - 225 / 0
     - +162.4 (u_slice_3, SS)
     - +560.0 (u_slice_2, SS)
     - +92.7 (u_slice_0, FF)
     - +51.9 (u_slice_1, FF)
   * - ``hin_credit``
     - out
     - 350 / 0
     - +262.5 (u_slice_2, SS)
     - +501.3 (u_slice_2, SS)
     - +73.2 (u_slice_1, FF)
     - +54.6 (u_slice_1, FF)
   * - ``hin_data``
     - in
     - 225 / 0
     - +173.6 (u_slice_0, SS)
     - +551.2 (u_slice_0, SS)
     - +80.3 (u_slice_1, FF)
     - +36.3 (u_slice_1, FF)
   * - ``hin_valid``
     - in
     - 225 / 0
     - +145.6 (u_slice_2, SS)
     - +588.0 (u_slice_3, SS)
     - +83.8 (u_slice_1, FF)
     - +43.3 (u_slice_1, FF)
   * - ``hout_credit``
     - in
     - 225 / 0
     - +153.7 (u_slice_2, SS)
     - +554.9 (u_slice_2, SS)
     - +88.4 (u_slice_3, FF)
     - +40.0 (u_slice_3, FF)
   * - ``hout_data``
     - out
     - 350 / 0
     - +324.1 (u_slice_0, SS)
     - +257.6 (u_slice_2, SS)
     - +59.3 (u_slice_3, FF)
     - +47.2 (u_slice_2, FF)
   * - ``hout_valid``
     - out
     - 350 / 0
     - +263.1 (u_slice_0, SS)
     - +476.1 (u_slice_0, SS)
     - +78.8 (u_slice_3, FF)
     - +51.7 (u_slice_2, FF)

No port has a negative slack or margin.
