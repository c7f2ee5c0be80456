.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets against flat timing
======================================

The top is timed flat, with the slice's netlist and parasitics in u_slice_0, u_slice_1, u_slice_2, u_slice_3, at SS and FF in each mode, with the top's constraints and propagated clocks. All runs read one extraction of each level (build/signoff/bimini_top/parasitics/FF.spef, build/signoff/bimini_slice/parasitics/FF.spef, or files of the same content): the same wire RC serves SS and FF.

One row is a slice port, a bus or the configuration. The budget is the slice's input or output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. In func mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what the spine's side leaves of the budget: negative where the top takes more than the slice's constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last cell counts against the spine. A dash marks a port with no timed path.

func mode
---------

Whole design: SS setup +30.7 ps, hold +33.0 ps; FF setup +231.3 ps, hold +2.9 ps. Mean clock arrival (ps): SS spine 436.7, u_slice_0 449.5, u_slice_1 453.4, u_slice_2 448.5, u_slice_3 454.2; FF spine 281.8, u_slice_0 254.1, u_slice_1 268.8, u_slice_2 252.3, u_slice_3 269.6. Clock 943 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: inputs 0 to 325 ps, inputs 0 to 225 ps, inputs 0 to 325 ps, inputs 0 to 325 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, outputs 0 to 350 ps, outputs 0 to 350 ps, inputs 0 to 225 ps, inputs 0 to 300 ps, outputs 0 to 300 ps.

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
     - | +470.5 / +162.0
       | (+58.3 / +118.5)
     - | +458.2 / +158.0
       | (+43.2 / +109.2)
     - | +470.8 / +162.9
       | (+58.4 / +119.3)
     - | +460.1 / +156.0
       | (+45.0 / +107.5)
     - +458.2 (u_slice_1, SS)
     - +156.0 (u_slice_3, FF)
     - +43.2 (u_slice_1, SS) / +107.5 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 225/325 / 0
     - | +446.2 / +99.7
       | (+50.3 / +57.2)
     - | +440.1 / +79.7
       | (+44.3 / +40.0)
     - | +446.2 / +99.0
       | (+52.4 / +55.4)
     - | +441.0 / +83.3
       | (+45.0 / +38.2)
     - +440.1 (u_slice_1, SS)
     - +79.7 (u_slice_1, FF)
     - +44.3 (u_slice_1, SS) / +38.2 (u_slice_3, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 350 / 0
     - | +475.2 / +84.3
       | (+83.3 / +57.4)
     - | +533.8 / +82.5
       | (+150.5 / +56.4)
     - | +451.0 / +83.4
       | (+59.0 / +56.5)
     - | +526.3 / +87.7
       | (+143.6 / +61.7)
     - +451.0 (u_slice_2, SS)
     - +82.5 (u_slice_1, FF)
     - +59.0 (u_slice_2, SS) / +56.4 (u_slice_1, FF)
   * - ``ctl_start``
     - in
     - 1
     - 325 / 0
     - | +485.1 / +161.8
       | (+101.6 / +106.1)
     - | +458.6 / +164.2
       | (+64.2 / +109.1)
     - | +459.2 / +173.5
       | (+84.3 / +115.2)
     - | +459.8 / +163.0
       | (+65.4 / +108.0)
     - +458.6 (u_slice_1, SS)
     - +161.8 (u_slice_0, FF)
     - +64.2 (u_slice_1, SS) / +106.1 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 1
     - 350 / 0
     - | +504.1 / +78.3
       | (+134.7 / +43.7)
     - | +523.2 / +91.6
       | (+153.4 / +58.0)
     - | +471.1 / +97.1
       | (+101.9 / +62.4)
     - | +540.4 / +89.1
       | (+174.0 / +55.4)
     - +471.1 (u_slice_2, SS)
     - +78.3 (u_slice_0, FF)
     - +101.9 (u_slice_2, SS) / +43.7 (u_slice_0, FF)
   * - ``feed_data``
     - in
     - 128
     - 225 / 0
     - | +517.3 / +90.0
       | (+45.0 / +48.6)
     - | +542.9 / +84.7
       | (+51.6 / +43.0)
     - | +537.0 / +92.3
       | (+53.9 / +51.4)
     - | +531.9 / +81.2
       | (+46.1 / +40.0)
     - +517.3 (u_slice_0, SS)
     - +81.2 (u_slice_3, FF)
     - +45.0 (u_slice_0, SS) / +40.0 (u_slice_3, FF)
   * - ``feed_valid``
     - in
     - 1
     - 225 / 0
     - | +581.4 / +92.7
       | (+84.5 / +54.9)
     - | +576.1 / +95.4
       | (+78.7 / +51.9)
     - | +560.0 / +101.9
       | (+66.2 / +64.4)
     - | +566.4 / +99.6
       | (+62.6 / +59.2)
     - +560.0 (u_slice_2, SS)
     - +92.7 (u_slice_0, FF)
     - +62.6 (u_slice_3, SS) / +51.9 (u_slice_1, FF)
   * - ``hin_credit``
     - out
     - 1
     - 350 / 0
     - | +505.6 / +76.4
       | (+91.5 / +57.2)
     - | +557.3 / +73.2
       | (+151.1 / +54.6)
     - | +501.3 / +80.0
       | (+87.5 / +60.5)
     - | +525.4 / +84.7
       | (+115.9 / +66.0)
     - +501.3 (u_slice_2, SS)
     - +73.2 (u_slice_1, FF)
     - +87.5 (u_slice_2, SS) / +54.6 (u_slice_1, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 225 / 0
     - | +551.2 / +90.9
       | (+51.4 / +50.5)
     - | +573.0 / +80.3
       | (+57.5 / +36.3)
     - | +566.1 / +93.2
       | (+70.4 / +54.8)
     - | +569.1 / +81.5
       | (+66.2 / +38.0)
     - +551.2 (u_slice_0, SS)
     - +80.3 (u_slice_1, FF)
     - +51.4 (u_slice_0, SS) / +36.3 (u_slice_1, FF)
   * - ``hin_valid``
     - in
     - 1
     - 225 / 0
     - | +590.1 / +111.7
       | (+82.6 / +61.2)
     - | +590.4 / +83.8
       | (+82.4 / +43.3)
     - | +588.2 / +92.7
       | (+79.4 / +59.0)
     - | +588.0 / +84.0
       | (+80.8 / +43.4)
     - +588.0 (u_slice_3, SS)
     - +83.8 (u_slice_1, FF)
     - +79.4 (u_slice_2, SS) / +43.3 (u_slice_1, FF)
   * - ``hout_credit``
     - in
     - 1
     - 225 / 0
     - | +562.3 / +114.5
       | (+78.1 / +60.7)
     - | +562.8 / +94.0
       | (+72.1 / +45.6)
     - | +554.9 / +120.9
       | (+71.3 / +67.0)
     - | +572.2 / +88.4
       | (+82.5 / +40.0)
     - +554.9 (u_slice_2, SS)
     - +88.4 (u_slice_3, FF)
     - +71.3 (u_slice_2, SS) / +40.0 (u_slice_3, FF)
   * - ``hout_data``
     - out
     - 64
     - 350 / 0
     - | +259.6 / +65.3
       | (+25.9 / +50.7)
     - | +333.8 / +63.4
       | (+86.9 / +49.7)
     - | +257.6 / +61.6
       | (+29.2 / +47.2)
     - | +333.2 / +59.3
       | (+88.4 / +50.5)
     - +257.6 (u_slice_2, SS)
     - +59.3 (u_slice_3, FF)
     - +25.9 (u_slice_0, SS) / +47.2 (u_slice_2, FF)
   * - ``hout_valid``
     - out
     - 1
     - 350 / 0
     - | +476.1 / +84.7
       | (+86.9 / +55.5)
     - | +538.5 / +81.7
       | (+151.4 / +55.1)
     - | +477.8 / +80.7
       | (+87.9 / +51.7)
     - | +553.4 / +78.8
       | (+164.1 / +52.0)
     - +476.1 (u_slice_0, SS)
     - +78.8 (u_slice_3, FF)
     - +86.9 (u_slice_0, SS) / +51.7 (u_slice_2, FF)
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

Whole design: SS setup +358.0 ps, hold +33.0 ps; FF setup +656.2 ps, hold +4.2 ps. Mean clock arrival (ps): SS spine 436.7, u_slice_0 449.5, u_slice_1 453.4, u_slice_2 448.5, u_slice_3 454.2; FF spine 281.8, u_slice_0 254.1, u_slice_1 268.8, u_slice_2 252.3, u_slice_3 269.6. Clock 10000 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: outputs 0 to 4500 ps, inputs 0 to 4000 ps, outputs 0 to 4000 ps.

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
     - +9515.2 (u_slice_1, SS)
     - +156.0 (u_slice_3, FF)
     - +3718.2 (u_slice_1, SS) / +107.5 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 4000 / 0
     - +9497.1 (u_slice_1, SS)
     - +79.7 (u_slice_1, FF)
     - +3719.3 (u_slice_1, SS) / +38.2 (u_slice_3, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 4000 / 0
     - +9508.0 (u_slice_2, SS)
     - +82.5 (u_slice_1, FF)
     - +3709.0 (u_slice_2, SS) / +56.4 (u_slice_1, FF)
   * - ``ctl_start``
     - in
     - 1
     - 4000 / 0
     - +9515.6 (u_slice_1, SS)
     - +161.8 (u_slice_0, FF)
     - +3739.2 (u_slice_1, SS) / +106.1 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 1
     - 4000 / 0
     - +9528.1 (u_slice_2, SS)
     - +78.3 (u_slice_0, FF)
     - +3751.9 (u_slice_2, SS) / +43.7 (u_slice_0, FF)
   * - ``feed_data``
     - in
     - 128
     - 4000 / 0
     - +9574.3 (u_slice_0, SS)
     - +81.2 (u_slice_3, FF)
     - +3820.0 (u_slice_0, SS) / +40.0 (u_slice_3, FF)
   * - ``feed_valid``
     - in
     - 1
     - 4000 / 0
     - +9617.0 (u_slice_2, SS)
     - +92.7 (u_slice_0, FF)
     - +3837.6 (u_slice_3, SS) / +51.9 (u_slice_1, FF)
   * - ``hin_credit``
     - out
     - 1
     - 4000 / 0
     - +9558.3 (u_slice_2, SS)
     - +73.2 (u_slice_1, FF)
     - +3737.5 (u_slice_2, SS) / +54.6 (u_slice_1, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 4000 / 0
     - +9608.2 (u_slice_0, SS)
     - +80.3 (u_slice_1, FF)
     - +3826.4 (u_slice_0, SS) / +36.3 (u_slice_1, FF)
   * - ``hin_valid``
     - in
     - 1
     - 4000 / 0
     - +9645.0 (u_slice_3, SS)
     - +83.8 (u_slice_1, FF)
     - +3854.4 (u_slice_2, SS) / +43.3 (u_slice_1, FF)
   * - ``hout_credit``
     - in
     - 1
     - 4000 / 0
     - +9611.9 (u_slice_2, SS)
     - +88.4 (u_slice_3, FF)
     - +3846.3 (u_slice_2, SS) / +40.0 (u_slice_3, FF)
   * - ``hout_data``
     - out
     - 64
     - 4000 / 0
     - +9314.6 (u_slice_2, SS)
     - +59.3 (u_slice_3, FF)
     - +3675.9 (u_slice_0, SS) / +47.2 (u_slice_2, FF)
   * - ``hout_valid``
     - out
     - 1
     - 4000 / 0
     - +9533.1 (u_slice_0, SS)
     - +78.8 (u_slice_3, FF)
     - +3736.9 (u_slice_0, SS) / +51.7 (u_slice_2, FF)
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
     - +604.9 (u_slice_0, SS)
     - +134.6 (u_slice_0, FF)
     - +3412.0 (u_slice_2, SS) / +90.9 (u_slice_0, FF)
   * - ``scan_out``
     - out
     - 4
     - 4500 / 0
     - +5373.9 (u_slice_3, SS)
     - +162.8 (u_slice_0, FF)
     - +258.2 (u_slice_3, SS) / +109.0 (u_slice_0, FF)

No port has a negative slack or margin.

Ports whose margin is not counted:

- scan_in (input, shift): data of reg_clk, no margin counted
