r06: slice link budgets as a contract, slice grid
==================================================

Trial layouts made outside the build folders of record, from the RTL of run
``r05`` (unchanged), to settle the slice port budgets, the top's flow that holds
them and the slice's supply grid. Each trial was judged at global route or in
flat timing of its routed layout with ``flow/flat_timing.tcl`` and the port
table of ``flow/budget_table.py``. The closed design is run ``r07``.

Starting point
--------------

In run ``r05`` the budgets came from the first top's flat timing plus 25 ps.
On the final top of that run eight input groups of the spine took more than
their budget, worst ``rst_n`` by 94.6 ps at ``u_slice_3`` (SS), and
``hout_data`` was 13.5 ps short of its hold budget at ``u_slice_2`` (FF). The
layout picture showed why: the spine's logic sat in its southern 85% next to
the top's ports, and every link to the north slices ran some 200 um on long
vertical wires. The top's repair timed each link only in total against the
slice's view, so nothing held the spine's share.

Fixes
-----

- The spine's link registers stand in placement regions beside the pin group
  they serve (``flow/link_regions.tcl``, a stage after the grid): 20 um wide on
  the slice's side of the spine over the group's pin span, one region for each
  slice and group; the 34 registers that all four slices share (reset, the
  shared configuration fields, start) in one region across the spine between
  the south and north pin groups. All 1,086 registers found lay inside their
  regions after placement.
- The budgets come from that floorplan (Bimini-SDE plan, Budgets): 225 ps for a
  slice's own inputs, 325 ps for shared inputs, 350 ps for outputs, minimum 0.
- The top's layout reads a budget model of the slice (``flow/budget_model.py``):
  the slice's view with every port arc set from its budget and the slice's
  mean clock arrival, which the views stage now writes. Sign-off and flat
  timing read the slice's own views.
- The slice's M5 straps stand at 2.16 um, half the M6 pitch.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - reading
   * - A
     - regions, budgets 225 / 325 ps, budget model with the view's clock tree arcs (slice of ``r05``)
     - global route, budget model: setup -31.7 ps, 343 ends; hold +1.0 ps
     - The spine's link registers were clocked 80 to 95 ps after the slices'
       registers: the tree builder balanced each slice pin by the view's
       longest tree path (283 to 290 ps), not the registers' mean (232 ps).
       Six to eight hold buffers then padded each ``hout_data`` bit.
   * - B
     - the model's tree arcs at the mean clock arrival
     - global route, budget model: setup +17.5 ps, hold +14.2 ps
     - Links met in the model.
   * - C
     - slice relaid with the budgets and the new grid; top on its views
     - flat ``func``: SS setup +39.8 ps, FF hold +8.8 ps; ``hout_data`` 0.9 ps over its 225 ps budget at ``u_slice_0`` (SS)
     - Hold padding of up to six ``BUFx2`` (175 ps at SS) on each output
       link: the spine's sampling register has to wait for the earliest change
       that the slice's budget allows, not for its actual output.
   * - D
     - output budgets 300 ps
     - flat ``func`` SS setup -36.2 ps, ``feat_valid`` to ``u_feature_feed.column[6]``; every link within budget
     - The tree builder left a skew of 56.9 ps: the spine's registers
       arrived at 316.0 ps mean, the slices' at 375 to 376 ps, and the top's
       input budgets counted from the later mean.
   * - E
     - the top's tree evened out by skew after it is built
     - flat ``func``: SS setup +41.2 ps, FF hold +7.2 ps; ``shift`` +354.8 / +7.2 ps; every link within budget, ``hout_data`` share 299.2 of 300 ps
     - Mean arrival at SS: spine 370.7 ps, slices 374.1 to 379.5 ps. The
       output links kept only 0.8 ps: their budget did not yet carry the hold
       padding.
   * - release
     - output budgets 350 ps, with the hold padding in their derivation
     - run ``r07``
     -

The slice
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``r05`` (M5 at 4.32 um)
     - trial C (M5 at 2.16 um)
   * - static drop VDD, at
     - 0.495%, memory clock buffer of bank 2
     - 0.206%, memory clock buffer of the left-tile SRAM
   * - static drop VSS
     - 0.489%
     - 0.175%
   * - setup (SS), hold (FF)
     - +42.9 ps, +7.7 ps
     - +51.5 ps, +9.0 ps
   * - utilization
     - 57.4%
     - 57.6%

The drop at 4.32 um was set by the M2 rails and the single-cut stacks from M2
to M5 between the straps: the worst points were a large clock buffer beside a
bank and ordinary logic alike, so the grid was changed everywhere. With a
stack every 2.16 um along each rail the drop fell to less than half. M5 was
14% used at global route, so the straps' extra 12% of its tracks cost nothing
in routing; the trial routed without violations, and sign-off's grid, routing,
LVS and drc checks passed on the slice of trial D.

Hold margins
------------

In trial E the least flat hold slack is +7.2 ps at FF in both modes, on
scan-in pins inside the slices (``u_hypothesis_rows.hold[1][6]`` to the SI pin
of ``hold[0][6]``), 1.6 ps under the slice's own sign-off figure, as flat
timing of a placed block reads a few ps worse. The link ports' least hold
margin is +18.8 ps (``feed_data``, ``u_slice_3``).
