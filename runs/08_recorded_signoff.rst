.. ==========================================================================
.. 08_recorded_signoff.rst: whole sign-off with the figures recorded
.. ==========================================================================

============================================
Run 08: Whole Sign-off, Figures Recorded
============================================

1. Purpose
==========

The third whole sign-off run, in both modes at the slow, typical and fast
corners, after the two fixes that run 07 called for. It ran with
``--record`` and wrote ``runs/signoff.csv``.

2. Layout and Inputs
====================

The layout was built by ``make all`` at four threads from the RTL of commit
``b21f4c1`` and the flow of commit ``a2190ca``, with the configuration of
commit ``fea4ab9``. It differs from run 07's only in the ECO stage, which
resized 8 drivers and added 3 buffers on the ``scan_en`` and ``test_mode``
trees. The flow's own figures after that stage were 106,493 cells, 55.5%
utilization, 2.4% SLVT, +29.7 ps of setup slack and +11.0 ps of hold slack.

The bench changed while the run was going. Its bench and gate-level
simulation checks read the bench of commit ``fea4ab9``, and its mutants
check the bench of commit ``572b484``, which adds the hazards run's check of
P raised by two held quads of one beat. A clean clone of commit ``f70b7f2``
then passed the bench, coverage and mutants checks of CI with the new bench,
and ``signoff run --only bench,gatesim`` on the same layout passed 16 of 16
bench items and 24 of 24 gate-level items with it.

3. Result
=========

The run ended with the verdict below, 89 minutes after its start at 12
cores, and its result for each check is listed after it.

.. code-block:: text

   figures: bench_direct_quads_per_cycle=2 bench_replay_quads_per_cycle=1
   bench_replay_latency_cycles=3 bench_replay_queue_cycles=67 synth_cells=88339
   die_area_um2=36186 core_area_um2=34518 cell_area_um2=13450
   wire_length_um=7.0456e+05 power_mw=59.094 period_ns=1.25
   setup_slack_ns=0.047991 hold_slack_ns=0.010879 timed_endpoints=53756
   exceptions=24 excepted_endpoints=48724 max_delays_ns=11.25
   SIGNOFF PASS wfu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - lock, design, size, structure, placement, grid, macros, routing, lvs
     - pass
     - 160 reserved outputs and 16 unread sequence bits listed
   * - bench, coverage, gatesim, mutants
     - pass
     - lines 99.9%, branches 99.3%; gatesim 24 of 24; mutants 30 of 30 and
       20 of 20
   * - equiv, rtl, crossings
     - pass
     - the resets are listed as other, with their reason
   * - power, ir
     - pass
     - 59.09 mW at TT on the workload run; drop 0.93% (6.5 mV) on VDD and
       0.84% (5.87 mV) on VSS, both at the macros of bank 3
   * - slack, parasitics, corners, electrical
     - pass
     - setup +48.0 ps at SS (``packer.warp_tile[1][4]`` to
       ``packer.warp_lanes[0].lane_q[1][51]``), hold +10.9 ps at FF; worst
       slew 0.245 ns at SS against 0.32 ns
   * - drc
     - pass
     - no marker in a judged rule on 77 of the die's 384 windows, and none on
       the 77 windows of a second draw (``--only drc --seed 2``); 50,711
       markers in 14 rules that stock blocks break too are not judged
   * - clocks, sdc, constrained, exceptions
     - pass
     - each mode's audit at the slow corner took about an hour
   * - record
     - not applicable
     - ``runs/signoff.csv`` written by this run

4. Checks of the Project
========================

The project's own checks ran on the same layout with ``make``, and their
results are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``layout-check``
     - pass
     - aspect 1.600, utilization 53.81% at detailed placement, macros,
       keep-outs, pins by edge and the east-edge order, 17 chains of 796 and
       73 flops, signal layers up to M7, supply pins on M9
   * - ``layout-clock-check``
     - pass
     - insertion 265.9 ps and skew 27.2 ps over 12,758 sinks at SS, 8 of 8
       macro clock pins on ``clk``; clock pin slew 44.8 ps at TT
   * - ``check-scan``
     - pass
     - 17 chains, 1,811 output bits checked
   * - ``check-reset-x``
     - fail
     - RTL passes; on the final netlist ``scan_out[0]`` stays unknown after
       the core reset, because core chain 0 ends on a prefetch entry flop,
       which has no reset
   * - ``check-macro``
     - pass
     - 57 views and the macro list searched, none holds ``fakeram_256x128``
