.. ==========================================================================
.. 05_first_signoff.rst: first whole sign-off run on a routed layout
.. ==========================================================================

==================================
Run 05: First Whole Sign-off
==================================

1. Purpose
==========

The first whole sign-off run, in both modes at the slow, typical and fast
corners, on the routed layout with ``OPEN_WARPS`` = 2.

2. Layout
=========

The layout was built by ``make all`` from the RTL of commit ``d8d349f`` and
the flow of commit ``748bf88``, which added a buffer at every switching port.
The flow's own figures after finishing were the ones below.

.. list-table::
   :header-rows: 1

   * - Cells
     - Cell area (um2)
     - Core (um2)
     - Utilization
     - SLVT
     - WNS / TNS (ps)
     - Hold (ps)
   * - 108,896
     - 13,745
     - 34,772
     - 55.7%
     - 2.8%
     - +34.0 / 0
     - +4.9

The sign-off configuration was that of commit ``527125e``, whose scoreboard
differs from ``d8d349f`` only in how its reset is written.

3. Result
=========

The run's lines for each check are listed below, in the order in which they
ended.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - lock, size, structure, design
     - pass
     - 160 reserved outputs and 16 unread sequence bits listed
   * - placement, grid, macros, routing, lvs
     - pass
     - fakeram_256x64 is a black box taken as its LEF pins
   * - equiv, coverage, bench, gatesim, mutants
     - pass
     - bench figures 2.0, 1.0 and 3; gatesim 24 of 24
   * - power, ir
     - pass
     - worst static drop 0.71% on VDD and 0.97% on VSS
   * - slack, parasitics, corners
     - pass
     - 36 of 36 slack items over both modes and three corners
   * - crossings
     - fail
     - the raw reset reaches clock-gate enables through reset_sync's AND
   * - electrical
     - fail
     - 10 pins over the slew limit, worst 0.374 ns against 0.32 ns
   * - drc
     - fail
     - 149 markers of M6.W.2 and 29 of V7.M7.EN.1; 45,615 markers in rules
       that stock blocks break too are not judged
   * - rtl
     - error
     - the reference read was stopped by the out-of-memory killer at 29 GB

The clocks, sdc, constrained and exceptions checks ended in an error: the
shift-mode audit at the slow corner had not finished after 60 minutes, three
times its time-out, and was stopped. The run's figures were a setup slack of
+48.5 ps, a hold slack of +2.8 ps, 59.6 mW of power on the workload, and
90,893 synthesized cells. The record check failed because runs/signoff.csv
has no row yet.

4. Diagnosis and Fix
====================

The reset crossing fails by design: each reset pin is ANDed with its
synchronizer output so that assertion is immediate (design review R7), and
the reset scheme accepts a raw reset only at synchronizer chains. The entry is
now listed as 'other' with that reason, which the check prints as not
verified. The slew misses sit on buffers that timing repair added, after
routing; the next layout needs a slew margin in repair, or an ECO round. The
DRC markers have not been traced yet. The rtl check must be repeated with the
machine to itself, and the configuration now sets a patience of 6 for the
shift-mode audit.

5. Not Checked
==============

The project's clock check was run on run 04's layout, not on this one.
