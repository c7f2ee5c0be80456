Bimini-SDE releases
===================

Bimini-SDE is the stereo tile-hypothesis engine of an automotive ADAS SoC in
ASAP7. This document keeps the history of its releases: the commits and run
of each one, how an older release is rebuilt from its own commit, and the
targets and results of releases 1.1 to 2.2.

Releases
--------

Each release is rebuilt from its release commit: check it out into a clean
folder, make ``build/`` a link to an empty folder, and run ``make signoff``,
then ``make handoff``. Releases 1.0 to 1.2 build at 943 ps from their own
commits; the main line's ``CLOCK_PERIOD_PS`` does not rebuild them.

.. list-table::
   :header-rows: 1

   * - release
     - tag, release commit
     - design and flow files
     - run
     - what ``make signoff`` builds there
   * - 2.3
     - ``v2.3``, ``982f07c``
     - ``ca3e5ff``
     - ``r23``
     - the slice (release 2.2's layout, built again) and the top at 833 ps, with the split's slice queues, the stream handshakes gated by the core reset and ``reg_clk``'s tree delayed for scan shift; ``make handoff`` builds release 2.3's views
   * - 2.2
     - ``v2.2``, ``a5a6b98``
     - ``3b64714``
     - ``r21``
     - the slice and the top at 833 ps, with the SRAMs and twelve register groups of the slice clocked through gates; ``make handoff`` builds release 2.2's views
   * - 2.1
     - ``v2.1``, ``984ac73``
     - ``07cbf06``
     - ``r19``
     - the slice and the top at 833 ps, with the chains ordered along the clock tree and hold margins by path class; ``make handoff`` builds release 2.1's views
   * - 2.0
     - ``v2.0``, ``ec4a0a5``
     - ``6ae9183``
     - ``r17``
     - the slice and the top at 833 ps, with the top's timing ECO in its final stage; ``make handoff`` builds release 2.0's views
   * - 1.2
     - ``v1.2``, ``3fe6866``
     - ``a2cd091``
     - ``r15``
     - the 1.0 slice and the 1.2 top, with the timing ECO in its final stage; ``make handoff`` builds release 1.2's views
   * - 1.1
     - ``v1.1``, ``7f2d44f``
     - ``e78b881``
     - ``r10``
     - the 1.0 databases, then ECO 1 on the routed 1.0 top (``eco/``); ``make handoff`` builds release 1.1's views
   * - 1.0
     - ``v1.0``, ``8b98471``
     - ``8d15c4b``
     - ``r08``
     - the 1.0 slice and top; ``make handoff`` builds release 1.0's views

Release 2.3 mends three faults of release 2.2 (Bimini-SDE design review, rows
F2 to F4): propagation took 24.5 cycles a tile in the middle row steps of a
band, the stream handshakes outlived the assertion of the core reset by up to
three ``clk`` edges, and chain 0's hops between ``clk`` and ``reg_clk`` were
not timed for hold in scan shift. The bench's workload and its case were
changed with the specification's limits to measure a middle row step, and
sign-off's power figure follows that window. The ports, the registers, the
outlines, the slice's layout and the port budgets are release 2.2's. Its
figures come from run ``r23``, ``make signoff`` on the design and flow files of
``ca3e5ff`` in the main tree's build folder; no rebuild from a clean checkout
was made of it.

Release 2.2 takes back the clock power that did no work in release 2.1
(Bimini-SDE plan, Power recovery): each SRAM is clocked through a gate that its
access opens, a
bank read enables only the banks that the lanes read, and twelve register
groups with low-duty enables have gates of their own. The function, the cycle
timing, the ports, the bench, the limits, the outlines, the pins and the port
budgets are release 2.1's. The top uses 288.70 mW at the workload against
374.32 mW. Its figures come from run ``r21`` on commit ``3b64714``, built from
a clean checkout; the commits after it up to the tag add records, documents
and a report script's table header, and change no design or layout file.

Release 2.1 takes back the area that release 2.0 spent on hold buffers at the
1.2 GHz speed grade (Bimini-SDE plan, Area recovery): the scan chains are
ordered along the built clock tree, hold margins are set by path class, the
kit's hold buffers serve hold repair, and the slice's SRAMs are clocked ahead
of their registers. The slice routes at 55.8% utilization (release 2.0:
58.9%), with 584 hold buffers in place of 9,370. Its figures come from run
``r19``, a clean checkout of commit ``07cbf06``; the slice is SIGNOFF PASS and
the top SIGNOFF OPEN on the pending drc row alone. Its top's setup on the
feature inputs fell to +22.4 ps at sign-off and +12.0 ps in flat timing,
against release 2.0's +37.7 and +28.2.

Release 2.0 is release 1.2's RTL and function at the 1.2 GHz speed grade,
with the core clock ``clk`` at 833 ps. The slice and the top are laid out
again inside their frozen outlines, the slice's pins and pin order unchanged.
The slice's outputs promise no change sooner than 50 ps after its mean clock
arrival, which cuts the spine's hold padding on the output links; the port
registers of the stream inputs stand in a band along the spine's south edge;
the slice's repair works on every endpoint within 60 ps of its target; and the
top's hold repair counts the stream inputs from the whole block's clock
arrival, as flat timing does (Bimini-SDE design review, rows S1 to S4). Its
figures come from run ``r17`` on commit ``6ae9183``, built from a clean
checkout; the release commit adds the records. The slice's sign-off run ends
``SIGNOFF PASS``; the top passes every check of its sign-off but ``drc``,
whose 10,037 M4.W.3 markers all lie on the SRAMs' supply bars inside the
slices, a ``tool:`` row in ``signoff/pending`` for which the project's
memory-marker check stands in.

Older releases
--------------

Releases 1.0 to 1.2 run at 943 ps and rebuild from their own commits against
their own limits; a rebuild of one of them beside the limits of 2.0 fails only
the sign-off's lock item.

The 1.0 databases rebuild byte for byte (records ``r09`` and ``r10``). The
GDS files of those releases carry their write time, so only their DEF and
netlist sums compare across rebuilds; from run ``r13`` on, every GDS is
written with zero time stamps and its sum compares too. The tag ``v1.0``
first marked commit ``d7dcd40`` (run ``r07``), whose hand-off timing check
failed: the slice's views were written from the layout flow's own extraction.

Releases 1.0 and 1.1 carry fault F1: with them an SoC should not read
``reg_ack`` until three ``reg_clk`` edges into a port reset. One of release
2.0's ten planted faults restores that ``reg_ack``, and it fails the bench.
The bench of the main line replaces the bench of 1.0 and 1.1, whose
``registers`` and ECO runs failed at some clk periods through faults of the
bench, not of the design (run record ``r11``). The bench's ``tb/`` and
``tests/cases/`` files were final at commit ``b7185f7`` for releases 1.2 to
2.2; at commit ``b64faff`` the workload run and its case changed to measure a
middle row step, and release 2.2's RTL fails that run at 24.5 cycles a tile.

Targets and results
-------------------

The specification's targets at the 1.2 GHz speed grade; releases 1.0 to 1.2
met the same targets with the core clock at 943 ps.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.2, run ``r21``
     - release 2.1, run ``r19``
     - release 2.0, run ``r17``
     - release 1.2, run ``r15``
     - release 1.1, run ``r10``
   * - core clock, setup at SS
     - 833 ps (943 ps for 1.x), slack >= 0
     - slice +69.1 ps, top +24.9 ps (sign-off)
     - slice +70.3 ps, top +22.4 ps (sign-off)
     - slice +61.3 ps, top +37.7 ps (sign-off)
     - slice +92.5 ps, top +46.6 ps (sign-off)
     - slice +92.5 ps, top +59.8 ps (sign-off)
   * - hold at FF
     - slack >= 0
     - slice +12.4 ps, top +9.4 ps (sign-off)
     - slice +6.3 ps, top +8.9 ps (sign-off)
     - slice +12.0 ps, top +18.1 ps (sign-off)
     - slice +8.5 ps, top +15.0 ps (sign-off)
     - slice +8.5 ps, top +15.0 ps (sign-off)
   * - flat timing across all instances
     - slack >= 0 at SS and FF, both modes
     - ``func`` setup +16.4 ps (SS), hold +9.4 ps (FF); ``shift`` +295.4 / +9.4 ps
     - ``func`` setup +12.0 ps (SS), hold +6.3 ps (FF); ``shift`` +336.5 / +6.3 ps
     - ``func`` setup +28.2 ps (SS), hold +8.5 ps (FF); ``shift`` +258.6 / +8.8 ps
     - ``func`` setup +30.7 ps (SS), hold +2.9 ps (FF); ``shift`` +358.0 / +4.2 ps
     - ``func`` setup +54.9 ps (SS), hold +8.5 ps (FF); ``shift`` +391.8 / +8.5 ps
   * - slice port budgets
     - every port and instance within its budget
     - every port and instance within its budget; least setup margin 44.4 ps (``cfg_*``), least hold margin 23.5 ps (``feed_data``)
     - every port and instance within its budget; least setup margin 31.4 ps (``hout_data``), least hold margin 22.8 ps (``feed_data``)
     - every port and instance within its budget; least setup margin 34.4 ps (``feed_data``), least hold margin 33.0 ps (``cfg_*``)
     - every port and instance within its budget; least setup margin 25.9 ps (``hout_data``), least hold margin 36.3 ps (``hin_data``)
     - every port and instance within its budget; least setup margin 30.4 ps (``hout_data``), least hold margin 28.4 ps (``feed_data``)
   * - static IR drop
     - 3% a rail: slice 0.5%, top 2.5%
     - slice 0.14% VDD, 0.18% VSS; top 1.39% VDD, 1.42% VSS
     - slice 0.257% VDD, 0.234% VSS; top 1.82% VDD, 1.86% VSS
     - slice 0.212% VDD, 0.210% VSS; top 1.84% VDD, 1.88% VSS
     - slice 0.180% VDD, 0.175% VSS; top 1.62% VDD, 1.66% VSS
     - slice 0.180% VDD, 0.175% VSS; top 1.62% VDD, 1.66% VSS
   * - die area (specification's goal)
     - slice at most 24,650 um2, die at most 126,100 um2
     - slice 24,087 um2 (126.72 x 190.08 um), die 123,844 um2 (318.528 x 388.8 um)
     - slice 24,087 um2 (126.72 x 190.08 um), die 123,844 um2 (318.528 x 388.8 um)
     - slice 24,087 um2 (126.72 x 190.08 um), die 123,844 um2 (318.528 x 388.8 um)
     - slice 24,087 um2 (126.72 x 190.08 um), die 123,844 um2 (318.528 x 388.8 um)
     - the same
   * - slice utilization
     - 56%, read as a bound on the outline
     - 55.7% at the frozen outline
     - 55.8% at the frozen outline
     - 58.9% at the frozen outline
     - 57.5% at the frozen outline
     - the same
   * - propagation throughput
     - 24 cycles a tile a slice
     - 24.0 (bench ``workload``), 20.0 ns a tile
     - 24.0 (bench ``workload``), 20.0 ns a tile
     - 24.0 (bench ``workload``), 20.0 ns a tile
     - 24.0 (bench ``workload``)
     - 24.0
   * - feature latency, winner loop
     - at most 5, equal; at most 12 cycles
     - 4 in every slice; 10 (latency check)
     - 4 in every slice; 10 (latency check)
     - 4 in every slice; 10 (latency check)
     - 4 in every slice; 10 (latency check)
     - the same
   * - SLVT share
     - at most 25% a level
     - slice 14.2%, spine 11.4%
     - slice 10.9%, spine 9.4%
     - slice 7.7%, spine 8.1%
     - slice 7.3%, spine 9.5%
     - slice 7.3%, spine 10.2%
   * - channel between slices
     - at most 10 um
     - 8.64 um
     - 8.64 um
     - 8.64 um
     - 8.64 um
     - 8.64 um
   * - cells
     - estimate: slice 27,000, spine 15,000
     - synthesis: slice 21,279, spine 10,800; routed: slice 25,879, spine 19,278
     - synthesis: slice 22,051, spine 10,800; routed: slice 26,254, spine 19,487
     - synthesis: slice 22,051, spine 10,800; routed: slice 35,081, spine 21,289
     - synthesis: slice 21,948, spine 10,888; routed: slice 31,324, spine 20,554
     - synthesis: slice 21,948, spine 10,886; routed: slice 31,324, spine 20,686
   * - coverage, lines and branches
     - 90%
     - 100%, 100% at both levels
     - 100%, 100% at both levels
     - 100%, 100% at both levels
     - 100%, 100% at both levels
     - 100%, 100% at both levels
   * - mutants caught, all and control
     - 85%, 70%
     - slice 93.3%, 95%; top 93.3%, 90%
     - slice 93.3%, 95%; top 93.3%, 90%
     - slice 93.3%, 95%; top 93.3%, 90%
     - slice 93.3%, 95%; top 93.3%, 90%
     - slice 93.3%, 95%; top 93.3%, 90%
   * - power at the workload (TT)
     - no limit; reported
     - 288.70 mW (slice 69.11 mW)
     - 374.32 mW (slice 90.44 mW)
     - 377.24 mW (slice 91.05 mW)
     - 333.04 mW
     - 332.54 mW
