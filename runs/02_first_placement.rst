.. ==========================================================================
.. 02_first_placement.rst: first floorplan and placement of the real netlist
.. ==========================================================================

==================================
Run 02: First Placement
==================================

1. Purpose
==========

The first layout of the real netlist checks the outline formula, the macro
row and the channels, and gives placed timing with scan flops.

2. Result
=========

The netlist had 89,938 cells (``OPEN_WARPS`` = 3, RTL as first elaborated).
The outline came to a core of 235.9 x 147.4 um at 51.8% of the formula, since
the cell area is almost twice the plan's estimate. Placement reached 53.6%
utilization with 12,802 flops swapped to ``SDFHx1`` and 16 core chains and one
ring chain stitched by location.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - WNS / TNS (ps)
     - Notes
   * - floorplan
     - 48.8%
     - +5.6 / 0
     - 546 rows
   * - scan swap
     - 51.8%
     - -16.4 / -58.1
     - 12 synchronizer flops stay plain
   * - global placement
     - 53.6%
     - +74.9 / 0
     - overflow 0.099, no overflowing route edge
   * - detailed placement
     - 53.6%
     - +72.5 / 0
     - no slew violation after repair

Timing is at the slow corner with ideal clocks and the derates of the
constraints.

3. Decision
===========

The macro row fits with 50 um to spare, so slot 1 stands against the east
edge and the spare width lies between the slots. Rows in the channels and in
the 12 um strip east of the row get a hard blockage, since rows under 14 um
get no taps.

4. Not Checked
==============

Hold, clock tree and routing were not run here.
