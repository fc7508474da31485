.. ==========================================================================
.. 13_hold_recovery.rst: scan chains stitched by clock leaf
.. ==========================================================================

=================================================
Run 13: Hold Buffer Recovery by Clock-Leaf Chains
=================================================

1. Purpose
==========

The closure layout of release 1.0 holds 7,225 hold buffers, 6.8% of its
cells, against a target of at most 3,000 for release 1.1. Run 10 found that
5,173 of them pad scan links between neighbouring flops whose clocks come
from two leaves of the tree, so that the link sees the skew and derate of
both branches. This run judged two orders of the chains after the clock
tree and kept the second. The RTL, the outline, the macro places, the pins,
the power grid, the clock entry and the clock-tree settings are those of
1.0.

2. Change
=========

The chains are still stitched by location after the first global placement,
so that placement sees them. Once the clock trees are built, the clock-tree
stage traces each chain through its repeaters and stitches the chains again
from whole leaves of the tree. A leaf is the clock net on the flops' clock
pins. The core leaves are taken from south to north by the mean height of
their flops and cut into 16 chains of 796 flops, so that only the 15 cuts
split a leaf. The ring chain keeps its 73 flops. Every chain still ends on
a register with a reset value. Repeaters that drive nothing after the new
stitching are removed (25 in both attempts). The chain list is written
again by the clock-tree stage, so the scan shift check reads the new order,
and ``make signoff`` now runs the floorplan and scan check on the final
layout as well as on the legal placement.

Two orders of the leaves within a chain were judged:

- Attempt 1 visits the leaves by the x of their centre, east along the
  lower half of the band and west along the upper half, and takes each
  leaf's flops by x in the same direction.
- Attempt 2 keeps leaves under one parent net together, so that a link
  between two leaves still shares the parent buffer, and takes each leaf's
  flops nearest first from the end of the last leaf. The 452 core and ring
  leaves have 90 parents.

Both attempts put 12,342 of the 12,792 links on one leaf, against 7,458 in
1.0.

3. Layouts and Method
=====================

Each attempt ran from the legal placement of 1.0 through the ECO stage at
four threads, and ``flow/checks/hold_buffers.tcl`` counted the buffers as in
run 10. Attempt 2 was then built by ``make all`` from the commit that adds
it, ``e389d8e``, and gave the same figures. The 1.0 column is a
rebuild of commit ``c6be3c2`` by ``make all`` at four threads, whose layout
equals that of runs 09 and 10. Timing is the flow's own, at the slow corner
for setup and at the fast corner for hold, and wire length is the detailed
router's total after the ECO stage.

4. Results
==========

The layouts are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - Attempt 1
     - Attempt 2
   * - hold buffers
     - 7,225
     - 2,583
     - 2,611
   * - on scan inputs
     - 5,173
     - 433
     - 526
   * - on macro inputs
     - 188
     - 203
     - 200
   * - on other flop inputs
     - 658
     - 729
     - 721
   * - behind logic (other)
     - 1,206
     - 1,218
     - 1,164
   * - inserted by repair
     - 4,725
     - 1,487
     - 1,561
   * - inserted by global routing
     - 1,123
     - 467
     - 426
   * - inserted by the ECO stage
     - 1,377
     - 629
     - 624
   * - finished cells
     - 106,638
     - 101,550
     - 101,675
   * - cell area (um2)
     - 13,746.4
     - 13,345.9
     - 13,283.9
   * - wire length (um)
     - 737,879
     - 760,850
     - 738,290
   * - worst setup slack (ps)
     - +31.8
     - +42.9
     - +40.5
   * - worst hold slack (ps)
     - +10.5
     - +12.5
     - +12.5

The scan links at the fast corner in ``shift`` are listed below for each
layout. The spread is what the hold check adds to the skew through the
derate, as in run 10.

.. list-table::
   :header-rows: 1

   * - Layout
     - Links
     - Count
     - Mean spread (ps)
     - Mean length (um)
     - Mean hold slack (ps)
   * - 1.0
     - buffered
     - 4,272
     - 11.2
     - 1.8
     - 25.2
   * - 1.0
     - without
     - 8,537
     - 1.2
     - 1.9
     - 21.7
   * - Attempt 1
     - buffered
     - 363
     - 10.7
     - 11.1
     - 29.9
   * - Attempt 1
     - without
     - 12,446
     - 0.6
     - 4.2
     - 22.1
   * - Attempt 2
     - buffered
     - 450
     - 8.1
     - 5.7
     - 28.0
   * - Attempt 2
     - without
     - 12,359
     - 0.6
     - 2.5
     - 21.2

Attempt 1 pads fewer links because its links between leaves are long, and
their wire delay covers part of the hold. Taking flops by x alone zigzags
through each leaf, which adds 23 mm of wire. Attempt 2 keeps the wire
length of 1.0 and the lower cell area, at 28 more buffers, and was kept.
It holds 2,611 hold buffers, 64% fewer than 1.0 and 2.6% of its cells.

5. What Remains
===============

About 1,180 of the 2,611 buffers serve the macro inputs, 200 directly and
980 behind the write-data and address logic, because the macro model asks
for 50 ps of hold. That figure rests on the typical-only macro view, so the
padding stays. The 450 links between leaves, one at each leaf change and
cut, take 526 buffers, and flop data inputs take about 900. Global routing
and the ECO stage still add 1,050, mostly on data inputs and on links
between leaves, whose clock arrival moves once the clock wires are routed.

The other ideas were judged without a run. The hold repair margin of 10 ps
stays, since the measured gap between the flow's hold slack and sign-off's
is 0.1 ps (run 09) but the target is met without touching it, and the
macros' hold rests on an estimate. The kit's delay cells stay unused,
since the target is met with plain buffers, and whether they place and
route without a DRC marker was not tried.

6. Not Checked
==============

Attempt 1 was not signed off or simulated. The sign-off figures of
attempt 2, with power, clock insertion and skew, are in run 14.
