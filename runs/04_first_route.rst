.. ==========================================================================
.. 04_first_route.rst: first pass from floorplan to GDS and views
.. ==========================================================================

==================================
Run 04: First Full Layout
==================================

1. Purpose
==========

The first pass through every stage, from floorplan to GDS and the hand-off
views, on the netlist with ``OPEN_WARPS`` = 3 (92,758 cells after synthesis).

2. Result
=========

The run took about 12 minutes at four threads. Figures are from the flow's own
timing, with both corners and both modes loaded.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
     - SLVT
   * - detailed placement
     - -61.6 / -908
     - 7.8 (ideal clock)
     - 105,006
     - 53.6%
     - 10.9%
   * - clock tree
     - -78.7
     - -255 (before repair)
     - 105,523
     - 53.9%
     - 11.4%
   * - repair
     - +26.6 / 0
     - +9.0
     - 110,831
     - 55.1%
     - 9.0%
   * - global route
     - +26.8 / 0
     - +10.0
     - 111,665
     - 55.5%
     - 6.0%
   * - detailed route
     - +21.9
     - +9.9
     - 111,665
     - 55.5%
     - 6.0%
   * - finish, extracted
     - +30.3 / 0
     - +5.2
     - 111,665
     - 55.5%
     - 6.0%

Global routing had no overflow, and the router left no marker and no antenna
violation. Clock insertion was 268.5 ps and skew 26.1 ps at the slow corner
over 13,195 sinks.

The first run repaired hold in the ``func`` mode only, and shift-mode hold was
-60.8 ps on 17 paths from ``scan_in`` to the first flop of each chain. The
repair, routing and ECO stages now load both modes, and shift hold reads
+6.3 ps.

3. Decision
===========

About 6,200 hold buffers were inserted against the plan's 1,800. Most pad the
scan links between neighbouring flops, which need hold in both modes. Of the
592 macro input drivers, 517 sit above the row. The count stands, since the
area is within the outline.

4. Not Checked
==============

This pass preceded the choice of ``OPEN_WARPS`` = 2, so its netlist is not the
current one. Sign-off checked ``func`` at the slow and typical corners only
before its time limit.
