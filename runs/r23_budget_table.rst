.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets against flat timing
======================================

The top is timed flat, with the slice's netlist and parasitics in u_slice_0, u_slice_1, u_slice_2, u_slice_3, at SS and FF in each mode, with the top's constraints and propagated clocks. All runs read one extraction of each level (build/signoff/bimini_top/parasitics/FF.spef, build/signoff/bimini_slice/parasitics/FF.spef, or files of the same content): the same wire RC serves SS and FF.

One row is a slice port, a bus or the configuration. The budget is the slice's input or output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. In func mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what the spine's side leaves of the budget: negative where the top takes more than the slice's constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last cell counts against the spine. A dash marks a port with no timed path.

func mode
---------

Whole design: SS setup +31.6 ps, hold +27.7 ps; FF setup +151.5 ps, hold +9.5 ps. Mean clock arrival (ps): SS spine 405.2, u_slice_0 391.4, u_slice_1 402.4, u_slice_2 387.2, u_slice_3 401.7; FF spine 229.9, u_slice_0 225.1, u_slice_1 240.1, u_slice_2 222.0, u_slice_3 239.5. Clock 833 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: inputs 0 to 325 ps, inputs 0 to 225 ps, inputs 0 to 325 ps, inputs 0 to 325 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, outputs -50 to 350 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, inputs 0 to 300 ps, outputs 0 to 300 ps.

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
     - | +360.8 / +142.3
       | (+70.9 / +88.1)
     - | +363.2 / +125.3
       | (+80.4 / +74.0)
     - | +353.5 / +142.3
       | (+67.5 / +90.5)
     - | +363.5 / +125.1
       | (+80.4 / +74.0)
     - +353.5 (u_slice_2, SS)
     - +125.1 (u_slice_3, FF)
     - +67.5 (u_slice_2, SS) / +74.0 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 225/325 / 0
     - | +366.3 / +84.3
       | (+40.0 / +40.2)
     - | +381.3 / +61.1
       | (+38.7 / +21.5)
     - | +358.6 / +84.2
       | (+43.5 / +42.0)
     - | +384.5 / +63.1
       | (+43.3 / +19.3)
     - +358.6 (u_slice_2, SS)
     - +61.1 (u_slice_1, FF)
     - +38.7 (u_slice_1, SS) / +19.3 (u_slice_3, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 350 / -50
     - | +329.1 / +121.0
       | (+181.4 / +85.3)
     - | +367.5 / +123.0
       | (+219.8 / +88.9)
     - | +202.2 / +164.8
       | (+60.8 / +128.9)
     - | +264.3 / +165.5
       | (+124.3 / +130.8)
     - +202.2 (u_slice_2, SS)
     - +121.0 (u_slice_0, FF)
     - +60.8 (u_slice_2, SS) / +85.3 (u_slice_0, FF)
   * - ``ctl_start``
     - in
     - 1
     - 325 / 0
     - | +338.6 / +135.1
       | (+67.2 / +84.4)
     - | +379.4 / +110.0
       | (+113.4 / +63.0)
     - | +334.7 / +135.5
       | (+63.5 / +87.0)
     - | +379.3 / +110.1
       | (+113.2 / +63.2)
     - +334.7 (u_slice_2, SS)
     - +110.0 (u_slice_1, FF)
     - +63.5 (u_slice_2, SS) / +63.0 (u_slice_1, FF)
   * - ``feed_credit``
     - out
     - 1
     - 350 / -50
     - | +316.2 / +130.5
       | (+164.8 / +98.7)
     - | +266.0 / +152.8
       | (+126.2 / +118.3)
     - | +348.8 / +119.5
       | (+194.9 / +88.3)
     - | +262.1 / +156.1
       | (+122.0 / +121.5)
     - +262.1 (u_slice_3, SS)
     - +119.5 (u_slice_2, FF)
     - +122.0 (u_slice_3, SS) / +88.3 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 128
     - 225 / 0
     - | +420.7 / +76.5
       | (+35.9 / +33.3)
     - | +388.5 / +60.0
       | (+22.8 / +20.9)
     - | +414.5 / +72.4
       | (+35.6 / +33.8)
     - | +422.9 / +62.8
       | (+35.8 / +22.7)
     - +388.5 (u_slice_1, SS)
     - +60.0 (u_slice_1, FF)
     - +22.8 (u_slice_1, SS) / +20.9 (u_slice_1, FF)
   * - ``feed_valid``
     - in
     - 1
     - 225 / 0
     - | +444.0 / +78.9
       | (+53.2 / +37.7)
     - | +445.5 / +73.6
       | (+58.8 / +35.6)
     - | +443.4 / +75.2
       | (+57.3 / +36.0)
     - | +457.4 / +61.1
       | (+71.4 / +23.6)
     - +443.4 (u_slice_2, SS)
     - +61.1 (u_slice_3, FF)
     - +53.2 (u_slice_0, SS) / +23.6 (u_slice_3, FF)
   * - ``hin_credit``
     - out
     - 1
     - 350 / -50
     - | +281.5 / +149.6
       | (+137.5 / +118.4)
     - | +303.0 / +137.8
       | (+159.0 / +107.9)
     - | +270.8 / +147.3
       | (+123.0 / +116.8)
     - | +294.8 / +141.1
       | (+150.6 / +111.1)
     - +270.8 (u_slice_2, SS)
     - +137.8 (u_slice_1, FF)
     - +123.0 (u_slice_2, SS) / +107.9 (u_slice_1, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 225 / 0
     - | +435.6 / +78.5
       | (+42.8 / +34.8)
     - | +443.5 / +67.2
       | (+54.9 / +24.9)
     - | +429.8 / +81.6
       | (+38.6 / +38.3)
     - | +443.3 / +65.3
       | (+53.9 / +22.4)
     - +429.8 (u_slice_2, SS)
     - +65.3 (u_slice_3, FF)
     - +38.6 (u_slice_2, SS) / +22.4 (u_slice_3, FF)
   * - ``hin_valid``
     - in
     - 1
     - 225 / 0
     - | +435.5 / +88.3
       | (+52.1 / +37.5)
     - | +433.6 / +76.8
       | (+52.4 / +34.9)
     - | +434.3 / +86.6
       | (+53.7 / +38.6)
     - | +440.4 / +71.1
       | (+57.9 / +29.9)
     - +433.6 (u_slice_1, SS)
     - +71.1 (u_slice_3, FF)
     - +52.1 (u_slice_0, SS) / +29.9 (u_slice_3, FF)
   * - ``hout_credit``
     - in
     - 1
     - 225 / 0
     - | +409.1 / +95.0
       | (+48.0 / +46.4)
     - | +433.2 / +62.2
       | (+76.1 / +23.2)
     - | +420.3 / +93.2
       | (+55.8 / +47.4)
     - | +415.9 / +68.3
       | (+60.8 / +28.3)
     - +409.1 (u_slice_0, SS)
     - +62.2 (u_slice_1, FF)
     - +48.0 (u_slice_0, SS) / +23.2 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 64
     - 350 / -50
     - | +193.7 / +112.2
       | (+36.9 / +83.0)
     - | +225.7 / +108.9
       | (+90.5 / +76.2)
     - | +200.5 / +113.0
       | (+51.6 / +88.0)
     - | +227.8 / +101.2
       | (+88.7 / +75.3)
     - +193.7 (u_slice_0, SS)
     - +101.2 (u_slice_3, FF)
     - +36.9 (u_slice_0, SS) / +75.3 (u_slice_3, FF)
   * - ``hout_valid``
     - out
     - 1
     - 350 / -50
     - | +316.3 / +126.0
       | (+175.4 / +89.4)
     - | +281.1 / +147.4
       | (+140.3 / +112.4)
     - | +300.6 / +129.9
       | (+164.4 / +91.6)
     - | +253.7 / +164.7
       | (+113.4 / +129.3)
     - +253.7 (u_slice_3, SS)
     - +126.0 (u_slice_0, FF)
     - +113.4 (u_slice_3, SS) / +89.4 (u_slice_0, FF)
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

Whole design: SS setup +4490.8 ps, hold +27.7 ps; FF setup +4751.7 ps, hold +0.5 ps. Mean clock arrival (ps): SS spine 405.2, u_slice_0 391.4, u_slice_1 402.4, u_slice_2 387.2, u_slice_3 401.7; FF spine 229.9, u_slice_0 225.1, u_slice_1 240.1, u_slice_2 222.0, u_slice_3 239.5. Clock 10000 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: outputs 0 to 4500 ps, inputs 0 to 4000 ps, outputs 0 to 4000 ps.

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
     - +9520.5 (u_slice_2, SS)
     - +125.1 (u_slice_3, FF)
     - +3742.5 (u_slice_2, SS) / +74.0 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 4000 / 0
     - +9525.6 (u_slice_2, SS)
     - +61.1 (u_slice_1, FF)
     - +3785.7 (u_slice_0, SS) / +19.3 (u_slice_3, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 4000 / -50
     - +9369.2 (u_slice_2, SS)
     - +121.0 (u_slice_0, FF)
     - +3710.8 (u_slice_2, SS) / +85.3 (u_slice_0, FF)
   * - ``ctl_start``
     - in
     - 1
     - 4000 / 0
     - +9501.7 (u_slice_2, SS)
     - +110.0 (u_slice_1, FF)
     - +3738.5 (u_slice_2, SS) / +63.0 (u_slice_1, FF)
   * - ``feed_credit``
     - out
     - 1
     - 4000 / -50
     - +9429.1 (u_slice_3, SS)
     - +119.5 (u_slice_2, FF)
     - +3772.0 (u_slice_3, SS) / +88.3 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 128
     - 4000 / 0
     - +9555.5 (u_slice_1, SS)
     - +60.0 (u_slice_1, FF)
     - +3797.8 (u_slice_1, SS) / +20.9 (u_slice_1, FF)
   * - ``feed_valid``
     - in
     - 1
     - 4000 / 0
     - +9610.4 (u_slice_2, SS)
     - +61.1 (u_slice_3, FF)
     - +3828.2 (u_slice_0, SS) / +23.6 (u_slice_3, FF)
   * - ``hin_credit``
     - out
     - 1
     - 4000 / -50
     - +9437.8 (u_slice_2, SS)
     - +137.8 (u_slice_1, FF)
     - +3773.0 (u_slice_2, SS) / +107.9 (u_slice_1, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 4000 / 0
     - +9596.8 (u_slice_2, SS)
     - +65.3 (u_slice_3, FF)
     - +3813.6 (u_slice_2, SS) / +22.4 (u_slice_3, FF)
   * - ``hin_valid``
     - in
     - 1
     - 4000 / 0
     - +9600.6 (u_slice_1, SS)
     - +71.1 (u_slice_3, FF)
     - +3827.1 (u_slice_0, SS) / +29.9 (u_slice_3, FF)
   * - ``hout_credit``
     - in
     - 1
     - 4000 / 0
     - +9576.1 (u_slice_0, SS)
     - +62.2 (u_slice_1, FF)
     - +3823.0 (u_slice_0, SS) / +23.2 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 64
     - 4000 / -50
     - +9360.7 (u_slice_0, SS)
     - +101.2 (u_slice_3, FF)
     - +3686.9 (u_slice_0, SS) / +75.3 (u_slice_3, FF)
   * - ``hout_valid``
     - out
     - 1
     - 4000 / -50
     - +9420.7 (u_slice_3, SS)
     - +126.0 (u_slice_0, FF)
     - +3763.4 (u_slice_3, SS) / +89.4 (u_slice_0, FF)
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
     - +4490.8 (u_slice_0, SS)
     - +127.1 (u_slice_0, FF)
     - +3516.4 (u_slice_3, SS) / +65.7 (u_slice_0, FF)
   * - ``scan_out``
     - out
     - 4
     - 4500 / 0
     - +5321.1 (u_slice_3, SS)
     - +190.8 (u_slice_0, FF)
     - +124.6 (u_slice_3, SS) / +123.8 (u_slice_0, FF)

No port has a negative slack or margin.

Ports whose margin is not counted:

- scan_in (input, shift): data of reg_clk, no margin counted
