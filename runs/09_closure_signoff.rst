.. ==========================================================================
.. 09_closure_signoff.rst: make signoff from a clean clone of one commit
.. ==========================================================================

=============================================
Run 09: Closure Sign-off from One Clean Clone
=============================================

1. Purpose
==========

Run 08 passed the sign-off command, but its layout was built from three
commits, its bench changed while it ran, and the four-state reset check
failed on its netlist. This run closes those gaps with one ``make signoff``
from a fresh clone of one commit, with an empty build folder, at four
layout threads and twelve sign-off cores, and with ``--record`` given to the
sign-off command.

2. Changes Since Run 08
=======================

The commit is ``b1648b7``. The changes that reach the build are listed
below with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - each scan chain ends on a register with a reset value
     - core chain 0 ended on a prefetch entry flop, which has no reset, so
       ``scan_out[0]`` stayed unknown after the core reset
   * - the reset synchronizer's output uses its pin once
     - the slow timing model read the reset-gated outputs 7.7 to 15.7 ps
       later than the block (run 11)
   * - the views' mode constraints are read after extraction
     - the reference register of the port budgets was chosen without wires
   * - ``make signoff`` runs every step and reports each
     - the first failing own check stopped make before the sign-off command
   * - the timing model read-back joins the own checks
     - the model is a hand-off view
   * - the locked limits hold the die-area goal
     - the outline fixed at RTL freeze

The synchronizer change is the only RTL change since the freeze. Its
function is unchanged, and synthesis gave 87,747 cells against 88,347.

3. Result
=========

``make signoff`` passed in 6,142 s (102 minutes). Its summary is shown
below.

.. code-block:: text

   sign-off of b1648b70e39c4d78b26a1bb7fc72e684464c5ba5, 4 layout threads, 12 sign-off cores
   build              PASS    710 s  build/wfu/checks/signoff/build.log
   equivalence        PASS    212 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     20 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      4 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     38 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      3 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      1 s  build/wfu/checks/signoff/reset-x.log
   timing-model       PASS     11 s  build/wfu/checks/signoff/timing-model.log
   sign-off           PASS   5142 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   make signoff: PASS

The clone stood outside the project's usual folder, so the sign-off
command found no lock beside it and marked its lock check not applicable.
The locked limits were included as always, and ``signoff/wfu.limits.toml``
equals the lock. The release run (run 12) ran from a clone beside the lock.

The sign-off command's result for each check is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Check
     - Result
     - Lines from the report
   * - design, size, structure, placement, grid, macros, routing, lvs
     - pass
     - 87,203 cells without buffers and ties; 0 of 106,462 signal nets
       open; 160 reserved outputs and 16 unread sequence bits listed
   * - bench, coverage, gatesim, mutants
     - pass
     - lines 99.9%, branches 99.7%; gate-level 24 of 24; mutants 30 of 30
       and 20 of 20
   * - equiv, rtl, crossings
     - pass
     - 739 of 739 outputs and 12,821 of 12,821 registers proved against the
       synthesized netlist; against the RTL 12,869 of 39,802 compare points
       rest on 20,000 random cycles
   * - slack, parasitics, corners, electrical
     - pass
     - setup +41.4 ps at SS, hold +10.4 ps at FF, worst slew 0.249 ns
       against 0.32 ns
   * - power, ir
     - pass
     - 59.21 mW at TT on the workload run; drop 0.93% (6.5 mV) on VDD and
       0.84% (5.87 mV) on VSS, both at the macros of bank 3
   * - drc
     - pass
     - no marker in a judged rule on 77 of the die's 384 windows; 52,280
       markers in 13 rules that stock blocks break too are not judged
   * - clocks, sdc, constrained, exceptions
     - pass
     - port register spread 9.4 ps at SS against 62.5 ps; clock pin slew
       43.7 ps at TT against 60 ps; 24 exceptions, each with its reason
   * - goals
     - pass
     - 2 quads a cycle direct, 1 re-test a cycle, replay latency 3 cycles,
       die 36,186 um2 against at most 36,190 um2

4. Worst Paths
==============

The worst paths of the sign-off command are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Slack
     - Path
   * - setup, ``func``, SS
     - +41.4 ps
     - ``quad_intake.beat_buffer.out_data_q[260]`` to
       ``quad_intake.beat_buffer.out_data_q[254]/D``
   * - output setup, ``func``, SS
     - +155.4 ps
     - ``core_reset.stage_one`` to ``warp_valid``
   * - hold, ``func``, FF
     - +10.4 ps
     - ``held_quads.write_buffers[1].entry_q[15]`` to
       ``held_quads.write_buffers[1].entry_q[23]/SI``
   * - output hold, ``func``, FF
     - +45.4 ps
     - ``packer.output_buffer.out_data_q[344]`` to ``warp_data[464]``
   * - hold, ``func``, SS
     - +28.0 ps
     - ``held_quads.prefetch_slots[0].entries[0].entry_q[93]`` to
       ``held_quads.late_flag[0][258]/SI``

The worst output setup path now starts at the first flop of the core reset
synchronizer and runs through the reset's buffer tree to the gate after the
``warp_valid`` flop. It was +208.7 ps from the reset pin in run 08.

5. Own Checks
=============

The project's own checks in the same run gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Figures
   * - equivalence
     - final netlist equal to the synthesized one, a full proof with
       ``scan_en`` held at 0
   * - withdrawn macro
     - 63 views and the macro list searched, none holds ``fakeram_256x128``
   * - floorplan and scan
     - aspect 1.600, utilization 53.90% at detailed placement, macros,
       keep-outs, pins by edge and the east-edge order, 17 chains of 796 and
       73 flops, signal layers up to M7, supply pins on M9
   * - clock tree
     - insertion 269.0 ps and skew 23.6 ps over 12,758 sinks at SS, 8 of 8
       macro clock pins on ``clk``, clock pin slew 45.9 ps at TT
   * - scan shift
     - 17 chains, 1,811 output bits checked
   * - four-state reset
     - every control output at its reset value and every output bit known,
       on the RTL and on the final netlist, ``scan_out`` included
   * - timing model
     - every interface within 1.2 ps of the block (run 11)

6. Before and After
===================

The figures of run 08 and run 09 are compared below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 08
     - Run 09
   * - commits of the layout
     - three (``b21f4c1``, ``a2190ca``, ``fea4ab9``)
     - one (``b1648b7``)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 27 passed, lock not applicable
   * - four-state reset check
     - fail, ``scan_out[0]`` unknown
     - pass
   * - synthesized cells (sign-off count)
     - 88,339
     - 87,739
   * - cells after layout
     - 106,493
     - 106,638
   * - setup slack at SS
     - +48.0 ps
     - +41.4 ps
   * - hold slack at FF
     - +10.9 ps
     - +10.4 ps
   * - worst slew
     - 0.245 ns
     - 0.249 ns
   * - clock insertion and skew at SS
     - 265.9 ps, 27.2 ps
     - 269.0 ps, 23.6 ps
   * - power at TT
     - 59.09 mW
     - 59.21 mW
   * - IR drop, VDD and VSS
     - 0.93%, 0.84%
     - 0.93%, 0.84%
   * - wire length
     - 704,556 um
     - 737,880 um
   * - hold buffers
     - 6,562
     - 7,225 (run 10)
   * - DRC, judged rules
     - 0 markers on 77 windows
     - 0 markers on 77 windows

7. Not Checked
==============

The DRC deck ran on a sample of 77 of the die's 384 windows, and no second
draw was made for this layout. The proof against the RTL rests on random
cycles for 12,869 of its 39,802 compare points. The macro's timing, power
and drop figures rest on its typical-only view and are estimates. The lock
check was not applicable in this clone, as section 3 explains.
