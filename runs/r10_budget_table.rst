.. Written by flow/budget_table.py from the flat timing runs in build/eco1/flat; do not edit.

Slice port budgets against flat timing
======================================

The top is timed flat, with the slice's netlist and parasitics in u_slice_0, u_slice_1, u_slice_2, u_slice_3, at SS and FF in each mode, with the top's constraints and propagated clocks. All runs read one extraction of each level (build/signoff/bimini_top_eco1/parasitics/FF.spef, build/signoff/bimini_slice/parasitics/FF.spef, or files of the same content): the same wire RC serves SS and FF.

One row is a slice port, a bus or the configuration. The budget is the slice's input or output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. In func mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what the spine's side leaves of the budget: negative where the top takes more than the slice's constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last cell counts against the spine. A dash marks a port with no timed path.

func mode
---------

Whole design: SS setup +54.9 ps, hold +33.0 ps; FF setup +228.7 ps, hold +8.5 ps. Mean clock arrival (ps): SS spine 460.0, u_slice_0 461.6, u_slice_1 456.5, u_slice_2 462.6, u_slice_3 460.1; FF spine 267.1, u_slice_0 262.0, u_slice_1 262.7, u_slice_2 262.5, u_slice_3 263.3. Clock 943 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: inputs 0 to 325 ps, inputs 0 to 225 ps, inputs 0 to 325 ps, inputs 0 to 325 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, outputs 0 to 350 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, inputs 0 to 300 ps, outputs 0 to 300 ps.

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
     - | +511.5 / +134.6
       | (+95.2 / +85.1)
     - | +512.0 / +123.6
       | (+100.1 / +77.2)
     - | +513.1 / +133.5
       | (+96.7 / +84.1)
     - | +516.0 / +122.4
       | (+104.1 / +76.2)
     - +511.5 (u_slice_0, SS)
     - +122.4 (u_slice_3, FF)
     - +95.2 (u_slice_0, SS) / +76.2 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 225/325 / 0
     - | +452.8 / +78.3
       | (+37.5 / +39.3)
     - | +450.7 / +75.9
       | (+54.0 / +40.0)
     - | +452.7 / +82.5
       | (+43.4 / +41.3)
     - | +453.0 / +78.9
       | (+56.3 / +40.1)
     - +450.7 (u_slice_1, SS)
     - +75.9 (u_slice_1, FF)
     - +37.5 (u_slice_0, SS) / +39.3 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 350 / 0
     - | +455.3 / +114.2
       | (+62.8 / +87.4)
     - | +480.7 / +110.5
       | (+87.9 / +83.8)
     - | +458.0 / +113.2
       | (+66.1 / +86.2)
     - | +489.8 / +108.5
       | (+97.9 / +81.6)
     - +455.3 (u_slice_0, SS)
     - +108.5 (u_slice_3, FF)
     - +62.8 (u_slice_0, SS) / +81.6 (u_slice_3, FF)
   * - ``ctl_start``
     - in
     - 1
     - 325 / 0
     - | +496.5 / +137.0
       | (+117.8 / +76.8)
     - | +500.0 / +133.1
       | (+122.4 / +72.8)
     - | +498.3 / +135.7
       | (+119.5 / +75.7)
     - | +504.0 / +131.9
       | (+126.5 / +71.8)
     - +496.5 (u_slice_0, SS)
     - +131.9 (u_slice_3, FF)
     - +117.8 (u_slice_0, SS) / +71.8 (u_slice_3, FF)
   * - ``feed_credit``
     - out
     - 1
     - 350 / 0
     - | +496.9 / +111.0
       | (+131.8 / +76.5)
     - | +453.9 / +119.9
       | (+84.1 / +85.4)
     - | +510.4 / +99.5
       | (+145.6 / +64.9)
     - | +486.5 / +117.4
       | (+117.3 / +83.0)
     - +453.9 (u_slice_1, SS)
     - +99.5 (u_slice_2, FF)
     - +84.1 (u_slice_1, SS) / +64.9 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 128
     - 225 / 0
     - | +525.5 / +69.5
       | (+42.6 / +28.4)
     - | +533.5 / +74.1
       | (+35.1 / +36.4)
     - | +533.8 / +74.0
       | (+44.2 / +30.5)
     - | +532.4 / +71.6
       | (+46.4 / +33.6)
     - +525.5 (u_slice_0, SS)
     - +69.5 (u_slice_0, FF)
     - +35.1 (u_slice_1, SS) / +28.4 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 1
     - 225 / 0
     - | +569.4 / +73.8
       | (+69.8 / +33.3)
     - | +543.0 / +85.6
       | (+51.9 / +46.0)
     - | +594.0 / +68.2
       | (+91.4 / +29.1)
     - | +560.0 / +90.5
       | (+53.5 / +57.3)
     - +543.0 (u_slice_1, SS)
     - +68.2 (u_slice_2, FF)
     - +51.9 (u_slice_1, SS) / +29.1 (u_slice_2, FF)
   * - ``hin_credit``
     - out
     - 1
     - 350 / 0
     - | +548.9 / +89.8
       | (+142.2 / +70.4)
     - | +511.0 / +101.3
       | (+96.7 / +82.0)
     - | +534.5 / +102.1
       | (+120.8 / +82.8)
     - | +461.6 / +103.2
       | (+47.7 / +83.9)
     - +461.6 (u_slice_3, SS)
     - +89.8 (u_slice_0, FF)
     - +47.7 (u_slice_3, SS) / +70.4 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 225 / 0
     - | +559.2 / +72.7
       | (+70.8 / +30.2)
     - | +540.9 / +79.8
       | (+56.8 / +40.7)
     - | +552.2 / +72.1
       | (+63.3 / +29.1)
     - | +543.1 / +75.6
       | (+54.8 / +35.3)
     - +540.9 (u_slice_1, SS)
     - +72.1 (u_slice_2, FF)
     - +54.8 (u_slice_3, SS) / +29.1 (u_slice_2, FF)
   * - ``hin_valid``
     - in
     - 1
     - 225 / 0
     - | +576.2 / +70.8
       | (+65.9 / +32.4)
     - | +570.2 / +80.5
       | (+62.1 / +46.0)
     - | +575.2 / +73.8
       | (+65.5 / +35.1)
     - | +568.7 / +77.1
       | (+64.2 / +41.9)
     - +568.7 (u_slice_3, SS)
     - +70.8 (u_slice_0, FF)
     - +62.1 (u_slice_1, SS) / +32.4 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 225 / 0
     - | +550.0 / +88.3
       | (+56.4 / +41.3)
     - | +571.0 / +77.2
       | (+80.2 / +35.1)
     - | +547.7 / +85.3
       | (+54.5 / +38.7)
     - | +553.8 / +84.6
       | (+69.2 / +40.6)
     - +547.7 (u_slice_2, SS)
     - +77.2 (u_slice_1, FF)
     - +54.5 (u_slice_2, SS) / +35.1 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 64
     - 350 / 0
     - | +294.2 / +80.5
       | (+50.0 / +62.0)
     - | +266.0 / +81.3
       | (+30.4 / +63.4)
     - | +301.5 / +80.2
       | (+45.3 / +69.4)
     - | +273.7 / +89.8
       | (+39.6 / +70.8)
     - +266.0 (u_slice_1, SS)
     - +80.2 (u_slice_2, FF)
     - +30.4 (u_slice_1, SS) / +62.0 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 1
     - 350 / 0
     - | +506.6 / +95.8
       | (+119.5 / +67.4)
     - | +483.2 / +110.7
       | (+89.4 / +83.5)
     - | +504.8 / +109.4
       | (+116.4 / +80.4)
     - | +497.6 / +105.9
       | (+104.0 / +78.7)
     - +483.2 (u_slice_1, SS)
     - +95.8 (u_slice_0, FF)
     - +89.4 (u_slice_1, SS) / +67.4 (u_slice_0, FF)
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

shift mode
----------

Whole design: SS setup +391.8 ps, hold +33.0 ps; FF setup +666.0 ps, hold +8.5 ps. Mean clock arrival (ps): SS spine 460.0, u_slice_0 461.6, u_slice_1 456.5, u_slice_2 462.6, u_slice_3 460.1; FF spine 267.1, u_slice_0 262.0, u_slice_1 262.7, u_slice_2 262.5, u_slice_3 263.3. Clock 10000 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: outputs 0 to 4500 ps, inputs 0 to 4000 ps, outputs 0 to 4000 ps.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - budget
     - worst setup slack
     - worst hold slack
     - worst margin, setup / hold
   * - ``rst_n``
     - in
     - 1
     - 4000 / 0
     - +9568.5 (u_slice_0, SS)
     - +122.4 (u_slice_3, FF)
     - +3770.2 (u_slice_0, SS) / +76.2 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 4000 / 0
     - +9507.7 (u_slice_1, SS)
     - +75.9 (u_slice_1, FF)
     - +3742.0 (u_slice_1, SS) / +39.3 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 4000 / 0
     - +9512.3 (u_slice_0, SS)
     - +108.5 (u_slice_3, FF)
     - +3712.8 (u_slice_0, SS) / +81.6 (u_slice_3, FF)
   * - ``ctl_start``
     - in
     - 1
     - 4000 / 0
     - +9553.5 (u_slice_0, SS)
     - +131.9 (u_slice_3, FF)
     - +3792.8 (u_slice_0, SS) / +71.8 (u_slice_3, FF)
   * - ``feed_credit``
     - out
     - 1
     - 4000 / 0
     - +9510.9 (u_slice_1, SS)
     - +99.5 (u_slice_2, FF)
     - +3734.1 (u_slice_1, SS) / +64.9 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 128
     - 4000 / 0
     - +9582.5 (u_slice_0, SS)
     - +69.5 (u_slice_0, FF)
     - +3810.1 (u_slice_1, SS) / +28.4 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 1
     - 4000 / 0
     - +9600.0 (u_slice_1, SS)
     - +68.2 (u_slice_2, FF)
     - +3826.9 (u_slice_1, SS) / +29.1 (u_slice_2, FF)
   * - ``hin_credit``
     - out
     - 1
     - 4000 / 0
     - +9518.6 (u_slice_3, SS)
     - +89.8 (u_slice_0, FF)
     - +3697.7 (u_slice_3, SS) / +70.4 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 4000 / 0
     - +9597.9 (u_slice_1, SS)
     - +72.1 (u_slice_2, FF)
     - +3829.8 (u_slice_3, SS) / +29.1 (u_slice_2, FF)
   * - ``hin_valid``
     - in
     - 1
     - 4000 / 0
     - +9625.7 (u_slice_3, SS)
     - +70.8 (u_slice_0, FF)
     - +3837.1 (u_slice_1, SS) / +32.4 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 4000 / 0
     - +9604.7 (u_slice_2, SS)
     - +77.2 (u_slice_1, FF)
     - +3829.5 (u_slice_2, SS) / +35.1 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 64
     - 4000 / 0
     - +9323.0 (u_slice_1, SS)
     - +80.2 (u_slice_2, FF)
     - +3680.4 (u_slice_1, SS) / +62.0 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 1
     - 4000 / 0
     - +9540.2 (u_slice_1, SS)
     - +95.8 (u_slice_0, FF)
     - +3739.4 (u_slice_1, SS) / +67.4 (u_slice_0, FF)
   * - ``scan_en``
     - in
     - 1 (1 untimed)
     - 4000 / 0
     - -
     - -
     - - / -
   * - ``scan_in``
     - in
     - 4
     - 4000 / 0
     - +622.1 (u_slice_0, SS)
     - +118.0 (u_slice_0, FF)
     - +3436.8 (u_slice_1, SS) / +71.3 (u_slice_0, FF)
   * - ``scan_out``
     - out
     - 4
     - 4500 / 0
     - +5389.9 (u_slice_3, SS)
     - +203.8 (u_slice_3, FF)
     - +264.3 (u_slice_3, SS) / +140.6 (u_slice_1, FF)

No port has a negative slack or margin.

Ports whose margin is not counted:

- scan_in (input, shift): data of reg_clk, no margin counted
