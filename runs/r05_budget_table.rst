.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets against flat timing
======================================

The top is timed flat, with the slice's netlist and parasitics in u_slice_0, u_slice_1, u_slice_2, u_slice_3, at SS and FF in each mode, with the top's constraints and propagated clocks. All runs read one extraction of each level (build/bimini_top/final.spef, build/bimini_slice/final.spef, or files of the same content): the same wire RC serves SS and FF.

One row is a slice port, a bus or the configuration. The budget is the slice's input or output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. In func mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what the spine's side leaves of the budget: negative where the top takes more than the slice's constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last cell counts against the spine. A dash marks a port with no timed path.

func mode
---------

Whole design: SS setup +39.4 ps, hold +29.7 ps; FF setup +230.8 ps, hold +3.1 ps. Mean clock arrival (ps): SS spine 392.5, u_slice_0 377.4, u_slice_1 382.8, u_slice_2 380.3, u_slice_3 382.7; FF spine 244.7, u_slice_0 228.9, u_slice_1 232.7, u_slice_2 231.1, u_slice_3 232.7. Clock 943 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: inputs 0 to 325 ps, inputs 0 to 575 ps, inputs 0 to 400 ps, outputs 0 to 450 ps, inputs 0 to 375 ps, inputs 0 to 350 ps, outputs 0 to 350 ps, inputs 0 to 500 ps, inputs 0 to 300 ps, outputs 0 to 375 ps, outputs 0 to 425 ps, outputs 0 to 400 ps, inputs 0 to 325 ps, inputs 0 to 300 ps, outputs 0 to 300 ps.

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
     - | +498.6 / +119.9
       | (+89.7 / +76.9)
     - | +313.2 / +196.4
       | (-93.0 / +156.8)
     - | +498.6 / +120.1
       | (+90.4 / +76.5)
     - | +311.5 / +198.0
       | (-94.6 / +158.0)
     - +311.5 (u_slice_3, SS)
     - +119.9 (u_slice_0, FF)
     - -94.6 (u_slice_3, SS) / +76.5 (u_slice_2, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 575 / 0
     - | +412.3 / +84.8
       | (+241.1 / +50.1)
     - | +143.3 / +148.6
       | (-22.4 / +111.4)
     - | +369.2 / +87.3
       | (+203.1 / +50.1)
     - | +143.3 / +150.5
       | (-22.4 / +112.7)
     - +143.3 (u_slice_1, SS)
     - +84.8 (u_slice_0, FF)
     - -22.4 (u_slice_1, SS) / +50.1 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 450 / 0
     - | +587.2 / +68.1
       | (+303.0 / +37.7)
     - | +410.3 / +132.6
       | (+126.6 / +102.2)
     - | +582.1 / +67.9
       | (+298.2 / +37.5)
     - | +401.5 / +135.8
       | (+118.0 / +105.4)
     - +401.5 (u_slice_3, SS)
     - +67.9 (u_slice_2, FF)
     - +118.0 (u_slice_3, SS) / +37.5 (u_slice_2, FF)
   * - ``ctl_start``
     - in
     - 1
     - 400 / 0
     - | +440.3 / +134.9
       | (+100.6 / +100.7)
     - | +326.9 / +201.0
       | (-14.9 / +155.0)
     - | +441.3 / +134.1
       | (+101.9 / +99.8)
     - | +325.3 / +202.3
       | (-16.2 / +156.0)
     - +325.3 (u_slice_3, SS)
     - +134.1 (u_slice_2, FF)
     - -16.2 (u_slice_3, SS) / +99.8 (u_slice_2, FF)
   * - ``feed_credit``
     - out
     - 1
     - 350 / 0
     - | +403.3 / +151.7
       | (+119.3 / +78.5)
     - | +439.9 / +116.3
       | (+156.3 / +43.3)
     - | +350.7 / +172.1
       | (+66.8 / +99.2)
     - | +439.1 / +117.7
       | (+155.8 / +44.6)
     - +350.7 (u_slice_2, SS)
     - +116.3 (u_slice_1, FF)
     - +66.8 (u_slice_2, SS) / +43.3 (u_slice_1, FF)
   * - ``feed_data``
     - in
     - 128
     - 375 / 0
     - | +506.1 / +74.5
       | (+146.6 / +44.2)
     - | +377.3 / +102.3
       | (+16.0 / +67.3)
     - | +530.9 / +69.7
       | (+174.7 / +38.9)
     - | +356.1 / +112.9
       | (-2.4 / +82.0)
     - +356.1 (u_slice_3, SS)
     - +69.7 (u_slice_2, FF)
     - -2.4 (u_slice_3, SS) / +38.9 (u_slice_2, FF)
   * - ``feed_valid``
     - in
     - 1
     - 350 / 0
     - | +532.7 / +106.2
       | (+136.8 / +70.7)
     - | +389.9 / +165.3
       | (-6.9 / +125.6)
     - | +503.8 / +111.0
       | (+110.9 / +74.0)
     - | +441.2 / +147.5
       | (+47.9 / +104.6)
     - +389.9 (u_slice_1, SS)
     - +106.2 (u_slice_0, FF)
     - -6.9 (u_slice_1, SS) / +70.7 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 1
     - 375 / 0
     - | +555.7 / +76.1
       | (+192.3 / +44.5)
     - | +445.2 / +110.4
       | (+87.5 / +77.5)
     - | +573.9 / +68.7
       | (+212.1 / +36.9)
     - | +457.5 / +119.7
       | (+98.3 / +87.1)
     - +445.2 (u_slice_1, SS)
     - +68.7 (u_slice_2, FF)
     - +87.5 (u_slice_1, SS) / +36.9 (u_slice_2, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 500 / 0
     - | +570.7 / +79.2
       | (+316.0 / +48.7)
     - | +289.2 / +151.3
       | (+30.6 / +118.8)
     - | +546.2 / +85.8
       | (+307.6 / +52.4)
     - | +243.2 / +149.7
       | (-9.1 / +115.9)
     - +243.2 (u_slice_3, SS)
     - +79.2 (u_slice_0, FF)
     - -9.1 (u_slice_3, SS) / +48.7 (u_slice_0, FF)
   * - ``hin_valid``
     - in
     - 1
     - 300 / 0
     - | +563.1 / +90.5
       | (+121.7 / +55.2)
     - | +419.5 / +163.9
       | (-16.2 / +110.8)
     - | +543.5 / +99.0
       | (+103.2 / +62.9)
     - | +398.7 / +175.3
       | (-35.3 / +119.9)
     - +398.7 (u_slice_3, SS)
     - +90.5 (u_slice_0, FF)
     - -35.3 (u_slice_3, SS) / +55.2 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 325 / 0
     - | +540.0 / +101.9
       | (+130.8 / +61.2)
     - | +349.6 / +187.5
       | (-59.3 / +134.3)
     - | +547.1 / +94.7
       | (+136.9 / +53.6)
     - | +401.3 / +166.9
       | (-5.5 / +114.1)
     - +349.6 (u_slice_1, SS)
     - +94.7 (u_slice_2, FF)
     - -59.3 (u_slice_1, SS) / +53.6 (u_slice_2, FF)
   * - ``hout_data``
     - out
     - 64
     - 425 / 0
     - | +507.1 / +61.8
       | (+212.9 / -12.6)
     - | +289.2 / +70.2
       | (+103.5 / +39.5)
     - | +512.0 / +62.7
       | (+237.7 / -13.5)
     - | +258.5 / +66.5
       | (+80.3 / +44.9)
     - +258.5 (u_slice_3, SS)
     - +61.8 (u_slice_0, FF)
     - +80.3 (u_slice_3, SS) / -13.5 (u_slice_2, FF)
   * - ``hout_valid``
     - out
     - 1
     - 400 / 0
     - | +607.2 / +66.0
       | (+265.3 / +34.6)
     - | +433.8 / +140.2
       | (+92.3 / +108.9)
     - | +578.4 / +64.5
       | (+236.8 / +33.3)
     - | +405.4 / +133.4
       | (+64.1 / +102.0)
     - +405.4 (u_slice_3, SS)
     - +64.5 (u_slice_2, FF)
     - +64.1 (u_slice_3, SS) / +33.3 (u_slice_2, FF)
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

Whole design: SS setup +295.0 ps, hold +31.1 ps; FF setup +629.5 ps, hold +4.9 ps. Mean clock arrival (ps): SS spine 392.5, u_slice_0 377.4, u_slice_1 382.8, u_slice_2 380.3, u_slice_3 382.7; FF spine 244.7, u_slice_0 228.9, u_slice_1 232.7, u_slice_2 231.1, u_slice_3 232.7. Clock 10000 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: outputs 0 to 4500 ps, inputs 0 to 4000 ps, outputs 0 to 4000 ps.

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
     - +9368.5 (u_slice_3, SS)
     - +119.9 (u_slice_0, FF)
     - +3580.4 (u_slice_3, SS) / +76.5 (u_slice_2, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 4000 / 0
     - +9200.3 (u_slice_1, SS)
     - +84.8 (u_slice_0, FF)
     - +3402.6 (u_slice_3, SS) / +50.1 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 4000 / 0
     - +9458.5 (u_slice_3, SS)
     - +67.9 (u_slice_2, FF)
     - +3668.0 (u_slice_3, SS) / +37.5 (u_slice_2, FF)
   * - ``ctl_start``
     - in
     - 1
     - 4000 / 0
     - +9382.3 (u_slice_3, SS)
     - +134.1 (u_slice_2, FF)
     - +3583.8 (u_slice_3, SS) / +99.8 (u_slice_2, FF)
   * - ``feed_credit``
     - out
     - 1
     - 4000 / 0
     - +9407.7 (u_slice_2, SS)
     - +116.3 (u_slice_1, FF)
     - +3716.8 (u_slice_2, SS) / +43.3 (u_slice_1, FF)
   * - ``feed_data``
     - in
     - 128
     - 4000 / 0
     - +9413.1 (u_slice_3, SS)
     - +69.7 (u_slice_2, FF)
     - +3622.6 (u_slice_3, SS) / +38.9 (u_slice_2, FF)
   * - ``feed_valid``
     - in
     - 1
     - 4000 / 0
     - +9446.9 (u_slice_1, SS)
     - +106.2 (u_slice_0, FF)
     - +3643.1 (u_slice_1, SS) / +70.7 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 1
     - 4000 / 0
     - +9502.2 (u_slice_1, SS)
     - +68.7 (u_slice_2, FF)
     - +3712.5 (u_slice_1, SS) / +36.9 (u_slice_2, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 4000 / 0
     - +9300.2 (u_slice_3, SS)
     - +79.2 (u_slice_0, FF)
     - +3490.9 (u_slice_3, SS) / +48.7 (u_slice_0, FF)
   * - ``hin_valid``
     - in
     - 1
     - 4000 / 0
     - +9455.7 (u_slice_3, SS)
     - +90.5 (u_slice_0, FF)
     - +3664.7 (u_slice_3, SS) / +55.2 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 4000 / 0
     - +9406.6 (u_slice_1, SS)
     - +94.7 (u_slice_2, FF)
     - +3615.7 (u_slice_1, SS) / +53.6 (u_slice_2, FF)
   * - ``hout_data``
     - out
     - 64
     - 4000 / 0
     - +9315.5 (u_slice_3, SS)
     - +61.8 (u_slice_0, FF)
     - +3655.3 (u_slice_3, SS) / -13.5 (u_slice_2, FF)
   * - ``hout_valid``
     - out
     - 1
     - 4000 / 0
     - +9462.4 (u_slice_3, SS)
     - +64.5 (u_slice_2, FF)
     - +3664.1 (u_slice_3, SS) / +33.3 (u_slice_2, FF)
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
     - +550.8 (u_slice_0, SS)
     - +122.0 (u_slice_0, FF)
     - +3404.4 (u_slice_3, SS) / +74.3 (u_slice_0, FF)
   * - ``scan_out``
     - out
     - 4
     - 4500 / 0
     - +5446.7 (u_slice_3, SS)
     - +193.4 (u_slice_0, FF)
     - +255.8 (u_slice_3, SS) / +134.6 (u_slice_1, FF)

Ports with a negative slack or margin:

- rst_n (input, func): setup margin -94.6 (u_slice_3, SS)
- cfg_* (input, func): setup margin -22.4 (u_slice_1, SS)
- ctl_start (input, func): setup margin -16.2 (u_slice_3, SS)
- feed_data (input, func): setup margin -2.4 (u_slice_3, SS)
- feed_valid (input, func): setup margin -6.9 (u_slice_1, SS)
- hin_data (input, func): setup margin -9.1 (u_slice_3, SS)
- hin_valid (input, func): setup margin -35.3 (u_slice_3, SS)
- hout_credit (input, func): setup margin -59.3 (u_slice_1, SS)
- hout_data (output, func): hold margin -13.5 (u_slice_2, FF)
- hout_data (output, shift): hold margin -13.5 (u_slice_2, FF)

Ports whose margin is not counted:

- scan_in (input, shift): data of reg_clk, no margin counted
