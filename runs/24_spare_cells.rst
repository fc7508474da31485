.. ==========================================================================
.. 24_spare_cells.rst: layout of release 2.1 with spare cells
.. ==========================================================================

====================================================
Run 24: Layout of Release 2.1 with Spare Cells
====================================================

1. Purpose
==========

This run put the spare cells of release 2.1 into the layout of release 2.0
(WFU Block Specification, section 15) and took it to GDS and the hand-off
views at 1.111 ns. The RTL, synthesis and the stages up to global placement
are those of 2.0, so both attempts started from the global placement
database of the 2.0 build, which the new spare stage ``6_1_spares`` reads.
Every stage ran at four layout threads.

2. Attempt 1
============

The first stage put one cluster at the mean place of the scan flops of
each tile or quarter tile. It placed 78 clusters, 1,014 cells and
122.8 um2, and the layout routed without a router violation, with setup
+46.8 ps and hold +12.2 ps in the flow. The reach of the final layout,
measured from every register's origin to the centre of the nearest cluster,
left 13 control-unit registers beyond 20 um:

.. code-block:: text

   over replay  retest.result_sequence_q[10]$_SDFF_PP0_  25.9 um at 208.0 147.2
   over replay  retest.result_sequence_q[5]$_SDFF_PP0_   25.9 um at 208.2 146.9
   over packer  packer.warp_count[0][3]$_SDFF_PP0_        21.2 um at 205.8 109.9
   replay          1894 registers, worst 25.9 um, 11 over
   packer control   302 registers, worst 21.2 um,  2 over

The registers of a quarter tile near the north pins lie at its edge, and
the mean of the quarter's registers sits in its dense middle, so the
farthest registers ended 21 to 26 um away. The plain flops of the
synchronizers, among them the reset copies beside the pin groups, were not
counted at all, because the stage took only scan flops.

3. Attempt 2
============

The stage was changed in three ways. Every edge-triggered register counts,
found through the timing graph as in the floorplan stage. Each cluster goes
to the centre of its registers' spread along both diagonals, the point that
is nearest to the farthest register by Manhattan distance. After the grid
is placed, registers still beyond 18 um in a control unit or 36 um elsewhere
get clusters of their own, one for each quarter tile that holds them, which
keeps 2 um and 4 um for legalization. The stage then reported:

.. code-block:: text

   registers       12858, 7475 in control units
   logic band      above 45.240 um, free corner west of 26.082 um
   grid            7 x 4 tiles of 33.6 x 36.7 um, 18 cut into four, 78 clusters
   reach           3 clusters added for registers out of reach
   spare cells     1053 in 81 clusters, 127.5 um2

The final layout holds every register within reach. The spare report
(``make layout-spare-report``) gives these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Unit
     - Class
     - Registers
     - Worst, um
     - Mean, um
     - Over
   * - scoreboard
     - control
     - 5,154
     - 17.8
     - 8.4
     - 0
   * - replay unit
     - control
     - 1,894
     - 17.5
     - 8.5
     - 0
   * - packer control
     - control
     - 302
     - 17.4
     - 8.5
     - 0
   * - ring registers
     - control
     - 118
     - 10.7
     - 5.7
     - 0
   * - reset corner
     - control
     - 7
     - 8.7
     - 6.6
     - 0
   * - pending buffer
     - other
     - 2,432
     - 29.7
     - 11.5
     - 0
   * - packer data
     - other
     - 2,083
     - 32.0
     - 13.2
     - 0
   * - intake
     - other
     - 688
     - 17.4
     - 8.3
     - 0
   * - event counters
     - other
     - 162
     - 11.4
     - 5.8
     - 0
   * - top level
     - other
     - 18
     - 13.2
     - 6.7
     - 0

The spares are 1.03% of the 102,471 cells and 0.95% of the cell area, taps
counted in the first and not in the second. The two clusters nearest the
ring node, ``spare_000`` and ``spare_001``, clock their flops from
``ring_clk``. The three added clusters serve the north edge of the replay
unit and the packer control. Every spare of the stage's list stood fixed in
detailed placement, after the tree and in the final layout, and don't-touch
from the tree on.

4. Stage Figures
================

The flow's own figures of each stage are given below for release 2.0
(run 22) and both attempts. Setup and hold are the flow's slack at SS and
FF; the sign-off figures of 2.1 belong to its recording run.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - 2.0
     - 2.1, attempt 1
     - 2.1, attempt 2
   * - detailed placement
     - 98,607 cells, 54.10%, +6.5 ps
     - 99,621 cells, 54.46%, +6.5 ps
     - 99,660 cells, 54.47%, +6.5 ps
   * - clock tree
     - -94.4 ps, hold -261.3 ps
     - -90.0 ps, hold -251.6 ps
     - -77.6 ps, hold -234.4 ps
   * - repair
     - +12.4 ps, SLVT 2.58%
     - +43.8 ps, SLVT 2.75%
     - +28.9 ps, SLVT 3.64%
   * - global route
     - +16.7 ps, overflow 0
     - +31.4 ps, overflow 0
     - +19.5 ps, overflow 0
   * - detailed route
     - +13.1 ps, 0 violations
     - +31.6 ps, 0 violations
     - +13.4 ps, 0 violations
   * - final
     - 102,162 cells, 55.06%, +28.1 ps, hold +12.4 ps, SLVT 2.35%
     - 102,234 cells, 55.22%, +46.8 ps, hold +12.2 ps, SLVT 2.73%
     - 102,471 cells, 55.27%, +26.2 ps, hold +12.4 ps, SLVT 2.15%

The hold buffers of attempt 2 are fewer than those of 2.0
(``make layout-hold-report``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - 2.0
     - 2.1, attempt 2
   * - macro input
     - 623
     - 483
   * - scan input
     - 737
     - 706
   * - data input
     - 1,269
     - 1,050
   * - other
     - 262
     - 266
   * - total
     - 2,891
     - 2,505

The spare flops change the sinks of the tree, and the tree builder's
clusters with them. The core clock's skew at SS fell from 31.7 ps to
23.9 ps in the clock check, which is the likely cause of the smaller hold
padding. It was not traced further.

5. Own Checks
=============

Every own check of ``make signoff`` ran on attempt 2 and passed: the
floorplan and scan check on the placed and final layouts (162 spare flops,
158 on ``clk`` and 4 on ``ring_clk``, none on a chain), the clock check at
three corners (``clk`` 266.7 ps and 23.9 ps over 12,945 sinks at SS, the
158 spare flops at 243.7 to 262.8 ps; ``ring_clk`` 129.6 ps and 6.7 ps over
83 sinks, the 4 spare flops at 123.3 to 124.7 ps; clock pin slew 44.0 ps at
TT), the spare report, the pin check against the 1.2 pin table, the
east-edge pin table, the timing model read-back, the scan shift through 17
chains, the four-state reset check, the hold-buffer report and the proof of
the final netlist against the RTL (equivalent, 241 s). A clean clone of commit
``537cb81`` passed ``.ci/run`` in 677 s, with the placed gate, the placed
netlist proof and the early sign-off reading the spare stage's DEF.

6. Not Checked Here
===================

The sign-off command was not run on these layouts in this run. Power,
leakage and IR drop with the spares, and the sign-off's clock and timing
figures, belong to the recording run.
