.. ==========================================================================
.. 22_recorded_signoff.rst: recording run of release 2.0
.. ==========================================================================

========================================
Run 22: Recorded Sign-off of Release 2.0
========================================

1. Purpose
==========

Release 2.0 is the 900 MHz grade of the block (WFU Block Specification,
section 14). This run signs off ``signoff/wfu_900mhz.toml`` and records its
figures: one ``make signoff`` from a fresh clone of commit ``02d295c`` beside
the lock, with an empty build folder, four layout threads and twelve
sign-off cores, and with ``--record`` given to the sign-off command. The
layout is that of run 21. A first start of the run was stopped after a
minute, before synthesis ended, because it ran without the machine's
environment; the run below started again from an empty build folder.

2. Result
=========

``make signoff`` passed; its steps took 7,027 s (117 minutes). Its summary
is shown below.

.. code-block:: text

   sign-off of release 2.0 at 02d295c563ca8fa227c1261f9b8779aaa5cacedc, 4 layout threads, 12 sign-off cores
   build              PASS    717 s  build/wfu/checks/signoff/build.log
   equivalence        PASS    256 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     23 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      6 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     41 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      2 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      2 s  build/wfu/checks/signoff/reset-x.log
   timing-model       PASS     11 s  build/wfu/checks/signoff/timing-model.log
   hold-buffers       PASS     41 s  build/wfu/checks/signoff/hold-buffers.log
   pin-order          PASS      2 s  build/wfu/checks/signoff/pin-order.log
   pins               PASS      9 s  build/wfu/checks/signoff/pins.log
   sign-off           PASS   5917 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu_900mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: PASS

The lock check passed (3 of 3 items). The sign-off command wrote the 17
recorded figures of ``wfu_900mhz`` to ``runs/signoff.csv`` beside the rows
of ``wfu`` and ``wfu_eco``. The final DEF and netlist of this run equal
those of the development build of run 21 byte for byte, so the figures
that the integration notes read from make targets on that build are this
run's.

3. Sign-off Checks
==================

The sign-off command's result for each check is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Check
     - Result
     - Lines from the report
   * - lock, design, size, structure, placement, grid, macros, routing, lvs
     - pass
     - 88,131 synthesized cells and 8 macros, 12,858 registers; 98,937
       placed cells, 13,293.6 um2, 55.06% of the core; wire length
       752,858 um; 0 router violations
   * - frozen
     - pass
     - pins, pin order and outline against the DEF written from the 1.2 pin
       table: 0 changes each
   * - bench, coverage, gatesim, mutants
     - pass
     - the locked bench's 12 runs at 1.111 ns, with 2 quads a cycle direct,
       1 re-test a cycle and a replay latency of 3 cycles; lines 99.9%,
       branches 99.7%; gate-level 24 of 24 on the synthesized and the final
       netlist, each from three random starts and all ones; mutants 100%
       (30 of 30), control mutants 95% (19 of 20), the survivor being the
       reset value of ``late_flag`` in ``pending_buffer.sv`` stuck at 1
   * - equiv, rtl, crossings
     - pass
     - 739 of 739 outputs and 12,858 of 12,858 registers proved against the
       synthesized netlist; against the RTL 737 of 739 outputs, 19 of
       12,858 registers' next states and 536 of 600 macro inputs proved, and
       no difference in 64 random runs of 20,000 cycles
   * - slack, parasitics, corners, electrical
     - pass
     - setup +39.7 ps at SS, from ``quad_intake.beat_buffer.out_data_q[104]``
       to ``out_data_q[166]``; hold +11.1 ps at FF, to a macro's ``we_in``;
       output setup +104.8 ps at SS, ``rst_n`` to ``dep_retest_valid``;
       worst slew 0.243 ns against 0.32 ns, 0 pins over
   * - power, ir
     - pass
     - 66.92 mW at TT on the workload run of 8,614 ns (7,747 cycles at
       1.112 ns), 47.4 mW of it in the macros, 1.20 mW leakage; drop 1.04%
       (7.30 mV) on VDD and 0.94% (6.58 mV) on VSS, at the bank 3 macros,
       with 3.375 mW a macro
   * - drc
     - pass
     - no marker in a judged rule on 77 of the die's 384 windows; 54,383
       markers in 14 rules that stock blocks break too are not judged
   * - clocks, sdc, constrained, exceptions
     - pass
     - port register spread 10.5 ps at SS in ``func`` against 55.6 ps over
       1,244 port registers (11.2 ps in ``shift``); clock pin slew 43.8 ps at TT against 60 ps; 24
       exceptions, each with its reason
   * - goals
     - pass
     - 2 quads a cycle direct, 1 re-test a cycle, replay latency 3 cycles,
       die 36,186 um2 against at most 36,190 um2

4. Own Checks
=============

The project's own checks in the same run gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Figures
   * - equivalence
     - final netlist equal to the RTL's reference, a full proof with
       ``scan_en`` held at 0, 256 s
   * - withdrawn macro
     - the views of the build and the macro list searched, none holds
       ``fakeram_256x128``
   * - floorplan and scan
     - utilization, macros, keep-outs, pins by edge and the east-edge order;
       17 chains of 798 (14), 799 (2) and 73 flops on the placed and the
       final layout
   * - clock tree
     - ``clk`` at SS 285.0 ps of insertion delay and 31.7 ps of skew over
       12,787 sinks; clock pin slew 46.0 ps at TT and 63.2 ps at SS, where
       it is reported only; ``ring_clk`` 113.4 ps and 13.7 ps over 79 sinks
   * - scan shift, four-state reset
     - 17 chains, 1,828 output bits checked; every control output at its
       reset value and every output bit known on the RTL and the final
       netlist
   * - timing model
     - every interface of the slow model within 0.88 ps of the block
   * - hold buffers
     - 2,891 against 3,000: 623 on macro inputs, 737 on scan inputs, 1,269
       on other flop inputs, 262 behind logic; repair 1,164, global route
       887, ECO 840
   * - east-edge pins, pins
     - the east-edge pin table equals the committed one; 1,195 signal pins
       in order, 22 M9 supply shapes and straps, outline and 8 macros equal
       to the 1.2 pin table

5. Before and After
===================

Release 1.2 is run 18, release 2.0 this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 18)
     - Release 2.0 (run 22)
   * - period of ``clk``
     - 1.25 ns
     - 1.111 ns
   * - setup and hold slack, sign-off
     - +53.2 ps, +12.0 ps
     - +39.7 ps, +11.1 ps
   * - output setup slack at SS, sign-off
     - +143.6 ps, ``core_reset.stage_one`` to ``rast_ready``
     - +104.8 ps, ``rst_n`` to ``dep_retest_valid``
   * - reset-gated outputs from a register at SS, flow
     - +125.9, +142.5, +168.8 ps
     - +227.0, +194.1, +197.3 ps
   * - finished cells, cell area at sign-off
     - 102,016, 13,229.6 um2
     - 102,162, 13,293.6 um2
   * - SLVT share of cells
     - 4.70%
     - 2.35%
   * - power at TT, run length, energy a cycle
     - 59.13 mW, 10,984 ns (8,787 cycles), 73.9 pJ
     - 66.92 mW, 8,614 ns (7,747 cycles), 74.4 pJ
   * - IR drop, VDD and VSS
     - 0.93%, 0.84% at 3 mW a macro
     - 1.04%, 0.94% at 3.375 mW a macro
   * - ``clk`` insertion and skew at SS
     - 271.5 ps, 27.0 ps
     - 285.0 ps, 31.7 ps
   * - port register spread at SS, ``func``
     - 10.8 ps
     - 10.5 ps
   * - hold buffers
     - 2,694
     - 2,891
   * - wire length
     - 745,306 um
     - 752,858 um

The reset-gated outputs' register paths gained about 60 to 100 ps against
1.2's at the shorter period, since their release no longer runs through the
reset tree. Their assertion paths from ``rst_n`` are now the worst outputs:
the pin drives the synchronizer and the three group gates across the die.

6. Not Checked
==============

The same test and seed of the bench run 8,787 cycles at 1.25 ns and 7,747
cycles at 1.112 ns, since the bench times its ring traffic in ns, so power
is compared by the energy a cycle and not over the same cycles. The
self-tests of the own checks did not run in this run. The clock pin slew
at SS is reported and held by no limit.
