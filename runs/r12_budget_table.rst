.. Written by flow/budget_table.py from the flat timing runs in build/period_833/flat; do not edit.

Slice port budgets against flat timing
======================================

The top is timed flat, with the slice's netlist and parasitics in u_slice_0, u_slice_1, u_slice_2, u_slice_3, at SS and FF in each mode, with the top's constraints and propagated clocks. All runs read one extraction of each level (build/period_833/bimini_top/final.spef, build/period_833/bimini_slice/final.spef, or files of the same content): the same wire RC serves SS and FF.

One row is a slice port, a bus or the configuration. The budget is the slice's input or output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. In func mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what the spine's side leaves of the budget: negative where the top takes more than the slice's constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last cell counts against the spine. A dash marks a port with no timed path.

func mode
---------

Whole design: SS setup +4.4 ps, hold +27.0 ps; FF setup +164.7 ps, hold +7.7 ps. Mean clock arrival (ps): SS spine 380.2, u_slice_0 398.7, u_slice_1 398.7, u_slice_2 402.9, u_slice_3 398.4; FF spine 238.2, u_slice_0 234.0, u_slice_1 236.2, u_slice_2 231.0, u_slice_3 235.9. Clock 833 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: inputs 0 to 325 ps, inputs 0 to 225 ps, inputs 0 to 325 ps, inputs 0 to 325 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, outputs 0 to 350 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, inputs 0 to 300 ps, outputs 0 to 300 ps.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - budget
     - u_slice_0
     - u_slice_1
     - u_slice_2
     - u_slice_3
     - worst setup slack
     - worst hold slack
     - worst margin, setup / hold
   * - ``rst_n``
     - in
     - 1
     - 325 / 0
     - | +376.3 / +138.5
       | (+87.3 / +89.6)
     - | +401.4 / +118.1
       | (+111.4 / +74.2)
     - | +378.8 / +138.4
       | (+92.7 / +91.6)
     - | +402.6 / +117.0
       | (+112.3 / +73.6)
     - +376.3 (u_slice_0, SS)
     - +117.0 (u_slice_3, FF)
     - +87.3 (u_slice_0, SS) / +73.6 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 225/325 / 0
     - | +396.9 / +74.7
       | (+62.8 / +40.1)
     - | +386.5 / +71.8
       | (+74.7 / +32.6)
     - | +397.4 / +71.9
       | (+62.5 / +38.0)
     - | +386.8 / +72.7
       | (+76.6 / +34.5)
     - +386.5 (u_slice_1, SS)
     - +71.8 (u_slice_1, FF)
     - +62.5 (u_slice_2, SS) / +32.6 (u_slice_1, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 350 / 0
     - | +338.5 / +100.6
       | (+56.7 / +80.5)
     - | +369.7 / +98.3
       | (+90.5 / +78.5)
     - | +326.9 / +100.1
       | (+46.6 / +79.6)
     - | +361.6 / +99.5
       | (+83.3 / +79.6)
     - +326.9 (u_slice_2, SS)
     - +98.3 (u_slice_1, FF)
     - +46.6 (u_slice_2, SS) / +78.5 (u_slice_1, FF)
   * - ``ctl_start``
     - in
     - 1
     - 325 / 0
     - | +454.6 / +117.4
       | (+150.0 / +66.4)
     - | +415.7 / +131.7
       | (+113.2 / +81.1)
     - | +456.8 / +118.9
       | (+155.2 / +68.6)
     - | +416.0 / +131.5
       | (+113.3 / +81.1)
     - +415.7 (u_slice_1, SS)
     - +117.4 (u_slice_0, FF)
     - +113.2 (u_slice_1, SS) / +66.4 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 1
     - 350 / 0
     - | +398.5 / +102.0
       | (+130.0 / +71.5)
     - | +354.5 / +110.4
       | (+83.1 / +80.6)
     - | +384.9 / +103.2
       | (+114.8 / +72.6)
     - | +349.0 / +114.2
       | (+79.0 / +84.1)
     - +349.0 (u_slice_3, SS)
     - +102.0 (u_slice_0, FF)
     - +79.0 (u_slice_3, SS) / +71.5 (u_slice_0, FF)
   * - ``feed_data``
     - in
     - 128
     - 225 / 0
     - | +453.0 / +66.8
       | (+69.3 / +33.3)
     - | +454.7 / +61.4
       | (+72.4 / +31.8)
     - | +450.1 / +66.1
       | (+71.1 / +36.2)
     - | +451.7 / +64.2
       | (+64.8 / +32.8)
     - +450.1 (u_slice_2, SS)
     - +61.4 (u_slice_1, FF)
     - +64.8 (u_slice_3, SS) / +31.8 (u_slice_1, FF)
   * - ``feed_valid``
     - in
     - 1
     - 225 / 0
     - | +484.7 / +73.5
       | (+88.3 / +36.8)
     - | +472.3 / +79.8
       | (+77.8 / +44.3)
     - | +491.1 / +73.4
       | (+96.8 / +38.6)
     - | +478.1 / +78.2
       | (+79.0 / +45.2)
     - +472.3 (u_slice_1, SS)
     - +73.4 (u_slice_2, FF)
     - +77.8 (u_slice_1, SS) / +36.8 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 1
     - 350 / 0
     - | +391.0 / +103.5
       | (+112.2 / +75.7)
     - | +383.7 / +106.0
       | (+96.0 / +78.5)
     - | +364.9 / +106.6
       | (+82.8 / +78.4)
     - | +376.6 / +109.6
       | (+92.5 / +81.8)
     - +364.9 (u_slice_2, SS)
     - +103.5 (u_slice_0, FF)
     - +82.8 (u_slice_2, SS) / +75.7 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 225 / 0
     - | +460.4 / +71.8
       | (+74.9 / +36.2)
     - | +464.2 / +64.8
       | (+80.6 / +31.7)
     - | +460.2 / +68.1
       | (+78.9 / +37.2)
     - | +467.4 / +65.0
       | (+83.6 / +33.3)
     - +460.2 (u_slice_2, SS)
     - +64.8 (u_slice_1, FF)
     - +74.9 (u_slice_0, SS) / +31.7 (u_slice_1, FF)
   * - ``hin_valid``
     - in
     - 1
     - 225 / 0
     - | +510.4 / +69.6
       | (+86.6 / +36.7)
     - | +501.2 / +68.7
       | (+82.0 / +37.2)
     - | +504.1 / +75.1
       | (+85.4 / +43.1)
     - | +505.1 / +73.8
       | (+81.2 / +43.9)
     - +501.2 (u_slice_1, SS)
     - +68.7 (u_slice_1, FF)
     - +81.2 (u_slice_3, SS) / +36.7 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 225 / 0
     - | +498.7 / +76.8
       | (+76.2 / +41.9)
     - | +505.4 / +70.1
       | (+85.2 / +38.2)
     - | +514.2 / +76.2
       | (+91.2 / +44.2)
     - | +522.9 / +63.3
       | (+101.8 / +32.0)
     - +498.7 (u_slice_0, SS)
     - +63.3 (u_slice_3, FF)
     - +76.2 (u_slice_0, SS) / +32.0 (u_slice_3, FF)
   * - ``hout_data``
     - out
     - 64
     - 350 / 0
     - | +246.3 / +69.7
       | (+48.3 / +47.4)
     - | +206.9 / +93.5
       | (+21.8 / +70.9)
     - | +182.9 / +97.6
       | (+4.9 / +69.6)
     - | +199.8 / +85.6
       | (+37.5 / +61.3)
     - +182.9 (u_slice_2, SS)
     - +69.7 (u_slice_0, FF)
     - +4.9 (u_slice_2, SS) / +47.4 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 1
     - 350 / 0
     - | +334.4 / +113.9
       | (+92.0 / +76.0)
     - | +329.1 / +117.8
       | (+84.4 / +81.5)
     - | +293.1 / +119.9
       | (+53.7 / +80.7)
     - | +331.0 / +118.6
       | (+87.0 / +81.8)
     - +293.1 (u_slice_2, SS)
     - +113.9 (u_slice_0, FF)
     - +53.7 (u_slice_2, SS) / +76.0 (u_slice_0, FF)
   * - ``scan_en``
     - in
     - 1 (1 untimed)
     - 300 / 0
     - | - / -
       | (- / -)
     - | - / -
       | (- / -)
     - | - / -
       | (- / -)
     - | - / -
       | (- / -)
     - -
     - -
     - - / -
   * - ``scan_in``
     - in
     - 4 (4 untimed)
     - 300 / 0
     - | - / -
       | (- / -)
     - | - / -
       | (- / -)
     - | - / -
       | (- / -)
     - | - / -
       | (- / -)
     - -
     - -
     - - / -
   * - ``scan_out``
     - out
     - 4 (4 untimed)
     - 300 / 0
     - | - / -
       | (- / -)
     - | - / -
       | (- / -)
     - | - / -
       | (- / -)
     - | - / -
       | (- / -)
     - -
     - -
     - - / -

No port has a negative slack or margin.
