.. ==========================================================================
.. runs.rst: table of the layout and sign-off runs
.. ==========================================================================

==================
WFU Layout Runs
==================

1. Runs
=======

Each run that decided something is listed below, with the stage it reached
and its figures at that stage. Setup figures are at the slow corner and hold
at the fast corner, from the flow's own timing unless the row names
sign-off. A record of each run stands beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 trial synthesis
     - ``OPEN_WARPS`` 2, 3, 4
     - synthesis
     - +7, -204, -173
     - 
     - 
     - 
     - 
     - 
   * - 02 first placement
     - 89,938 cells, ``OPEN_WARPS`` 3
     - detailed placement
     - +72.5
     - 0
     - 
     - 0 edges
     - 
     - 
   * - 03 clock tree structure
     - ``OPEN_WARPS`` 3
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
   * - 04 first full layout
     - 92,758 cells, ``OPEN_WARPS`` 3
     - GDS and views
     - +30.3
     - 0
     - +5.2
     - 0
     - 0
     - 14,113
   * - 05 first whole sign-off
     - 90,901 cells, ``OPEN_WARPS`` 2
     - GDS, whole sign-off
     - +34.0 (flow); slack passed
     - 0
     - +4.9 (flow); slack passed
     - 0
     - 178 (deck)
     - 13,745
   * - 06 last RTL changes
     - 88,347 cells, ``OPEN_WARPS`` 2
     - detailed placement
     - +78.7 (from -207.3)
     - 0
     - 
     - 
     - 
     - 
   * - 07 second whole sign-off
     - 88,347 cells, ``OPEN_WARPS`` 2
     - GDS, whole sign-off
     - +29.7 (flow); +48.0 sign-off
     - 0
     - +11.0 (flow); +10.9 sign-off
     - 0
     - 0 judged (deck)
     - 13,544
   * - 08 recorded whole sign-off
     - 88,347 cells, ``OPEN_WARPS`` 2
     - GDS, whole sign-off, SIGNOFF PASS
     - +29.7 (flow); +48.0 sign-off
     - 0
     - +11.0 (flow); +10.9 sign-off
     - 0
     - 0 judged (deck)
     - 13,544
   * - 09 closure sign-off, one clean clone
     - 87,747 cells, ``OPEN_WARPS`` 2
     - GDS, ``make signoff``, SIGNOFF PASS
     - +31.8 (flow); +41.4 sign-off
     - 0
     - +10.5 (flow); +10.4 sign-off
     - 0
     - 0 judged (deck)
     - 13,746
   * - 10 hold buffers by endpoint
     - layout of run 09
     - analysis
     - 
     - 
     - +10.5 (flow)
     - 
     - 
     - 
   * - 11 timing model read-back
     - layouts of runs 08 and 09
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
   * - 12 release run of 1.0
     - 87,747 cells, ``OPEN_WARPS`` 2
     - GDS, ``make signoff`` with ``--release``, SIGNOFF PASS
     - +31.8 (flow); +41.4 sign-off
     - 0
     - +10.5 (flow); +10.4 sign-off
     - 0
     - 0 judged (deck)
     - 13,746
   * - 13 hold recovery, chains by clock leaf
     - 87,747 cells, ``OPEN_WARPS`` 2
     - ECO stage, hold buffer report
     - +40.5 (flow)
     - 0
     - +12.5 (flow)
     - 0
     - 
     - 13,284
   * - 14 recorded sign-off of 1.1
     - 87,747 cells, ``OPEN_WARPS`` 2
     - GDS, ``make signoff`` with ``--record``, SIGNOFF PASS
     - +40.5 (flow); +53.2 sign-off
     - 0
     - +12.5 (flow); +12.0 sign-off
     - 0
     - 0 judged (deck)
     - 13,284
   * - 15 release run of 1.1
     - 87,747 cells, ``OPEN_WARPS`` 2
     - GDS, ``make signoff`` with ``--release``, SIGNOFF PASS
     - +40.5 (flow); +53.2 sign-off
     - 0
     - +12.5 (flow); +12.0 sign-off
     - 0
     - 0 judged (deck)
     - 13,284
   * - 16 setup cost of the clock-leaf chain order
     - 87,747 cells, ``OPEN_WARPS`` 2
     - clock-tree stage of 1.0 and 1.1 run again, no new layout
     - -28.7 (1.0 order); -49.4 (1.1 order)
     - -229.0; -1,532.6
     - 
     - 
     - 
     - 
   * - 17 stall counter ECO on the 1.1 layout
     - 87,747 cells of 1.1 and the ECO logic
     - final ECO layout, own checks, partial sign-off
     - +40.5 (flow)
     - 0
     - +12.5 (flow)
     - 0
     - 
     - 13,323
   * - 18 recorded sign-off of 1.2
     - 1.1 and the ECO logic, 341 cells added
     - GDS, ``make signoff`` with ``--record``, SIGNOFF PASS
     - +40.5 (flow); +53.2 sign-off
     - 0
     - +12.5 (flow); +12.0 sign-off
     - 0
     - 0 judged (deck)
     - 13,324
   * - 19 release run of 1.2
     - 1.1 and the ECO logic, 341 cells added
     - GDS, ``make signoff`` with ``--release``, SIGNOFF PASS
     - +40.5 (flow); +53.2 sign-off
     - 0
     - +12.5 (flow); +12.0 sign-off
     - 0
     - 0 judged (deck)
     - 13,324
   * - 20 trial of the folded RTL at 1.111 ns
     - 90,510 cells, settings of 1.1
     - global route
     - -51.3 placed; +24.0
     - -1,322.0 placed; 0
     - +10.1
     - 0
     - 
     - 13,524
   * - 21 layout of release 2.0
     - 88,139 cells, LVT and SLVT
     - final layout, own checks
     - +6.5 placed; +28.1
     - 0
     - +12.4
     - 0
     - 
     - 13,388
   * - 22 recorded sign-off of 2.0
     - 88,131 cells and 8 macros
     - GDS, ``make signoff`` with ``--record``, SIGNOFF PASS
     - +28.1 (flow); +39.7 sign-off
     - 0
     - +12.4 (flow); +11.1 sign-off
     - 0
     - 0 judged (deck)
     - 13,294
   * - 23 release run of 2.0
     - 88,131 cells and 8 macros
     - GDS, ``make signoff`` with ``--release``, SIGNOFF PASS
     - +28.1 (flow); +39.7 sign-off
     - 0
     - +12.4 (flow); +11.1 sign-off
     - 0
     - 0 judged (deck)
     - 13,294
   * - 24 layout of release 2.1 with spare cells
     - 88,131 cells, 1,053 spare cells
     - final layout, own checks
     - +6.5 placed; +26.2
     - 0
     - +12.4
     - 0
     - 0 (router)
     - 13,459
   * - 25 metal-only ECO rehearsal on 2.1
     - the run 24 layout, 2 spares connected
     - ECO route, sign-off ``frozen``, ``routing``, ``lvs``, ``slack``
     - +37.8 sign-off
     - 0
     - +11.8 sign-off
     - 0
     - 0 (routing check)
     - 13,459
   * - 26 late flag control mutant
     - RTL of the 2.0 freeze, mutated copy
     - proof against the synthesized netlist, undecided
     - 
     - 
     - 
     - 
     - 
     - 
   * - 27 recorded sign-off of 2.1
     - 88,131 cells and 8 macros, 1,053 spare cells
     - GDS, ``make signoff`` with ``--record``, SIGNOFF PASS
     - +26.2 (flow); +37.8 sign-off
     - 0
     - +12.4 (flow); +11.8 sign-off
     - 0
     - 0 judged (deck)
     - 13,365
   * - 28 release run of 2.1
     - 88,131 cells and 8 macros, 1,053 spare cells
     - GDS, ``make signoff`` with ``--release``, SIGNOFF PASS
     - +26.2 (flow); +37.8 sign-off
     - 0
     - +12.4 (flow); +11.8 sign-off
     - 0
     - 0 judged (deck)
     - 13,365
   * - 29 held crossing words through either reset
     - 89,476 cells and 8 macros, 1,040 spare cells
     - GDS, own checks, metal-only rehearsal
     - +28.5
     - 0
     - +12.4
     - 0
     - 0 (router)
     - 13,627.7
   * - 30 recorded sign-off of 2.1.1
     - 89,476 cells and 8 macros, 1,040 spare cells
     - GDS, ``make signoff`` with ``--record``, SIGNOFF PASS
     - +28.5 (flow); +39.5 sign-off
     - 0
     - +12.4 (flow); +11.9 sign-off
     - 0
     - 0 judged (deck)
     - 13,533.7
   * - 31 release run of 2.1.1
     - 89,476 cells and 8 macros, 1,040 spare cells
     - GDS, ``make signoff`` with ``--release``, SIGNOFF PASS
     - +28.5 (flow); +39.5 sign-off
     - 0
     - +12.4 (flow); +11.9 sign-off
     - 0
     - 0 judged (deck)
     - 13,533.7
