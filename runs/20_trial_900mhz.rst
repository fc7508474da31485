.. ==========================================================================
.. 20_trial_900mhz.rst: trial of the folded RTL at 1.111 ns
.. ==========================================================================

===========================================
Run 20: Trial of the Folded RTL at 1.111 ns
===========================================

1. Purpose
==========

Release 2.0 runs ``clk`` at 1.111 ns (specification, section 14). Before any
change for speed, the folded RTL of release 1.2 was synthesized with the
settings of 1.1 and laid out on the floorplan of 1.2, at four layout
threads, from commit ``f25cb6d`` (the functional constraints at 1.111 ns).
The run went on past placement to global routing, so that the clock tree
and repair stages could be read too. Timing was read at SS in ``func`` with
the scan flops, clock gates, 5% OCV and the uncertainty of the constraints.

2. Fold
=======

The fold commit ``b7651dd`` applied ``eco/rtl.patch`` and
``eco/bench.patch`` to ``rtl/``, ``model/`` and ``tb/``. Its sources were
then compared with the patched copy that the release run of 1.2 (run 19)
had built in its ``build/wfu_eco/src`` folder, and ``tb/`` with the lock:

.. code-block:: text

   $ for d in rtl model tb; do diff -r $d <release run 19 build>/wfu_eco/src/$d && echo "$d equal"; done
   rtl equal
   model equal
   tb equal
   $ diff -r -x pending tb <lock>/tb && echo tb equals lock
   tb equals lock

The copy of the lock had already put the patched bench into ``tb/``, so
``eco/bench.patch`` changed only ``model/`` there. The RTL changed again
after the trial (``3cc7d56``, section 7).

3. Stage Figures
================

The stage reports of the trial are listed below against those of the 1.2
release build (run 19) at 1.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Stage
     - WNS / TNS, 2.0 trial
     - WNS / TNS, 1.2
     - SLVT share, 2.0 trial
     - cells, 2.0 trial
   * - synthesis
     - 
     - 
     - 15.4% (1.2: 11.5%)
     - 90,510
   * - detailed placement
     - -51.3 / -1,322.0 ps
     - +8.0 / 0 ps
     - 16.42%
     - 102,969
   * - clock tree
     - -91.6 / -9,117.5 ps
     - -49.4 / -1,532.6 ps
     - 16.90%
     - 103,532
   * - repair
     - +27.3 / 0 ps
     - +42.6 / 0 ps
     - 9.49%
     - 105,173
   * - global route
     - +24.0 / 0 ps
     - +26.4 / 0 ps
     - 5.94%
     - 105,383

Placed timing misses by 51.3 ps, within 5% of the period (55.6 ps). The
global route has no overflow, and hold stands at +10.1 ps there. Synthesis
meets the shorter period with more SLVT cells and 1,408 more cells than the
1.2 reference synthesis.

4. Failing Paths at Placement
=============================

The failing endpoints of the detailed placement were grouped by unit and
by start and end register with ``flow/checks/failing_paths.tcl``. Only 37
endpoints fail.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Worst
     - Endpoints
     - Start and end registers
   * - -51.3 ps
     - 36
     - ``held_quads.landing_parity[*]`` to
       ``held_quads.prefetch_slots[*].entries[*].entry_q[*]``, the macro
       read landing in the prefetch entries, inside the pending buffer
   * - -0.3 ps
     - 1
     - ``quad_intake.beat_buffer.out_data_q[*]`` to
       ``counts.pending_count[*]``, the intake into the scoreboard

No path of the replay unit, the packer or the scoreboard's counter update
fails at placement. After the clock tree the misses spread (-91.6 ps), and
repair closes them with SLVT and sizing (+27.3 ps, 9.49% SLVT).

5. Reset-Gated Outputs
======================

The three outputs that the core reset gates were read in the same way, at
placement with ideal clocks and at global routing with the built tree and
placement estimates. On the 1.2 release layout they were read with
extracted wires at 1.25 ns, and their 1.1 equivalents on the 1.1 release
layout (run 15).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 14 14

   * - Output
     - Trial, placement
     - Trial, global route
     - 1.1, routed
     - 1.2, routed
     - 1.2 at 1.111 ns
   * - ``rast_ready``
     - +175.2 ps
     - +168.7 ps
     - +140.5 ps
     - +125.9 ps
     - -13.1 ps
   * - ``warp_valid``
     - +191.0 ps
     - +150.7 ps
     - +157.7 ps
     - +142.5 ps
     - +3.5 ps
   * - ``dep_retest_valid``
     - +269.9 ps
     - +183.8 ps
     - +180.1 ps
     - +168.8 ps
     - +29.8 ps

Each worst path starts at ``core_reset.stage_one``. On the 1.2 layout it
runs through the synchronizer's gate and three stages of the reset tree
that resets the core's registers (fanouts 5, 18 and 25, 159 ps together),
then through the output gate and two repeaters to the pin:

.. code-block:: text

   262.7 ^ core_reset.stage_one$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
   366.1 v core_reset.stage_one$_DFF_P_/QN  fanout 3
   420.0 v _090440_/Y (OA21x2_ASAP7_75t_R)
   441.9 ^ rebuffer3941/Y (INVx2_ASAP7_75t_R)    fanout 5
   498.8 ^ rebuffer9813/Y (BUFx5_ASAP7_75t_R)    fanout 18
   579.5 ^ rebuffer3937/Y (BUFx10_ASAP7_75t_R)   fanout 25
   660.9 ^ _101746_/Y (AND2x2_ASAP7_75t_R)
   742.1 ^ _109692_/Y (AND2x2_ASAP7_75t_R)
   890.8 ^ rast_ready (out)                      slack +125.9 ps

Placement estimates read these paths far too well, since the release net
joins the reset tree, which is built and buffered only by repair. The
routed 1.2 figure, scaled to 1.111 ns, leaves ``rast_ready`` 13 ps short in
the flow's timing and about +5 ps at sign-off, which read +143.6 ps at
1.25 ns.

The 1.2 ECO made these outputs 11 to 15 ps slower. The path above shows
why: the ECO's tap buffer on the synchronizer's first stage raised its
fanout from 2 to 3 (clock to output 95.4 to 103.4 ps, its gate 51.0 to
53.9 ps), and the taps on the reset-gated outputs themselves loaded their
last repeaters (47.9 to 51.1 ps on ``rast_ready``). Together they give the
14.6 ps of ``rast_ready``, 15.2 ps of ``warp_valid`` and 11.3 ps of
``dep_retest_valid``. The cause is therefore the same path, whose release
runs through the reset tree and picks up every load that joins it.

6. IR Drop on the Placed Trial
==============================

The sign-off command's power and IR checks need routed parasitics, and on
the placed trial both stopped with "extraction found no routed net". The
drop was therefore analysed with the router's own grid analysis on the
placed trial, with a scratch script outside the project: typical corner,
placement estimates, the per-pin activity of the sign-off workload run on
the placed trial netlist (which the command had written before it
stopped), and each macro's Liberty power plus 3.375 mW. The sources were
the grid's top straps.

The figures are listed below. The workload ran at 1.112 ns, and the cells
and macros drew 35.6 mW by their Liberty views (macros 20.4 mW, clock
0.35 mW, since the placed trial has no clock tree and no wires yet). With
8 x 3.375 mW added the grid carried 62.6 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Worst drop
     - Limit
   * - ``VDD``
     - 8.48 mV, 1.21%
     - 2%
   * - ``VSS``
     - 7.98 mV, 1.14%
     - 2%

The grid of 1.2 therefore keeps about 0.8 points of headroom per rail at
2.0's macro power, and no grid change is planned. The router's analysis
reads higher than the sign-off's: on the 1.2 layout the sign-off's IR check
gave 0.93% with 59.1 mW of workload power and 24 mW of macro power (run 19). These are estimates: the
cell power lacks the clock tree and the wires, the macro view is typical
only, and the grid analysis is the router's, not the sign-off's. The
sign-off's IR check on the routed layout is the figure that counts.

7. Conclusions
==============

- The internal paths need no RTL change. Placed timing is within 5% of the
  period, and repair closes the clock tree's misses with SLVT under 10%.
- The reset-gated outputs need their release taken off the reset tree. The
  RTL change that follows gives each pin group its own copy of the
  synchronizer's second stage and gate.
- Synthesis maps 53.5% of the cells to RVT, and the 1.2 layout holds 71%
  RVT, 24% LVT and 5% SLVT (taps and fillers aside), although the specification makes LVT the main
  flavour.

Not checked in this run: hold at FF and the shift mode were not read, and
no routed figure was taken.
