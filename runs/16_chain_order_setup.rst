.. ==========================================================================
.. 16_chain_order_setup.rst: setup cost of the clock-leaf chain order
.. ==========================================================================

================================================
Run 16: Setup Cost of the Clock-Leaf Chain Order
================================================

1. Purpose
==========

With the chain order of release 1.1, which stitches the scan chains again
by clock leaf after the clock tree (run 13), the clock-tree stage reports a
worst setup slack of -49.4 ps against -28.7 ps with the order of 1.0, and
the finished layout holds 4.60% SLVT cells against 1.79%. Run 14 recorded
both figures without tracing them. This run traces them from the paths. It
changes nothing in release 1.1, and no change to 1.1 follows from it.

2. Databases and Method
=======================

Two builds were read. One is a build of release 1.0 (commit ``aad46e7``),
the other a build of release 1.1 (commit ``b707925``, whose views equal the
release run's). Their detailed placements are equal byte for byte, and the
clock trees built on them have the same 539 and 24 buffers, so the chain
order is the only difference at the clock-tree stage. The 1.1 stage also
removes 25 idle link repeaters.

The clock-tree stage script of each commit was run again at four threads on
a copy of that build's detailed placement. Both runs wrote databases equal
byte for byte to the builds' own and gave the stage reports of the builds.
A few reports were added at the end of each run, outside the project: the
worst paths, the paths through the two start flops named below, the slack
of the 20 worst endpoints of the 1.1 order, and the same timing once every
shift pin had been taken off its net.

A second scratch script loaded each build's clock-tree and repair databases
at the slow corner in ``func`` with placement estimates, as the stages do.
For every scan flop it listed the output net (functional fanout, load, wire
capacitance, and the net's box with and without the shift pin), traced
every chain link through its repeaters, and for every SLVT cell of the
repair databases found the worst setup path through its output. This reload
puts flop-to-flop slacks within 4 ps of the stage's own, so only
differences between the builds are taken from it. SLVT cells were counted
in the databases of the detailed placement, clock-tree, repair,
global-routing and ECO stages.

3. Clock-Tree Stage
===================

With every shift pin taken off its net, the two builds time alike (-28.7 ps
WNS, -154.3 ps TNS, 16 failing endpoints). The whole setup difference at
this stage is therefore the load that the scan links put on the flops'
outputs. The cell SDFHx1 has only its QN output, so every link starts on a
pin that also drives logic.

The worst path of 1.0 at this stage runs from ``core_reset.stage_two``, a
synchronizer flop on no chain, to the output ``warp_valid``, and it stands
at -28.7 ps in both builds. The worst flop-to-flop path of 1.0 starts at
``held_quads.landing_parity[1]`` with -19.1 ps. In 1.1 the worst path
starts at ``held_quads.prefetch_slots[0].entries[2].entry_q[104]``, whose
link leaves the end of its leaf (a gated leaf of 17 flops) and runs
102.5 um to ``crossing.snapshot_value[1]`` on the next leaf. The same path
in the two stage reports is shown below, 1.0 first.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2    5.7   81.2   95.5  357.5 ^ held_quads.prefetch_slots[0].entries[2].entry_q[104]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        5    8.4   57.1   55.9  413.4 ^ _101131_/Y (OA222x2_ASAP7_75t_SL)
                                 43.0   slack (MET)

        2   23.5  296.6  183.8  445.8 ^ held_quads.prefetch_slots[0].entries[2].entry_q[104]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        5    8.4   66.3   58.8  504.7 ^ _101131_/Y (OA222x2_ASAP7_75t_SL)
                                -49.4   slack (VIOLATED)

The link takes the QN net's box from 26.7 um to 129.0 um and its load from
5.7 fF to 23.5 fF, and the QN pin switches 88 ps later. Of the failing
endpoints of 1.1, 50 of the 74 that the reload finds start at this flop.
The second group starts at ``held_quads.landing_parity[1]``, whose link
grew from 0.6 um to 23.0 um and whose load from 7.0 fF to 9.5 fF, which
costs that path 18 ps (-19.1 ps to -37.1 ps).

Of the 20 worst endpoints of 1.1, ten start at ``entry_q[104]`` with
-49.4 ps to -27.8 ps, nine at ``landing_parity[1]`` with -37.1 ps to
-28.3 ps, and one (``warp_valid``) at the synchronizer. In 1.0 the same ten
endpoints have +14.3 ps to +36.0 ps and the nine have -19.1 ps to
-10.4 ps. Without shift pins both builds give them +19.0 ps to +40.7 ps and
-14.0 ps to -5.3 ps.

The order adds wire to the links in general. Traced pin to pin through
their repeaters, the 12,792 links come to 24,444 um in 1.0 and 35,525 um in
1.1 (mean 1.91 um against 2.78 um), with 143 links over 20 um against 50.
In 1.0, 17 of those 50 leave from a repeater that was placed on the
flop's output net before the clock tree, so that the link does not load
the QN pin. The 1.1 links are attached to the QN nets after the last
repair before the clock tree, and none of them leaves from a repeater. The
QN pins of 1,391 flops lose more than 5 ps of slack, and 239 lose more than
20 ps, with a mean link of 11.1 um against 2.0 um in 1.0. Most of them keep
ample slack, and only four QN pins of 1.1 stay under 20 ps, against three
in 1.0.

4. Repair Stage and SLVT Cells
==============================

The SLVT share does not rise in the repair stage. It is 11.20% (11,175
cells) in both builds after the clock tree, and the repair stage takes it
to 3.36% in 1.0 and 4.64% in 1.1. The repair of slew and load, ahead of
any setup repair, clears the worst path of 1.1 with an RVT buffer. It
finds 23 slew violations against
17, and four of its 12 buffers now drive the four longest core links of 1.1
(92 um to 103 um), the link of ``entry_q[104]`` among them.

The 1,171 more SLVT cells that 1.1 keeps after the repair stage cluster
behind the flops whose links grew. Each SLVT cell outside the clock network
was assigned the start flop of the worst setup path through it. The 783
flops whose QN net gained more than 5 um of scan wire (6% of the flops)
start the worst paths of 2,158 of the 4,046 SLVT cells of 1.1, 53%, against
351 of 2,875, 12%, in 1.0. The largest group, 1,211 cells, lies behind
``quad_intake.beat_buffer.out_data_q[104]``, whose 41.6 um link to
``counts.bound[1154]`` stays on its QN pin through the repair stage. It
took that flop's load from 1.3 fF to 9.0 fF and its slack at the clock-tree
stage from +79.0 ps to +26.1 ps. The second group, 548 cells, starts at
``packer.queue_entry[0][11]``, whose link is only 5.4 um (load 1.8 fF to
3.3 fF), so not every group goes back to a long link. Sign-off's worst
setup path of 1.1 starts at that flop too (run 14).

The rest of the final gap comes from the global-routing stage. In 1.0 its
sizing pass was kept, resized 20,070 cells, 10,993 of them to another
threshold voltage, and removed 1,594 SLVT cells. In 1.1 its first sizing
step left five endpoints 1.4 ps under the stage's setup margin and was
taken back, and so was the next, so the sizing changed no cell. The stage
reports of the two builds give these lines (1.0 first).

.. code-block:: text

   stage            10_global_route_start
   slvt_pct         3.36
   wns_ps           12.8
   stage            10_global_route
   slvt_pct         1.81
   wns_ps           23.5

   stage            10_global_route_start
   slvt_pct         4.64
   wns_ps           26.4
   stage            10_global_route
   slvt_pct         4.63
   wns_ps           26.4

Why that pass failed in 1.1 was not traced. Only the part of the gap that
arises in the repair stage is tied to the scan links by these data.

5. Results
==========

The figures of the two orders are listed below. Stage timing is the slow
corner in ``func`` from the stage reports, SLVT counts are of the stage
databases, QN loads come from the reload, link figures are traced in the
databases, and hold buffers are counted in the repair stage's logs.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 1.0 order
     - 1.1 order
   * - WNS after the clock tree
     - -28.7 ps
     - -49.4 ps
   * - TNS after the clock tree
     - -229.0 ps
     - -1,532.6 ps
   * - failing endpoints after the clock tree
     - 20
     - 75
   * - the same three figures without shift pins
     - -28.7 ps, -154.3 ps, 16
     - -28.7 ps, -154.3 ps, 16
   * - ``core_reset.stage_two`` to ``warp_valid``
     - -28.7 ps
     - -28.7 ps
   * - ``entry_q[104]`` to ``held_quads.request_index[0][5]``
     - +43.0 ps
     - -49.4 ps
   * - ``entry_q[104]`` QN load, net box, link
     - 5.7 fF, 26.7 um, 0.5 um
     - 23.5 fF, 129.0 um, 102.5 um
   * - ``landing_parity[1]`` to ``entry_q[66]`` of slot 1
     - -19.1 ps
     - -37.1 ps
   * - ``landing_parity[1]`` QN load, net box, link
     - 7.0 fF, 8.8 um, 0.6 um
     - 9.5 fF, 23.3 um, 23.0 um
   * - scan link wire after the clock tree
     - 24,444 um
     - 35,525 um
   * - links over 10, 20 and 50 um
     - 112, 50, 7
     - 461, 143, 20
   * - links that leave from a repeater
     - 85
     - 0
   * - QN nets over 15 fF
     - 2
     - 20
   * - scan link wire after the repair stage
     - 25,901 um
     - 33,794 um
   * - hold buffers inserted by the repair stage
     - 4,725
     - 1,561
   * - links with repeaters after the repair stage
     - 3,313 (3,506 cells)
     - 233 (285 cells)
   * - SLVT cells after the clock tree
     - 11,175 (11.20%)
     - 11,175 (11.20%)
   * - SLVT cells after the repair stage
     - 3,502 (3.36%)
     - 4,673 (4.64%)
   * - SLVT cells after global routing
     - 1,908 (1.81%)
     - 4,674 (4.63%)
   * - SLVT cells after the ECO stage
     - 1,913 (1.79%)
     - 4,680 (4.60%)
   * - of which clock network, in every stage above
     - 627
     - 627

The SLVT cells outside the clock network after the repair stage are listed
below by the unit of the endpoint of their worst path.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - 1.0 order
     - 1.1 order
   * - ``held_quads``
     - 826
     - 1,447
   * - ``counts``
     - 881
     - 1,431
   * - ``packer``
     - 740
     - 942
   * - ``retest``
     - 147
     - 122
   * - ``quad_intake``
     - 272
     - 93
   * - other
     - 9
     - 11
   * - all
     - 2,875
     - 4,046

6. Possible Change
==================

No change to release 1.1 follows from this run, since 1.1 meets every
target with the share at 4.60% against the limit of 35% (run 14). A later
release could give each restitched link longer than about 20 um a buffer at
its QN end in the clock-tree stage, as a third of the long links of 1.0
had, or have the leaf order avoid long jumps at leaf changes and chain
cuts. Either would need its own run for hold
buffers, wire length and the SLVT share before it is taken up.

7. Not Checked
==============

Only setup at the slow corner in ``func`` was traced. Hold, the fast
corner, the ``shift`` mode and routed parasitics of the QN nets were not
compared. Each SLVT cell was assigned by the worst path through its output
alone, which shows where the cells sit but not why the repair chose that
threshold voltage. No layout with buffered long links was built, so how
much of the 1,171 cells such a buffer would save is not known. Why the
sizing pass of the global-routing stage was taken back in 1.1 was not
traced. The reload used for the per-flop figures gives the synchronizer's
output paths about 19 ps less slack than the stage's own session in both
builds, so no output path figure is taken from it.
