.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets against flat timing
======================================

The top is timed flat, with the slice's netlist and parasitics in u_slice_0, u_slice_1, u_slice_2, u_slice_3, at SS and FF in each mode, with the top's constraints and propagated clocks. All runs read one extraction of each level (build/signoff/bimini_top/parasitics/FF.spef, build/signoff/bimini_slice/parasitics/FF.spef, or files of the same content): the same wire RC serves SS and FF.

One row is a slice port, a bus or the configuration. The budget is the slice's input or output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. In func mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what the spine's side leaves of the budget: negative where the top takes more than the slice's constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last cell counts against the spine. A dash marks a port with no timed path.

func mode
---------

Whole design: SS setup +12.0 ps, hold +25.1 ps; FF setup +149.8 ps, hold +6.3 ps. Mean clock arrival (ps): SS spine 424.8, u_slice_0 433.1, u_slice_1 435.0, u_slice_2 429.4, u_slice_3 431.4; FF spine 250.4, u_slice_0 246.9, u_slice_1 254.1, u_slice_2 244.1, u_slice_3 251.3. Clock 833 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: inputs 0 to 325 ps, inputs 0 to 225 ps, inputs 0 to 325 ps, inputs 0 to 325 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, outputs -50 to 350 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, inputs 0 to 300 ps, outputs 0 to 300 ps.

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
     - | +384.9 / +133.1
       | (+100.9 / +81.6)
     - | +401.1 / +115.2
       | (+114.2 / +66.7)
     - | +383.8 / +134.2
       | (+98.9 / +82.9)
     - | +399.1 / +117.1
       | (+111.6 / +68.6)
     - +383.8 (u_slice_2, SS)
     - +115.2 (u_slice_1, FF)
     - +98.9 (u_slice_2, SS) / +66.7 (u_slice_1, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 225/325 / 0
     - | +323.8 / +74.0
       | (+51.9 / +37.2)
     - | +343.4 / +66.7
       | (+61.0 / +32.4)
     - | +319.7 / +73.2
       | (+51.1 / +35.1)
     - | +339.2 / +69.2
       | (+50.4 / +36.4)
     - +319.7 (u_slice_2, SS)
     - +66.7 (u_slice_1, FF)
     - +50.4 (u_slice_3, SS) / +32.4 (u_slice_1, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 350 / -50
     - | +332.5 / +106.0
       | (+135.6 / +97.2)
     - | +332.2 / +107.3
       | (+148.6 / +97.5)
     - | +365.6 / +105.9
       | (+168.2 / +99.2)
     - | +325.1 / +107.9
       | (+127.6 / +101.7)
     - +325.1 (u_slice_3, SS)
     - +105.9 (u_slice_2, FF)
     - +127.6 (u_slice_3, SS) / +97.2 (u_slice_0, FF)
   * - ``ctl_start``
     - in
     - 1
     - 325 / 0
     - | +423.8 / +112.7
       | (+154.7 / +62.5)
     - | +426.0 / +105.8
       | (+155.7 / +58.3)
     - | +418.2 / +126.9
       | (+149.4 / +66.6)
     - | +423.7 / +107.9
       | (+152.9 / +60.5)
     - +418.2 (u_slice_2, SS)
     - +105.8 (u_slice_1, FF)
     - +149.4 (u_slice_2, SS) / +58.3 (u_slice_1, FF)
   * - ``feed_credit``
     - out
     - 1
     - 350 / -50
     - | +299.5 / +120.0
       | (+119.2 / +108.0)
     - | +300.9 / +115.0
       | (+122.3 / +103.4)
     - | +359.5 / +110.8
       | (+177.2 / +99.2)
     - | +315.8 / +113.3
       | (+134.0 / +101.8)
     - +299.5 (u_slice_0, SS)
     - +110.8 (u_slice_2, FF)
     - +119.2 (u_slice_0, SS) / +99.2 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 128
     - 225 / 0
     - | +431.1 / +64.6
       | (+49.4 / +22.8)
     - | +428.9 / +67.6
       | (+51.2 / +28.8)
     - | +420.9 / +71.1
       | (+45.3 / +31.7)
     - | +431.9 / +63.7
       | (+53.4 / +25.7)
     - +420.9 (u_slice_2, SS)
     - +63.7 (u_slice_3, FF)
     - +45.3 (u_slice_2, SS) / +22.8 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 1
     - 225 / 0
     - | +441.4 / +79.8
       | (+61.0 / +39.2)
     - | +441.3 / +83.7
       | (+60.6 / +43.3)
     - | +455.3 / +79.2
       | (+73.7 / +38.6)
     - | +441.4 / +85.9
       | (+55.9 / +47.2)
     - +441.3 (u_slice_1, SS)
     - +79.2 (u_slice_2, FF)
     - +55.9 (u_slice_3, SS) / +38.6 (u_slice_2, FF)
   * - ``hin_credit``
     - out
     - 1
     - 350 / -50
     - | +301.2 / +121.3
       | (+180.2 / +88.4)
     - | +253.7 / +132.3
       | (+136.3 / +99.2)
     - | +224.0 / +151.7
       | (+103.7 / +118.3)
     - | +266.1 / +122.9
       | (+146.0 / +90.3)
     - +224.0 (u_slice_2, SS)
     - +121.3 (u_slice_0, FF)
     - +103.7 (u_slice_2, SS) / +88.4 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 225 / 0
     - | +435.7 / +66.5
       | (+55.8 / +27.5)
     - | +447.4 / +64.6
       | (+66.6 / +27.8)
     - | +446.8 / +69.3
       | (+59.9 / +32.7)
     - | +451.9 / +70.6
       | (+70.9 / +33.9)
     - +435.7 (u_slice_0, SS)
     - +64.6 (u_slice_1, FF)
     - +55.8 (u_slice_0, SS) / +27.5 (u_slice_0, FF)
   * - ``hin_valid``
     - in
     - 1
     - 225 / 0
     - | +442.4 / +66.7
       | (+68.3 / +26.9)
     - | +452.7 / +74.4
       | (+80.6 / +34.3)
     - | +440.8 / +75.7
       | (+66.5 / +35.6)
     - | +432.2 / +87.6
       | (+58.5 / +48.1)
     - +432.2 (u_slice_3, SS)
     - +66.7 (u_slice_0, FF)
     - +58.5 (u_slice_3, SS) / +26.9 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 225 / 0
     - | +423.7 / +77.0
       | (+57.9 / +33.4)
     - | +469.3 / +67.4
       | (+96.2 / +27.9)
     - | +442.0 / +81.9
       | (+63.3 / +42.6)
     - | +457.1 / +73.2
       | (+84.5 / +33.2)
     - +423.7 (u_slice_0, SS)
     - +67.4 (u_slice_1, FF)
     - +57.9 (u_slice_0, SS) / +27.9 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 64
     - 350 / -50
     - | +140.5 / +93.5
       | (+31.4 / +89.3)
     - | +147.4 / +102.0
       | (+52.4 / +87.5)
     - | +145.5 / +100.4
       | (+34.3 / +90.9)
     - | +212.4 / +104.1
       | (+54.2 / +92.3)
     - +140.5 (u_slice_0, SS)
     - +93.5 (u_slice_0, FF)
     - +31.4 (u_slice_0, SS) / +87.5 (u_slice_1, FF)
   * - ``hout_valid``
     - out
     - 1
     - 350 / -50
     - | +271.1 / +142.0
       | (+95.8 / +126.5)
     - | +324.5 / +111.1
       | (+148.4 / +97.9)
     - | +319.3 / +112.7
       | (+145.5 / +97.6)
     - | +308.4 / +115.5
       | (+134.5 / +101.4)
     - +271.1 (u_slice_0, SS)
     - +111.1 (u_slice_1, FF)
     - +95.8 (u_slice_0, SS) / +97.6 (u_slice_2, FF)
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

Whole design: SS setup +336.5 ps, hold +25.1 ps; FF setup +579.3 ps, hold +6.3 ps. Mean clock arrival (ps): SS spine 424.8, u_slice_0 433.1, u_slice_1 435.0, u_slice_2 429.4, u_slice_3 431.4; FF spine 250.4, u_slice_0 246.9, u_slice_1 254.1, u_slice_2 244.1, u_slice_3 251.3. Clock 10000 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: outputs 0 to 4500 ps, inputs 0 to 4000 ps, outputs 0 to 4000 ps.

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
     - +9550.8 (u_slice_2, SS)
     - +115.2 (u_slice_1, FF)
     - +3773.9 (u_slice_2, SS) / +66.7 (u_slice_1, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 4000 / 0
     - +9486.7 (u_slice_2, SS)
     - +66.7 (u_slice_1, FF)
     - +3742.4 (u_slice_2, SS) / +32.4 (u_slice_1, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 4000 / -50
     - +9492.1 (u_slice_3, SS)
     - +105.9 (u_slice_2, FF)
     - +3777.6 (u_slice_3, SS) / +97.2 (u_slice_0, FF)
   * - ``ctl_start``
     - in
     - 1
     - 4000 / 0
     - +9585.2 (u_slice_2, SS)
     - +105.8 (u_slice_1, FF)
     - +3824.4 (u_slice_2, SS) / +58.3 (u_slice_1, FF)
   * - ``feed_credit``
     - out
     - 1
     - 4000 / -50
     - +9466.5 (u_slice_0, SS)
     - +110.8 (u_slice_2, FF)
     - +3769.2 (u_slice_0, SS) / +99.2 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 128
     - 4000 / 0
     - +9587.9 (u_slice_2, SS)
     - +63.7 (u_slice_3, FF)
     - +3820.3 (u_slice_2, SS) / +22.8 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 1
     - 4000 / 0
     - +9608.3 (u_slice_1, SS)
     - +79.2 (u_slice_2, FF)
     - +3830.9 (u_slice_3, SS) / +38.6 (u_slice_2, FF)
   * - ``hin_credit``
     - out
     - 1
     - 4000 / -50
     - +9391.0 (u_slice_2, SS)
     - +121.3 (u_slice_0, FF)
     - +3753.7 (u_slice_2, SS) / +88.4 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 4000 / 0
     - +9602.7 (u_slice_0, SS)
     - +64.6 (u_slice_1, FF)
     - +3830.8 (u_slice_0, SS) / +27.5 (u_slice_0, FF)
   * - ``hin_valid``
     - in
     - 1
     - 4000 / 0
     - +9599.2 (u_slice_3, SS)
     - +66.7 (u_slice_0, FF)
     - +3833.5 (u_slice_3, SS) / +26.9 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 4000 / 0
     - +9590.7 (u_slice_0, SS)
     - +67.4 (u_slice_1, FF)
     - +3832.9 (u_slice_0, SS) / +27.9 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 64
     - 4000 / -50
     - +9307.5 (u_slice_0, SS)
     - +93.5 (u_slice_0, FF)
     - +3681.4 (u_slice_0, SS) / +87.5 (u_slice_1, FF)
   * - ``hout_valid``
     - out
     - 1
     - 4000 / -50
     - +9438.1 (u_slice_0, SS)
     - +111.1 (u_slice_1, FF)
     - +3745.8 (u_slice_0, SS) / +97.6 (u_slice_2, FF)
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
     - +490.9 (u_slice_0, SS)
     - +122.8 (u_slice_0, FF)
     - +3505.8 (u_slice_2, SS) / +84.0 (u_slice_0, FF)
   * - ``scan_out``
     - out
     - 4
     - 4500 / 0
     - +5496.9 (u_slice_3, SS)
     - +159.7 (u_slice_2, FF)
     - +284.3 (u_slice_3, SS) / +100.5 (u_slice_2, FF)

No port has a negative slack or margin.

Ports whose margin is not counted:

- scan_in (input, shift): data of reg_clk, no margin counted
