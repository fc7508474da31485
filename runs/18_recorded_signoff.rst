.. ==========================================================================
.. 18_recorded_signoff.rst: recording run of release 1.2
.. ==========================================================================

===========================================
Run 18: Recorded Sign-off of Release 1.2
===========================================

1. Purpose
==========

Release 1.2 adds the intake and warp-bus stall counters as an ECO on the
1.1 layout (run 17, WFU Block Specification, section 13). This run signs
off the ECO configuration ``signoff/wfu_eco.toml`` and records its figures:
one ``make signoff`` from a fresh clone of commit ``2bdabbe``, with an
empty build folder, four layout threads and twelve sign-off cores, and with
``--record`` given to the sign-off command. The clone stood beside the
lock, so the lock was compared. ``make signoff`` now rebuilds the 1.1
layout, holds it to the digests of the 1.1 release run, applies the ECO,
runs every own check on the ECO layout and signs off the ECO
configuration. The 1.1 configuration was not signed off again in this run.

An earlier recording run of ``e4b27ed`` was stopped during its build, when
the timing models of that ECO layout showed 43 to 47 ps of change at
``rast_valid`` and the reset-gated outputs. The fix, a tap buffer on every
1.1 net that the ECO logic reads, is described in run 17 and is part of
``2bdabbe``.

2. Result
=========

``make signoff`` passed; its steps took 7,563 s (126 minutes). Its summary
is shown below.

.. code-block:: text

   sign-off of release 1.2 at 2bdabbe77681574035762c406b27a2150619f4a6, 4 layout threads, 12 sign-off cores
   build              PASS    911 s  build/wfu_eco/checks/signoff/build.log
   eco                PASS    493 s  build/wfu_eco/checks/signoff/eco.log
   equivalence        PASS    658 s  build/wfu_eco/checks/signoff/equivalence.log
   withdrawn-macro    PASS     45 s  build/wfu_eco/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      4 s  build/wfu_eco/checks/signoff/floorplan-scan.log
   clock-tree         PASS     50 s  build/wfu_eco/checks/signoff/clock-tree.log
   scan-shift         PASS      5 s  build/wfu_eco/checks/signoff/scan-shift.log
   reset-x            PASS      3 s  build/wfu_eco/checks/signoff/reset-x.log
   timing-model       PASS     15 s  build/wfu_eco/checks/signoff/timing-model.log
   hold-buffers       PASS     49 s  build/wfu_eco/checks/signoff/hold-buffers.log
   pin-order          PASS      2 s  build/wfu_eco/checks/signoff/pin-order.log
   sign-off           PASS   5328 s  build/wfu_eco/checks/signoff/sign-off.log
   SIGNOFF PASS wfu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: PASS

The ECO step began with the base check, ``eco base: PASS, final DEF,
netlist and chain list equal release 1.1's``. The lock check passed
(``0 of 5 locked files are missing or changed``). The sign-off command
wrote the 17 recorded figures of ``wfu_eco`` to ``runs/signoff.csv`` and
kept the rows of ``wfu``; the release commit ``69eb314`` adds the file. The
final DEF, netlist, chain list and views of this run equal those of the
build of ``2bdabbe`` from which the integration notes read their make-target
figures, byte for byte.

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
     - 88,429 cells without buffers and ties; 0 unlisted latches, loops or
       constant outputs; 0 router violations; 98,791 placed cells,
       13,229.6 um2, 54.87% of the core
   * - frozen
     - pass
     - placement, pins, pin order, outline and clock tree: 0 changes;
       ``frozen.except allows 36 changes`` (the 34 new flops and 2 clock
       gates on the tree); 341 cells added, 0 removed, 0 resized, 0 moved,
       449 nets routed again
   * - bench, coverage, gatesim, mutants
     - pass
     - the patched bench's 12 runs; lines 99.9%, branches 99.7%; gate-level
       24 of 24 on the synthesized and the final netlist, each from three
       random starts and all ones; mutants 100% (30 of 30), control
       mutants 95% (19 of 20), the survivor being 1.1's inverted reset value
       of ``retire_position_q``
   * - equiv, rtl, crossings
     - pass
     - 739 of 739 outputs and 12,855 of 12,855 registers proved against the
       patched RTL's netlist; against the patched RTL 12,903 of 39,904
       compare points rest on 64 random runs of 20,000 cycles
   * - slack, parasitics, corners, electrical
     - pass
     - setup +53.2 ps at SS, hold +12.0 ps at FF; worst slew 0.269 ns at
       ``counters.stall_counter[1].value[3]/SE`` against 0.32 ns, 0 pins
       over; 119.20 pF of wire capacitance at each corner
   * - power, ir
     - pass
     - 59.13 mW at TT on the workload run of 10,984 ns; drop 0.93%
       (6.50 mV) on VDD and 0.84% (5.87 mV) on VSS, at the macros of bank 3
   * - drc
     - pass
     - no marker in a judged rule on 77 of the die's 384 windows; 51,168
       markers in 13 rules that stock blocks break too are not judged
   * - clocks, sdc, constrained, exceptions
     - pass
     - port register spread 10.8 ps at SS against 62.5 ps over 1,242 port
       registers; clock pin slew 46.7 ps at TT against 60 ps, at
       ``counters.stall_counter[0].value[15]``; 24 exceptions, each with its
       reason
   * - goals
     - pass
     - 2 quads a cycle direct, 1 re-test a cycle, replay latency 3 cycles,
       die 36,186 um2 against at most 36,190 um2, cells added 341 against
       at most 1,000, cells moved 0 and removed 0 against at most 0

The worst setup and hold paths are those of release 1.1, with the same
slack. The output checks move: output setup at SS, ``core_reset.stage_one``
to ``rast_ready``, has +143.6 ps against +157.3 ps in run 14, and output
hold at SS, to ``warp_data[448]``, +102.9 ps against +103.2 ps.

4. Own Checks
=============

The project's own checks on the ECO layout in the same run gave the
figures below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Figures
   * - equivalence
     - final netlist equal to the patched RTL's netlist, a full proof with
       ``scan_en`` held at 0, 658 s
   * - withdrawn macro
     - 111 views of both build folders and the macro list searched, none
       holds ``fakeram_256x128``
   * - floorplan and scan
     - utilization 54.87%, macros, keep-outs, pins by edge and the east-edge
       order; 17 chains from ``scan_in`` to ``scan_out`` of 798 (14), 799
       (2) and 73 flops, core chains within one of each other
   * - clock tree, ``clk``
     - at SS 271.5 ps of insertion delay and 27.0 ps of skew over 12,784
       sinks, the 34 new ones included, 8 of 8 macro clock pins on ``clk``;
       clock pin slew 47.7 ps at TT; the new sinks arrive 1.7 ps early to
       8.6 ps late against the mean
   * - clock tree, ``ring_clk``
     - at SS 130.9 ps of insertion delay and 5.6 ps of skew over 79 sinks
   * - scan shift
     - 17 chains of the 1.2 chain list, 1,828 output bits checked
   * - four-state reset
     - every control output at its reset value and every output bit known,
       on the patched RTL and on the final netlist
   * - timing model
     - every interface of the slow model within 1.17 ps of the block
   * - hold buffers
     - 2,694: 200 on macro inputs, 598 on scan inputs, 729 on other flop
       inputs, 1,167 behind logic; the ECO stages inserted 72 and 11
   * - east-edge pins
     - the pin table of the ECO layout equals the committed one

5. Before and After
===================

Release 1.1 is run 14, release 1.2 this run. Cells, cell area and flow
slack are the last stage's report, wire length and sign-off figures the
sign-off command's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 14)
     - Release 1.2 (run 18)
   * - finished cells
     - 101,675
     - 102,016
   * - cell area, flow (sign-off)
     - 13,283.9 um2 (13,189.8)
     - 13,323.7 um2 (13,229.6)
   * - utilization of the core
     - 54.76%
     - 54.87%
   * - setup and hold slack, sign-off
     - +53.2 ps, +12.0 ps
     - +53.2 ps, +12.0 ps
   * - output setup slack at SS, sign-off
     - +157.3 ps
     - +143.6 ps
   * - power at TT on the workload run
     - 59.18 mW (10,684 ns)
     - 59.13 mW (10,984 ns)
   * - ``clk`` insertion and skew at SS
     - 271.3 ps, 26.9 ps
     - 271.5 ps, 27.0 ps
   * - port register spread at SS
     - 10.5 ps
     - 10.8 ps
   * - clock pin slew at TT
     - 43.9 ps (sign-off), 46.1 ps (clock check)
     - 46.7 ps (sign-off), 47.7 ps (clock check)
   * - hold buffers
     - 2,611
     - 2,694
   * - wire length
     - 738,290 um
     - 745,306 um
   * - SLVT share of cells
     - 4.60%
     - 4.70%
   * - IR drop, VDD and VSS
     - 0.93%, 0.84%
     - 0.93%, 0.84%

6. Not Checked
==============

The clock pin slew of the new counter flops is 63.6 ps at SS, over the
60 ps that both checks hold at TT only. The 1.1 configuration was not
signed off again in this run, since the base check showed the rebuilt
base to be the signed-off 1.1 layout. The self-tests of the own checks did
not run in this run.
