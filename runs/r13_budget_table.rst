.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets against flat timing
======================================

The top is timed flat, with the slice's netlist and parasitics in u_slice_0, u_slice_1, u_slice_2, u_slice_3, at SS and FF in each mode, with the top's constraints and propagated clocks. All runs read one extraction of each level (build/signoff/bimini_top/parasitics/FF.spef, build/signoff/bimini_slice/parasitics/FF.spef, or files of the same content): the same wire RC serves SS and FF.

One row is a slice port, a bus or the configuration. The budget is the slice's input or output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. In func mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what the spine's side leaves of the budget: negative where the top takes more than the slice's constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last cell counts against the spine. A dash marks a port with no timed path.

func mode
---------

Whole design: SS setup +32.5 ps, hold +33.0 ps; FF setup +212.0 ps, hold +8.5 ps. Mean clock arrival (ps): SS spine 421.3, u_slice_0 432.9, u_slice_1 434.2, u_slice_2 421.0, u_slice_3 434.2; FF spine 251.9, u_slice_0 246.1, u_slice_1 255.1, u_slice_2 239.2, u_slice_3 254.9. Clock 943 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: inputs 0 to 325 ps, inputs 0 to 225 ps, inputs 0 to 325 ps, inputs 0 to 325 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, outputs 0 to 350 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, inputs 0 to 300 ps, outputs 0 to 300 ps.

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
     - | +478.6 / +153.9
       | (+64.9 / +103.9)
     - | +507.9 / +126.3
       | (+104.0 / +78.0)
     - | +461.9 / +157.3
       | (+53.3 / +110.5)
     - | +509.0 / +125.4
       | (+105.0 / +77.3)
     - +461.9 (u_slice_2, SS)
     - +125.4 (u_slice_3, FF)
     - +53.3 (u_slice_2, SS) / +77.3 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 225/325 / 0
     - | +444.1 / +81.3
       | (+42.5 / +39.6)
     - | +442.3 / +76.4
       | (+66.6 / +36.0)
     - | +426.2 / +72.5
       | (+36.5 / +36.6)
     - | +425.7 / +71.5
       | (+37.3 / +37.0)
     - +425.7 (u_slice_3, SS)
     - +71.5 (u_slice_3, FF)
     - +36.5 (u_slice_2, SS) / +36.0 (u_slice_1, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 350 / 0
     - | +468.2 / +111.0
       | (+81.6 / +81.2)
     - | +478.2 / +104.3
       | (+84.6 / +77.5)
     - | +492.5 / +114.4
       | (+106.1 / +83.7)
     - | +488.0 / +103.8
       | (+102.0 / +74.2)
     - +468.2 (u_slice_0, SS)
     - +103.8 (u_slice_3, FF)
     - +81.6 (u_slice_0, SS) / +74.2 (u_slice_3, FF)
   * - ``ctl_start``
     - in
     - 1
     - 325 / 0
     - | +466.2 / +159.1
       | (+77.0 / +102.5)
     - | +508.3 / +131.1
       | (+130.3 / +71.3)
     - | +451.6 / +162.8
       | (+67.7 / +106.9)
     - | +509.2 / +130.3
       | (+131.0 / +70.9)
     - +451.6 (u_slice_2, SS)
     - +130.3 (u_slice_3, FF)
     - +67.7 (u_slice_2, SS) / +70.9 (u_slice_3, FF)
   * - ``feed_credit``
     - out
     - 1
     - 350 / 0
     - | +468.4 / +116.8
       | (+100.0 / +81.6)
     - | +464.0 / +114.5
       | (+93.4 / +79.9)
     - | +459.4 / +116.6
       | (+84.8 / +81.6)
     - | +462.4 / +110.5
       | (+91.7 / +75.9)
     - +459.4 (u_slice_2, SS)
     - +110.5 (u_slice_3, FF)
     - +84.8 (u_slice_2, SS) / +75.9 (u_slice_3, FF)
   * - ``feed_data``
     - in
     - 128
     - 225 / 0
     - | +523.4 / +77.1
       | (+43.3 / +35.7)
     - | +522.6 / +73.2
       | (+49.5 / +35.0)
     - | +530.9 / +79.9
       | (+45.0 / +43.4)
     - | +530.0 / +60.5
       | (+48.8 / +22.3)
     - +522.6 (u_slice_1, SS)
     - +60.5 (u_slice_3, FF)
     - +43.3 (u_slice_0, SS) / +22.3 (u_slice_3, FF)
   * - ``feed_valid``
     - in
     - 1
     - 225 / 0
     - | +597.1 / +74.5
       | (+91.3 / +36.6)
     - | +559.5 / +80.7
       | (+71.2 / +42.0)
     - | +562.2 / +83.8
       | (+62.9 / +49.0)
     - | +551.7 / +88.4
       | (+55.2 / +52.9)
     - +551.7 (u_slice_3, SS)
     - +74.5 (u_slice_0, FF)
     - +55.2 (u_slice_3, SS) / +36.6 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 1
     - 350 / 0
     - | +496.8 / +101.6
       | (+81.6 / +81.8)
     - | +506.9 / +100.6
       | (+91.9 / +81.2)
     - | +490.9 / +104.7
       | (+74.7 / +84.4)
     - | +534.2 / +84.9
       | (+120.3 / +65.3)
     - +490.9 (u_slice_2, SS)
     - +84.9 (u_slice_3, FF)
     - +74.7 (u_slice_2, SS) / +65.3 (u_slice_3, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 225 / 0
     - | +569.6 / +76.3
       | (+72.4 / +37.0)
     - | +558.9 / +71.4
       | (+73.6 / +33.9)
     - | +545.4 / +85.8
       | (+58.2 / +46.5)
     - | +550.5 / +73.5
       | (+62.6 / +34.7)
     - +545.4 (u_slice_2, SS)
     - +71.4 (u_slice_1, FF)
     - +58.2 (u_slice_2, SS) / +33.9 (u_slice_1, FF)
   * - ``hin_valid``
     - in
     - 1
     - 225 / 0
     - | +598.9 / +75.7
       | (+87.0 / +38.1)
     - | +579.9 / +75.4
       | (+77.2 / +40.8)
     - | +560.2 / +87.7
       | (+55.6 / +52.3)
     - | +564.7 / +78.9
       | (+67.4 / +42.2)
     - +560.2 (u_slice_2, SS)
     - +75.4 (u_slice_1, FF)
     - +55.6 (u_slice_2, SS) / +38.1 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 225 / 0
     - | +549.0 / +97.2
       | (+66.3 / +46.8)
     - | +564.7 / +81.9
       | (+81.5 / +38.8)
     - | +534.2 / +109.0
       | (+59.2 / +52.5)
     - | +556.6 / +83.6
       | (+75.2 / +39.8)
     - +534.2 (u_slice_2, SS)
     - +81.9 (u_slice_1, FF)
     - +59.2 (u_slice_2, SS) / +38.8 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 64
     - 350 / 0
     - | +263.6 / +95.8
       | (+23.6 / +70.8)
     - | +266.4 / +76.9
       | (+30.9 / +61.1)
     - | +255.2 / +79.3
       | (+24.4 / +54.0)
     - | +270.8 / +78.8
       | (+32.6 / +64.0)
     - +255.2 (u_slice_2, SS)
     - +76.9 (u_slice_1, FF)
     - +23.6 (u_slice_0, SS) / +54.0 (u_slice_2, FF)
   * - ``hout_valid``
     - out
     - 1
     - 350 / 0
     - | +491.4 / +100.4
       | (+104.9 / +72.0)
     - | +496.1 / +102.0
       | (+101.5 / +74.7)
     - | +464.4 / +112.9
       | (+73.0 / +82.9)
     - | +492.3 / +105.6
       | (+98.9 / +77.8)
     - +464.4 (u_slice_2, SS)
     - +100.4 (u_slice_0, FF)
     - +73.0 (u_slice_2, SS) / +72.0 (u_slice_0, FF)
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

Whole design: SS setup +317.5 ps, hold +33.0 ps; FF setup +636.7 ps, hold +8.5 ps. Mean clock arrival (ps): SS spine 421.3, u_slice_0 432.9, u_slice_1 434.2, u_slice_2 421.0, u_slice_3 434.2; FF spine 251.9, u_slice_0 246.1, u_slice_1 255.1, u_slice_2 239.2, u_slice_3 254.9. Clock 10000 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: outputs 0 to 4500 ps, inputs 0 to 4000 ps, outputs 0 to 4000 ps.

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
     - +9518.9 (u_slice_2, SS)
     - +125.4 (u_slice_3, FF)
     - +3728.3 (u_slice_2, SS) / +77.3 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 4000 / 0
     - +9482.7 (u_slice_3, SS)
     - +71.5 (u_slice_3, FF)
     - +3711.5 (u_slice_2, SS) / +36.0 (u_slice_1, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 4000 / 0
     - +9525.2 (u_slice_0, SS)
     - +103.8 (u_slice_3, FF)
     - +3731.6 (u_slice_0, SS) / +74.2 (u_slice_3, FF)
   * - ``ctl_start``
     - in
     - 1
     - 4000 / 0
     - +9508.6 (u_slice_2, SS)
     - +130.3 (u_slice_3, FF)
     - +3742.7 (u_slice_2, SS) / +70.9 (u_slice_3, FF)
   * - ``feed_credit``
     - out
     - 1
     - 4000 / 0
     - +9516.4 (u_slice_2, SS)
     - +110.5 (u_slice_3, FF)
     - +3734.8 (u_slice_2, SS) / +75.9 (u_slice_3, FF)
   * - ``feed_data``
     - in
     - 128
     - 4000 / 0
     - +9579.6 (u_slice_1, SS)
     - +60.5 (u_slice_3, FF)
     - +3818.3 (u_slice_0, SS) / +22.3 (u_slice_3, FF)
   * - ``feed_valid``
     - in
     - 1
     - 4000 / 0
     - +9608.7 (u_slice_3, SS)
     - +74.5 (u_slice_0, FF)
     - +3830.2 (u_slice_3, SS) / +36.6 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 1
     - 4000 / 0
     - +9547.9 (u_slice_2, SS)
     - +84.9 (u_slice_3, FF)
     - +3724.7 (u_slice_2, SS) / +65.3 (u_slice_3, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 4000 / 0
     - +9602.4 (u_slice_2, SS)
     - +71.4 (u_slice_1, FF)
     - +3833.2 (u_slice_2, SS) / +33.9 (u_slice_1, FF)
   * - ``hin_valid``
     - in
     - 1
     - 4000 / 0
     - +9617.2 (u_slice_2, SS)
     - +75.4 (u_slice_1, FF)
     - +3830.6 (u_slice_2, SS) / +38.1 (u_slice_0, FF)
   * - ``hout_credit``
     - in
     - 1
     - 4000 / 0
     - +9591.2 (u_slice_2, SS)
     - +81.9 (u_slice_1, FF)
     - +3834.2 (u_slice_2, SS) / +38.8 (u_slice_1, FF)
   * - ``hout_data``
     - out
     - 64
     - 4000 / 0
     - +9312.2 (u_slice_2, SS)
     - +76.9 (u_slice_1, FF)
     - +3673.6 (u_slice_0, SS) / +54.0 (u_slice_2, FF)
   * - ``hout_valid``
     - out
     - 1
     - 4000 / 0
     - +9521.4 (u_slice_2, SS)
     - +100.4 (u_slice_0, FF)
     - +3723.0 (u_slice_2, SS) / +72.0 (u_slice_0, FF)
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
     - +591.5 (u_slice_0, SS)
     - +110.0 (u_slice_0, FF)
     - +3403.8 (u_slice_3, SS) / +63.7 (u_slice_0, FF)
   * - ``scan_out``
     - out
     - 4
     - 4500 / 0
     - +5388.6 (u_slice_3, SS)
     - +188.6 (u_slice_2, FF)
     - +247.3 (u_slice_3, SS) / +122.8 (u_slice_0, FF)

No port has a negative slack or margin.

Ports whose margin is not counted:

- scan_in (input, shift): data of reg_clk, no margin counted
