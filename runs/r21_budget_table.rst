.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets against flat timing
======================================

The top is timed flat, with the slice's netlist and parasitics in u_slice_0, u_slice_1, u_slice_2, u_slice_3, at SS and FF in each mode, with the top's constraints and propagated clocks. All runs read one extraction of each level (build/signoff/bimini_top/parasitics/FF.spef, build/signoff/bimini_slice/parasitics/FF.spef, or files of the same content): the same wire RC serves SS and FF.

One row is a slice port, a bus or the configuration. The budget is the slice's input or output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. In func mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what the spine's side leaves of the budget: negative where the top takes more than the slice's constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last cell counts against the spine. A dash marks a port with no timed path.

func mode
---------

Whole design: SS setup +16.4 ps, hold +29.0 ps; FF setup +163.2 ps, hold +9.4 ps. Mean clock arrival (ps): SS spine 427.8, u_slice_0 437.4, u_slice_1 429.0, u_slice_2 430.3, u_slice_3 433.9; FF spine 257.0, u_slice_0 256.2, u_slice_1 251.0, u_slice_2 251.7, u_slice_3 252.3. Clock 833 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: inputs 0 to 325 ps, inputs 0 to 225 ps, inputs 0 to 325 ps, inputs 0 to 325 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, outputs -50 to 350 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, inputs 0 to 300 ps, outputs 0 to 300 ps.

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
     - | +362.2 / +148.1
       | (+68.1 / +93.5)
     - | +385.7 / +131.8
       | (+97.3 / +79.2)
     - | +356.7 / +151.7
       | (+62.0 / +97.2)
     - | +391.4 / +129.4
       | (+103.1 / +77.2)
     - +356.7 (u_slice_2, SS)
     - +129.4 (u_slice_3, FF)
     - +62.0 (u_slice_2, SS) / +77.2 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 225/325 / 0
     - | +303.9 / +77.2
       | (+47.7 / +31.8)
     - | +301.0 / +80.8
       | (+44.7 / +37.9)
     - | +296.9 / +85.8
       | (+44.4 / +41.9)
     - | +306.5 / +83.4
       | (+50.5 / +37.7)
     - +296.9 (u_slice_2, SS)
     - +77.2 (u_slice_0, FF)
     - +44.4 (u_slice_2, SS) / +31.8 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 350 / -50
     - | +313.1 / +124.0
       | (+176.4 / +87.5)
     - | +304.9 / +127.2
       | (+174.9 / +89.4)
     - | +307.3 / +123.6
       | (+178.8 / +84.3)
     - | +273.6 / +140.1
       | (+131.6 / +106.0)
     - +273.6 (u_slice_3, SS)
     - +123.6 (u_slice_2, FF)
     - +131.6 (u_slice_3, SS) / +84.3 (u_slice_2, FF)
   * - ``ctl_start``
     - in
     - 1
     - 325 / 0
     - | +332.9 / +158.0
       | (+73.9 / +103.0)
     - | +329.8 / +158.2
       | (+71.7 / +105.9)
     - | +319.8 / +162.1
       | (+61.0 / +107.8)
     - | +336.0 / +156.0
       | (+77.2 / +104.0)
     - +319.8 (u_slice_2, SS)
     - +156.0 (u_slice_3, FF)
     - +61.0 (u_slice_2, SS) / +103.0 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 1
     - 350 / -50
     - | +299.0 / +126.4
       | (+150.3 / +96.3)
     - | +288.8 / +121.5
       | (+139.3 / +91.4)
     - | +295.5 / +126.0
       | (+144.3 / +96.6)
     - | +287.9 / +126.7
       | (+138.9 / +96.8)
     - +287.9 (u_slice_3, SS)
     - +121.5 (u_slice_1, FF)
     - +138.9 (u_slice_3, SS) / +91.4 (u_slice_1, FF)
   * - ``feed_data``
     - in
     - 128
     - 225 / 0
     - | +450.0 / +66.8
       | (+54.1 / +23.5)
     - | +433.5 / +77.3
       | (+52.7 / +37.1)
     - | +434.2 / +72.3
       | (+48.4 / +28.6)
     - | +447.4 / +75.4
       | (+52.4 / +35.9)
     - +433.5 (u_slice_1, SS)
     - +66.8 (u_slice_0, FF)
     - +48.4 (u_slice_2, SS) / +23.5 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 1
     - 225 / 0
     - | +471.5 / +80.7
       | (+80.1 / +37.2)
     - | +442.5 / +110.8
       | (+59.8 / +49.6)
     - | +465.5 / +84.2
       | (+69.5 / +41.8)
     - | +461.7 / +106.1
       | (+68.3 / +49.3)
     - +442.5 (u_slice_1, SS)
     - +80.7 (u_slice_0, FF)
     - +59.8 (u_slice_1, SS) / +37.2 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 1
     - 350 / -50
     - | +318.9 / +115.8
       | (+172.5 / +87.7)
     - | +303.3 / +119.7
       | (+154.3 / +90.5)
     - | +258.5 / +140.2
       | (+112.4 / +111.8)
     - | +286.2 / +121.7
       | (+142.2 / +92.8)
     - +258.5 (u_slice_2, SS)
     - +115.8 (u_slice_0, FF)
     - +112.4 (u_slice_2, SS) / +87.7 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 225 / 0
     - | +462.7 / +84.4
       | (+66.9 / +36.1)
     - | +455.4 / +80.3
       | (+62.3 / +38.5)
     - | +457.8 / +84.8
       | (+62.2 / +39.1)
     - | +462.7 / +77.8
       | (+73.0 / +36.7)
     - +455.4 (u_slice_1, SS)
     - +77.8 (u_slice_3, FF)
     - +62.2 (u_slice_2, SS) / +36.1 (u_slice_0, FF)
   * - ``hin_valid``
     - in
     - 1
     - 225 / 0
     - | +471.3 / +83.1
       | (+84.4 / +35.9)
     - | +448.2 / +111.2
       | (+63.7 / +46.3)
     - | +440.2 / +115.6
       | (+49.6 / +51.2)
     - | +466.1 / +111.7
       | (+77.0 / +48.2)
     - +440.2 (u_slice_2, SS)
     - +83.1 (u_slice_0, FF)
     - +49.6 (u_slice_2, SS) / +35.9 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 225 / 0
     - | +420.7 / +93.8
       | (+66.2 / +40.1)
     - | +435.9 / +91.0
       | (+72.7 / +42.8)
     - | +433.5 / +96.9
       | (+62.6 / +49.1)
     - | +448.7 / +76.6
       | (+85.3 / +36.9)
     - +420.7 (u_slice_0, SS)
     - +76.6 (u_slice_3, FF)
     - +62.6 (u_slice_2, SS) / +36.9 (u_slice_3, FF)
   * - ``hout_data``
     - out
     - 64
     - 350 / -50
     - | +220.2 / +104.6
       | (+77.0 / +79.2)
     - | +188.2 / +115.5
       | (+47.7 / +85.4)
     - | +258.2 / +108.3
       | (+97.5 / +81.4)
     - | +191.4 / +117.5
       | (+45.7 / +86.0)
     - +188.2 (u_slice_1, SS)
     - +104.6 (u_slice_0, FF)
     - +45.7 (u_slice_3, SS) / +79.2 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 1
     - 350 / -50
     - | +278.6 / +141.0
       | (+146.0 / +104.3)
     - | +310.4 / +129.2
       | (+171.0 / +94.4)
     - | +285.4 / +134.1
       | (+156.3 / +96.2)
     - | +281.6 / +133.1
       | (+137.8 / +98.3)
     - +278.6 (u_slice_0, SS)
     - +129.2 (u_slice_1, FF)
     - +137.8 (u_slice_3, SS) / +94.4 (u_slice_1, FF)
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

Whole design: SS setup +295.4 ps, hold +29.0 ps; FF setup +555.2 ps, hold +9.4 ps. Mean clock arrival (ps): SS spine 427.8, u_slice_0 437.4, u_slice_1 429.0, u_slice_2 430.3, u_slice_3 433.9; FF spine 257.0, u_slice_0 256.2, u_slice_1 251.0, u_slice_2 251.7, u_slice_3 252.3. Clock 10000 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: outputs 0 to 4500 ps, inputs 0 to 4000 ps, outputs 0 to 4000 ps.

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
     - +9523.7 (u_slice_2, SS)
     - +129.4 (u_slice_3, FF)
     - +3737.0 (u_slice_2, SS) / +77.2 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 4000 / 0
     - +9463.9 (u_slice_2, SS)
     - +77.2 (u_slice_0, FF)
     - +3719.7 (u_slice_1, SS) / +31.8 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 4000 / -50
     - +9440.6 (u_slice_3, SS)
     - +123.6 (u_slice_2, FF)
     - +3781.6 (u_slice_3, SS) / +84.3 (u_slice_2, FF)
   * - ``ctl_start``
     - in
     - 1
     - 4000 / 0
     - +9486.8 (u_slice_2, SS)
     - +156.0 (u_slice_3, FF)
     - +3736.0 (u_slice_2, SS) / +103.0 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 1
     - 4000 / -50
     - +9454.9 (u_slice_3, SS)
     - +121.5 (u_slice_1, FF)
     - +3788.9 (u_slice_3, SS) / +91.4 (u_slice_1, FF)
   * - ``feed_data``
     - in
     - 128
     - 4000 / 0
     - +9600.5 (u_slice_1, SS)
     - +66.8 (u_slice_0, FF)
     - +3823.4 (u_slice_2, SS) / +23.5 (u_slice_0, FF)
   * - ``feed_valid``
     - in
     - 1
     - 4000 / 0
     - +9609.5 (u_slice_1, SS)
     - +80.7 (u_slice_0, FF)
     - +3834.8 (u_slice_1, SS) / +37.2 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 1
     - 4000 / -50
     - +9425.5 (u_slice_2, SS)
     - +115.8 (u_slice_0, FF)
     - +3762.4 (u_slice_2, SS) / +87.7 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 4000 / 0
     - +9622.4 (u_slice_1, SS)
     - +77.8 (u_slice_3, FF)
     - +3837.2 (u_slice_2, SS) / +36.1 (u_slice_0, FF)
   * - ``hin_valid``
     - in
     - 1
     - 4000 / 0
     - +9607.2 (u_slice_2, SS)
     - +83.1 (u_slice_0, FF)
     - +3824.6 (u_slice_2, SS) / +35.9 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 4000 / 0
     - +9587.7 (u_slice_0, SS)
     - +76.6 (u_slice_3, FF)
     - +3837.6 (u_slice_2, SS) / +36.9 (u_slice_3, FF)
   * - ``hout_data``
     - out
     - 64
     - 4000 / -50
     - +9355.2 (u_slice_1, SS)
     - +104.6 (u_slice_0, FF)
     - +3695.7 (u_slice_3, SS) / +79.2 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 1
     - 4000 / -50
     - +9445.6 (u_slice_0, SS)
     - +129.2 (u_slice_1, FF)
     - +3787.8 (u_slice_3, SS) / +94.4 (u_slice_1, FF)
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
     - +456.3 (u_slice_0, SS)
     - +115.7 (u_slice_0, FF)
     - +3511.3 (u_slice_2, SS) / +57.3 (u_slice_0, FF)
   * - ``scan_out``
     - out
     - 4
     - 4500 / 0
     - +5461.2 (u_slice_3, SS)
     - +197.2 (u_slice_2, FF)
     - +251.6 (u_slice_3, SS) / +136.0 (u_slice_1, FF)

No port has a negative slack or margin.

Ports whose margin is not counted:

- scan_in (input, shift): data of reg_clk, no margin counted
