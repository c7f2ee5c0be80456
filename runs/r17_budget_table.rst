.. Written by flow/budget_table.py from the flat timing runs in build/flat; do not edit.

Slice port budgets against flat timing
======================================

The top is timed flat, with the slice's netlist and parasitics in u_slice_0, u_slice_1, u_slice_2, u_slice_3, at SS and FF in each mode, with the top's constraints and propagated clocks. All runs read one extraction of each level (build/signoff/bimini_top/parasitics/FF.spef, build/signoff/bimini_slice/parasitics/FF.spef, or files of the same content): the same wire RC serves SS and FF.

One row is a slice port, a bus or the configuration. The budget is the slice's input or output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. In func mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what the spine's side leaves of the budget: negative where the top takes more than the slice's constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last cell counts against the spine. A dash marks a port with no timed path.

func mode
---------

Whole design: SS setup +28.2 ps, hold +34.1 ps; FF setup +171.3 ps, hold +8.5 ps. Mean clock arrival (ps): SS spine 391.0, u_slice_0 401.9, u_slice_1 400.2, u_slice_2 396.8, u_slice_3 400.0; FF spine 242.1, u_slice_0 232.2, u_slice_1 237.3, u_slice_2 226.5, u_slice_3 237.2. Clock 833 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: inputs 0 to 325 ps, inputs 0 to 225 ps, inputs 0 to 325 ps, inputs 0 to 325 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, outputs -50 to 350 ps, outputs -50 to 350 ps, inputs 0 to 225 ps, inputs 0 to 300 ps, outputs 0 to 300 ps.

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
     - | +372.8 / +154.8
       | (+86.4 / +101.6)
     - | +391.5 / +129.7
       | (+111.4 / +80.0)
     - | +366.1 / +156.2
       | (+82.7 / +106.0)
     - | +392.8 / +128.4
       | (+112.4 / +79.1)
     - +366.1 (u_slice_2, SS)
     - +128.4 (u_slice_3, FF)
     - +82.7 (u_slice_2, SS) / +79.1 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 225/325 / 0
     - | +370.6 / +67.1
       | (+41.2 / +33.0)
     - | +363.2 / +74.5
       | (+54.5 / +41.6)
     - | +370.8 / +73.3
       | (+42.4 / +39.7)
     - | +362.5 / +82.7
       | (+49.9 / +44.5)
     - +362.5 (u_slice_3, SS)
     - +67.1 (u_slice_0, FF)
     - +41.2 (u_slice_0, SS) / +33.0 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 350 / -50
     - | +322.5 / +106.0
       | (+204.0 / +75.0)
     - | +323.2 / +102.1
       | (+204.6 / +71.5)
     - | +322.2 / +100.1
       | (+203.9 / +68.6)
     - | +321.0 / +102.9
       | (+203.0 / +72.1)
     - +321.0 (u_slice_3, SS)
     - +100.1 (u_slice_2, FF)
     - +203.0 (u_slice_3, SS) / +68.6 (u_slice_2, FF)
   * - ``ctl_start``
     - in
     - 1
     - 325 / 0
     - | +431.9 / +136.0
       | (+119.4 / +90.5)
     - | +430.2 / +136.6
       | (+115.2 / +90.8)
     - | +408.2 / +147.3
       | (+104.5 / +100.4)
     - | +430.5 / +136.2
       | (+115.5 / +90.5)
     - +408.2 (u_slice_2, SS)
     - +136.0 (u_slice_0, FF)
     - +104.5 (u_slice_2, SS) / +90.5 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 1
     - 350 / -50
     - | +357.3 / +109.2
       | (+204.6 / +71.6)
     - | +355.1 / +115.6
       | (+187.2 / +82.1)
     - | +333.9 / +110.5
       | (+184.5 / +71.5)
     - | +370.2 / +109.9
       | (+201.1 / +76.9)
     - +333.9 (u_slice_2, SS)
     - +109.2 (u_slice_0, FF)
     - +184.5 (u_slice_2, SS) / +71.5 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 128
     - 225 / 0
     - | +408.6 / +89.6
       | (+39.0 / +46.8)
     - | +412.7 / +79.4
       | (+47.3 / +42.2)
     - | +390.7 / +89.8
       | (+34.4 / +51.5)
     - | +400.3 / +82.0
       | (+42.4 / +44.4)
     - +390.7 (u_slice_2, SS)
     - +79.4 (u_slice_1, FF)
     - +34.4 (u_slice_2, SS) / +42.2 (u_slice_1, FF)
   * - ``feed_valid``
     - in
     - 1
     - 225 / 0
     - | +453.5 / +94.7
       | (+85.6 / +47.1)
     - | +423.4 / +101.4
       | (+64.7 / +53.5)
     - | +441.2 / +102.3
       | (+77.1 / +56.6)
     - | +419.8 / +106.3
       | (+53.5 / +61.8)
     - +419.8 (u_slice_3, SS)
     - +94.7 (u_slice_0, FF)
     - +53.5 (u_slice_3, SS) / +47.1 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 1
     - 350 / -50
     - | +344.7 / +109.9
       | (+199.8 / +70.6)
     - | +327.8 / +119.0
       | (+182.5 / +80.0)
     - | +307.5 / +117.9
       | (+162.3 / +78.3)
     - | +313.3 / +115.2
       | (+169.3 / +75.5)
     - +307.5 (u_slice_2, SS)
     - +109.9 (u_slice_0, FF)
     - +162.3 (u_slice_2, SS) / +70.6 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 225 / 0
     - | +439.1 / +86.4
       | (+69.8 / +45.8)
     - | +434.3 / +81.7
       | (+73.7 / +43.4)
     - | +428.4 / +90.7
       | (+64.0 / +53.5)
     - | +426.7 / +75.1
       | (+72.0 / +39.6)
     - +426.7 (u_slice_3, SS)
     - +75.1 (u_slice_3, FF)
     - +64.0 (u_slice_2, SS) / +39.6 (u_slice_3, FF)
   * - ``hin_valid``
     - in
     - 1
     - 225 / 0
     - | +484.2 / +93.1
       | (+79.3 / +51.1)
     - | +475.0 / +88.1
       | (+73.9 / +48.8)
     - | +482.1 / +94.0
       | (+79.2 / +55.0)
     - | +474.0 / +94.2
       | (+65.5 / +57.4)
     - +474.0 (u_slice_3, SS)
     - +88.1 (u_slice_1, FF)
     - +65.5 (u_slice_3, SS) / +48.8 (u_slice_1, FF)
   * - ``hout_credit``
     - in
     - 1
     - 225 / 0
     - | +487.2 / +77.1
       | (+70.8 / +39.4)
     - | +490.3 / +80.9
       | (+70.8 / +49.3)
     - | +487.3 / +77.9
       | (+67.2 / +45.6)
     - | +501.1 / +74.1
       | (+80.8 / +43.2)
     - +487.2 (u_slice_0, SS)
     - +74.1 (u_slice_3, FF)
     - +67.2 (u_slice_2, SS) / +39.4 (u_slice_0, FF)
   * - ``hout_data``
     - out
     - 64
     - 350 / -50
     - | +216.9 / +63.5
       | (+105.4 / +40.5)
     - | +265.2 / +98.1
       | (+155.0 / +64.6)
     - | +216.8 / +99.3
       | (+90.2 / +69.8)
     - | +261.5 / +94.8
       | (+162.5 / +56.6)
     - +216.8 (u_slice_2, SS)
     - +63.5 (u_slice_0, FF)
     - +90.2 (u_slice_2, SS) / +40.5 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 1
     - 350 / -50
     - | +326.4 / +115.8
       | (+207.7 / +78.6)
     - | +314.9 / +116.7
       | (+189.7 / +81.2)
     - | +315.3 / +112.8
       | (+197.9 / +74.8)
     - | +329.2 / +114.3
       | (+206.2 / +78.8)
     - +314.9 (u_slice_1, SS)
     - +112.8 (u_slice_2, FF)
     - +189.7 (u_slice_1, SS) / +74.8 (u_slice_2, FF)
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

Whole design: SS setup +258.6 ps, hold +34.1 ps; FF setup +538.3 ps, hold +8.8 ps. Mean clock arrival (ps): SS spine 391.0, u_slice_0 401.9, u_slice_1 400.2, u_slice_2 396.8, u_slice_3 400.0; FF spine 242.1, u_slice_0 232.2, u_slice_1 237.3, u_slice_2 226.5, u_slice_3 237.2. Clock 10000 ps, uncertainty 30 ps setup and 10 ps hold; bounds of the slice's sign-off configuration: outputs 0 to 4500 ps, inputs 0 to 4000 ps, outputs 0 to 4000 ps.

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
     - +9533.1 (u_slice_2, SS)
     - +128.4 (u_slice_3, FF)
     - +3757.7 (u_slice_2, SS) / +79.1 (u_slice_3, FF)
   * - ``cfg_*``
     - in
     - 50 (1 untimed)
     - 4000 / 0
     - +9529.5 (u_slice_3, SS)
     - +67.1 (u_slice_0, FF)
     - +3736.4 (u_slice_0, SS) / +33.0 (u_slice_0, FF)
   * - ``ctl_busy``
     - out
     - 1
     - 4000 / -50
     - +9488.0 (u_slice_3, SS)
     - +100.1 (u_slice_2, FF)
     - +3853.0 (u_slice_3, SS) / +68.6 (u_slice_2, FF)
   * - ``ctl_start``
     - in
     - 1
     - 4000 / 0
     - +9575.2 (u_slice_2, SS)
     - +136.0 (u_slice_0, FF)
     - +3779.5 (u_slice_2, SS) / +90.5 (u_slice_0, FF)
   * - ``feed_credit``
     - out
     - 1
     - 4000 / -50
     - +9500.9 (u_slice_2, SS)
     - +109.2 (u_slice_0, FF)
     - +3834.5 (u_slice_2, SS) / +71.5 (u_slice_2, FF)
   * - ``feed_data``
     - in
     - 128
     - 4000 / 0
     - +9557.7 (u_slice_2, SS)
     - +79.4 (u_slice_1, FF)
     - +3809.4 (u_slice_2, SS) / +42.2 (u_slice_1, FF)
   * - ``feed_valid``
     - in
     - 1
     - 4000 / 0
     - +9586.8 (u_slice_3, SS)
     - +94.7 (u_slice_0, FF)
     - +3828.5 (u_slice_3, SS) / +47.1 (u_slice_0, FF)
   * - ``hin_credit``
     - out
     - 1
     - 4000 / -50
     - +9474.5 (u_slice_2, SS)
     - +109.9 (u_slice_0, FF)
     - +3812.3 (u_slice_2, SS) / +70.6 (u_slice_0, FF)
   * - ``hin_data``
     - in
     - 64 (28 untimed)
     - 4000 / 0
     - +9593.7 (u_slice_3, SS)
     - +75.1 (u_slice_3, FF)
     - +3839.0 (u_slice_2, SS) / +39.6 (u_slice_3, FF)
   * - ``hin_valid``
     - in
     - 1
     - 4000 / 0
     - +9641.0 (u_slice_3, SS)
     - +88.1 (u_slice_1, FF)
     - +3840.5 (u_slice_3, SS) / +48.8 (u_slice_1, FF)
   * - ``hout_credit``
     - in
     - 1
     - 4000 / 0
     - +9654.2 (u_slice_0, SS)
     - +74.1 (u_slice_3, FF)
     - +3842.2 (u_slice_2, SS) / +39.4 (u_slice_0, FF)
   * - ``hout_data``
     - out
     - 64
     - 4000 / -50
     - +9383.8 (u_slice_2, SS)
     - +63.5 (u_slice_0, FF)
     - +3740.2 (u_slice_2, SS) / +40.5 (u_slice_0, FF)
   * - ``hout_valid``
     - out
     - 1
     - 4000 / -50
     - +9481.9 (u_slice_1, SS)
     - +112.8 (u_slice_2, FF)
     - +3839.7 (u_slice_1, SS) / +74.8 (u_slice_2, FF)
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
     - +527.1 (u_slice_0, SS)
     - +114.3 (u_slice_0, FF)
     - +3489.0 (u_slice_2, SS) / +80.1 (u_slice_0, FF)
   * - ``scan_out``
     - out
     - 4
     - 4500 / 0
     - +5412.0 (u_slice_3, SS)
     - +166.9 (u_slice_2, FF)
     - +259.0 (u_slice_3, SS) / +85.9 (u_slice_2, FF)

No port has a negative slack or margin.

Ports whose margin is not counted:

- scan_in (input, shift): data of reg_clk, no margin counted
