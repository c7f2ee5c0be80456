r16: development builds of the main line at 833 ps
==================================================

These builds took the main line to the 1.2 GHz speed grade before its release
run. The first one is the placement trial of run ``r12`` again, now as the
main line with the specification's limits at 833 ps and no other change. The
next two carry the fixes that ``r12`` pointed to. Every figure below comes
from these builds, in the development tree, at eight layout threads; slack
is in ps, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - what changed
   * - baseline
     - ``35233cb``
     - limits, design descriptions and constraints at 833 ps, flow as in release 1.2
   * - first fixes
     - ``9dc2643`` with the port band at density 0.5
     - slice outputs promise 50 ps (``set_output_delay -min -50``); slice setup margin 60 ps and hold margin 20 ps; port registers of the stream inputs in a band along the spine's south edge; the top's hold from the stream inputs counted from the whole block's mean clock arrival
   * - second fixes
     - ``9dc2643``, then ``30423a9`` (shift constraints only)
     - the port band at density 0.25; the promise in the slice's shift constraints too

Results
-------

The router's figures at the final stage:

.. list-table::
   :header-rows: 1

   * - build
     - slice setup / hold
     - top setup / hold
     - top's worst hold path
   * - baseline
     - +41.6 / +1.8
     - +35.2 / -1.8
     - ``feat_data[451]`` to ``u_feature_feed.port_data[451]``
   * - first fixes
     - +59.0 / +11.7
     - +34.4 / +0.9 (-3.0 at global route)
     - ``scan_in[2]`` to ``u_band_sequencer.top_edge[2]``, scan input
   * - second fixes
     - +59.0 / +11.7
     - +36.1 / +10.7
     - the same path

The baseline equals run ``r12`` at the slice (+41.6 / +1.8) and differs at
the top only by the timing ECO of release 1.2, which ``r12`` did not have.
At the first fixes' global route, hold repair stopped on the scan input of a
register beside the south edge with ``No room was found in the rows for more
hold cells``: the band of 584 port registers at density 0.5 left no row for
their own hold buffers and those of their neighbours. At 0.25 the band is
14.6 um tall, and the path closed at +10.7 ps.

The slice's hold margin of 20 ps was not reached: repair inserted 5,941 hold
buffers after the tree, where its buffer limit stopped it, and 3,428 more at
global route, which left +19.5 ps; detailed routing then took it to
+12.2 ps, on ``scan_in[0]`` to a scan input. The slice routed with 35,081
cells (r12: 31,757), 5,605 um2 of cells, 58.9% utilization of the frozen
outline and 7.7% SLVT.

Slice outputs and the spine's padding
-------------------------------------

Earliest and latest change of the slice's outputs after the slice's mean
clock arrival, and the hold buffers on the spine's side of each output link
(their delay at SS summed along the worst setup path through each pin):

.. list-table::
   :header-rows: 1

   * - build
     - earliest change at FF
     - latest at SS
     - spine's padding on ``hout_data``, worst bit
     - mean over 256 pins
   * - baseline (minimum 0)
     - 38.1 ps
     - 308.9 ps
     - 279.6 ps, 10 buffers
     - 253.9 ps
   * - second fixes (minimum -50)
     - 98.1 ps
     - 362.8 ps
     - 217.9 ps, 7 buffers
     - 130.0 ps

The baseline's 279.6 ps repeats the 281 ps of ``r12``. With the promise the
slice pads its outputs to 98 ps at FF (the promise, the 10 ps uncertainty and
its 20 ps repair margin, with the derates), and the spine's padding falls by
124 ps on average, about 2.5 ps at SS for each ps of promise. Flat timing of
the second fixes, on the router's parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - +22.5
     - +32.1
     - +168.9
     - +11.2
   * - ``shift``
     - +250.2
     - +32.1
     - +536.5
     - +11.5

The budget table of the first flat run failed on one port: ``hout_data`` in
``shift``, hold margin -7.1 ps at ``u_slice_0``, because the slice's shift
constraints still gave the outputs a minimum of 0, while the spine's padding,
set in the functional mode, counts on the promise. The promise went into the
shift constraints (``30423a9``), and the table then passed every port. The
spine's share of ``hout_data`` was 265.3 ps at worst against its 350 ps
budget, with a least hold margin of +42.9 ps. ``make budget-table-bad-input``
turns the minimum to +50 ps in a copy: the table then fails on every output,
``hout_data`` with a hold margin of -57.1 ps.

Sign-off of the development build
---------------------------------

The slice's sign-off, without ``--record``, passed every check but
``record``, whose figures were those of release 1.2 at 943 ps: setup
+61.3 ps at SS, hold +12.0 ps at FF, static drop 0.212%. The top's sign-off
was run on the slice's views from that run; its result is in the release
record, :doc:`r17_release`, which the release run replaces.
