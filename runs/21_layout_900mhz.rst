.. ==========================================================================
.. 21_layout_900mhz.rst: layout of release 2.0 at 1.111 ns
.. ==========================================================================

=========================================
Run 21: Layout of Release 2.0 at 1.111 ns
=========================================

1. Purpose
==========

This run took the folded RTL with the reset-gated outputs' own reset copies
(commit ``3cc7d56``, after the trial of run 20) to a finished layout at
1.111 ns. It decided the threshold-voltage settings, the hold cells, the
fixed outline, and it found and fixed a defect of the chain stitching that
dates from release 1.1. Every build ran at four layout threads. Variants
were run in a scratch copy of the tree from the clock-tree database, so
that only the stages that changed ran again.

2. Threshold Voltage and Hold Cells
===================================

The trial mapped 53.5% of the cells to RVT, and the 1.2 layout holds 71%
RVT, 24% LVT and 5% SLVT (taps and fillers aside), although LVT is the main flavour of the
specification. The variants below were judged at the repair and global
routing stages, and the last two to the end. Hold buffers count the cells
named ``hold*``.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Variant
     - Repair WNS, SLVT
     - Global route WNS, SLVT
     - Hold buffers, repair / global route / final
     - Cells at repair
   * - A: all three flavours, as 1.2
     - +10.1 ps, 8.54%
     - +26.8 ps, 8.16%
     - 1,320 / 1,742 / not run
     - 104,987
   * - B: no RVT anywhere
     - +29.2 ps, 3.52%
     - +22.7 ps, 2.35%
     - 1,908 / not counted / not run
     - 100,721
   * - B2: no RVT but RVT hold buffers
     - +21.5 ps, 3.53%
     - +24.4 ps, 2.95%
     - 1,645 / 2,337 / 3,171
     - 100,458
   * - B3: B2 with a hold margin of 5 ps
     - +21.5 ps, 3.53%
     - +23.5 ps, 2.68%
     - 1,630 / 2,393 / not run
     - 100,443
   * - B4: B2 with the RVT delay cells for hold
     - +18.2 ps, 3.55%
     - +27.8 ps, 2.91%
     - not counted / not counted / 2,536
     - 99,669

Without RVT, synthesis gives 88,139 cells (12,858 registers, 8 macros),
83% LVT and 17% SLVT, and repair leaves 3.5% SLVT, so LVT becomes the main
flavour at no cost in setup. The hold buffers did not follow: an LVT buffer pads less delay, and
B2's final layout held 3,171, over the limit of 3,000. A smaller margin
(B3) gave more, not fewer. Hold repair then took the kit's RVT delay cells
(``HB1xp67`` to ``HB4xp67``, which the platform bars with every ``*xp*``
cell) and RVT buffers, and nothing else may use RVT (B4). That variant was
kept.

3. Fixed Outline
================

The floorplan sized the core from the netlist at 52% utilization. The LVT
netlist came out at 240.192 x 151.740 um, and the pin check (``make
check-pins``) found 2,311 differences against the 1.2 pin table (every pin
and strap moved). The floorplan now takes the core of the 1.0 RTL freeze,
544 rows of 4,352 sites (235.008 x 146.880 um), and only reports the
netlist's own sizing (235.872 x 147.420 um). The pin check then passes.

4. Chain End Defect
===================

The first finished layout with these settings failed two checks: the
sign-off command's power run, whose workload failed on the final netlist,
and the final netlist proof.

.. code-block:: text

   BENCH FAIL cycle 1057: warp of tile 7b9 holds 5425@fe 5426@d2 ... 5431@84
     5432@97 5433@bd, predicted 5425@fe 5426@d2 ... 5430@7f 5431@84 5432@97
   BENCH FAIL: 235 errors
   Found difference for PO: held_quads.banks[2].low_half.macro.ce_in (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Every failing quad lies at position ``0x7f`` of tile slot 1. The workload
at 1.111 ns passed on the synthesized, placed and 1.2 final netlists in
the simulator and failed from the clock-tree netlist on, and at 1.25 ns it
passed on all of them, since the traffic differs. The scoreboard's
``pending_count[1149]`` (position 383, bit 0) went to 1 in cycle 17 and
stayed there.

The cause is in the chain stitching of the clock-tree stage, written for
release 1.1. When it moves a chain's end to another flop, it moved the
input of the first pin on the path from the old last flop to the scan
output. Here that pin was a buffer of the placement's repair
(``rebuffer11731``) that drove the scan output and also the flop's own
next-state logic, so after the move the counter read
``quad_intake.beat_buffer.skid_data_q[6]``. The 1.1 and 1.2 layouts have
no such shared pin at a chain end (their final netlists were proved equal
to the synthesized ones in runs 14 and 18, and the 1.2 final netlist passes
the workload at 1.111 ns).

The stage now moves the chain end at the first pin from which the path
serves the scan output alone, and passes over an even number of inverters,
or stops with an error. A first version that did not count inverters left
chain 0 with an odd number of inverters before ``scan_out[0]``, which the
floorplan and scan check failed on the final layout. With the fix, the
clock-tree netlist passes the workload with the RTL's figures (758 stall
cycles at the intake, 0 on the warp bus).

5. Stage Figures
================

The stage reports of the kept layout (commit ``9630fec``) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 14 20

   * - Stage
     - WNS
     - TNS
     - Hold
     - SLVT
     - Cells, utilization
   * - detailed placement
     - +6.5 ps
     - 0
     - +24.6 ps
     - 12.09%
     - 98,607, 54.10%
   * - clock tree
     - -94.4 ps
     - -3,183.1 ps
     - -261.3 ps
     - 12.61%
     - 99,138, 54.41%
   * - repair
     - +12.4 ps
     - 0
     - +9.4 ps
     - 2.58%
     - 100,471, 54.82%
   * - global route, no overflow
     - +16.7 ps
     - 0
     - +10.0 ps
     - 2.37%
     - 101,322, 54.92%
   * - detailed route
     - +13.1 ps
     - 0
     - +10.0 ps
     - 2.37%
     - 101,322, 54.92%
   * - finish, extracted
     - +28.6 ps
     - 0
     - +6.4 ps
     - 2.37%
     - 101,322, 54.92%
   * - ECO
     - +28.1 ps
     - 0
     - +12.4 ps
     - 2.35%
     - 102,162, 55.06%

The final layout holds 2,891 hold buffers: 2,222 ``HB1xp67``, 185
``HB2xp67``, 137 ``HB3xp67`` and 205 ``HB4xp67`` in RVT, and 142 buffers.
Placed timing is +6.5 ps, so the RTL is frozen for 2.0 at ``3cc7d56``.

6. Not Checked Here
===================

The sign-off of this layout is run 22. The variants A to B4 were laid out on
the floating outline of the netlist, not on the fixed one, so their
figures only compare the settings.
