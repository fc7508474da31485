.. ==========================================================================
.. 27_recorded_signoff.rst: recording run of release 2.1
.. ==========================================================================

========================================
Run 27: Recorded Sign-off of Release 2.1
========================================

1. Purpose
==========

Release 2.1 is the 900 MHz grade with spare cells for metal-only ECOs
(WFU Block Specification, section 15). This run signs off
``signoff/wfu_900mhz.toml`` and records its figures: one ``make signoff``
from a fresh clone of commit ``48666e7`` beside the lock, with an empty
build folder, four layout threads and twelve sign-off cores, and with
``--record`` given to the sign-off command. The configuration and the
locked limits are those of release 2.0, and no ``[[allow]]`` entry was
added for the spares. The metal-only rehearsal of run 25 ran beside it at
three cores during its first hour.

2. Result
=========

``make signoff`` passed; its steps took 6,072 s (101 minutes). Its summary
is shown below.

.. code-block:: text

   sign-off of release 2.1 at 48666e7b1d44214c0d71fbfc97e13632a44b7a80, 4 layout threads, 12 sign-off cores
   build              PASS    594 s  build/wfu/checks/signoff/build.log
   equivalence        PASS    218 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     15 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      4 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     30 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      2 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      1 s  build/wfu/checks/signoff/reset-x.log
   timing-model       PASS      8 s  build/wfu/checks/signoff/timing-model.log
   hold-buffers       PASS     26 s  build/wfu/checks/signoff/hold-buffers.log
   spare-cells        PASS     10 s  build/wfu/checks/signoff/spare-cells.log
   pin-order          PASS      1 s  build/wfu/checks/signoff/pin-order.log
   pins               PASS      6 s  build/wfu/checks/signoff/pins.log
   sign-off           PASS   5157 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu_900mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check passed (0 of 6 locked files missing or changed). The
sign-off command wrote the recorded figures of ``wfu_900mhz`` to
``runs/signoff.csv``. The final DEF, the final netlist and the three
timing models of this run equal those of the development build of run 24
byte for byte, so the rehearsal of run 25 and the port change lists of the
integration notes, made on that build, hold for this run.

3. Sign-off Checks
==================

The sign-off command's result for each check is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Check
     - Result
     - Lines from the report
   * - lock, design, size, placement, grid, macros, routing, lvs
     - pass
     - 88,131 synthesized cells and 8 macros, 12,858 registers; 99,246
       placed cells, 13,365.0 um2, 55.27% of the core; wire length
       745,202 um; 0 router violations, 0 of 101,343 signal nets open
   * - structure
     - pass
     - 0 unlisted constant outputs, unread inputs or undriven nets, and
       0 ``[[allow]]`` names that match no finding, with the spares in the
       layout and no entry for them
   * - frozen
     - pass
     - pins, pin order and outline against the DEF written from the 1.2 pin
       table: 0 changes each
   * - bench, coverage, gatesim, mutants
     - pass
     - the locked bench's 12 runs, with 2 quads a cycle direct, 1 re-test a
       cycle and a replay latency of 3 cycles; lines 99.9%, branches 99.7%;
       gate-level 24 of 24 on the synthesized and the final netlist, each
       from three random starts and all ones; mutants 100% (30 of 30),
       control mutants 95% (19 of 20), the survivor again the reset value
       of ``late_flag`` stuck at 1 (run 26)
   * - equiv, rtl, crossings
     - pass
     - 739 of 739 outputs and 12,858 of 12,858 registers proved against the
       synthesized netlist; against the RTL 737 of 739 outputs, 19 of
       12,858 registers' next states and 536 of 600 macro inputs proved, and
       no difference in 64 random runs of 20,000 cycles
   * - slack, parasitics, corners, electrical
     - pass
     - setup +37.8 ps at SS, from ``packer.queue_entry[1][45]`` to
       ``packer.warp_lanes[1].lane_q[2][35]``; hold +11.8 ps at FF, on a
       scan link of ``held_quads.buffer_index``; output setup +120.7 ps at
       SS, ``rst_n`` to ``dep_retest_valid``; worst slew 0.240 ns against
       0.32 ns, 0 pins over
   * - power, ir
     - pass
     - 67.03 mW at TT on the workload run of 8,614 ns (7,747 cycles at
       1.112 ns), 47.4 mW of it in the macros, 1.20 mW leakage; drop 1.04%
       (7.29 mV) on VDD and 0.94% (6.58 mV) on VSS, at the bank 3 macros,
       with 3.375 mW a macro
   * - drc
     - pass
     - no marker in a judged rule on 77 of the die's 384 windows; 52,963
       markers in rules that stock blocks break too are not judged
   * - clocks, sdc, constrained, exceptions
     - pass
     - 13,028 clock pins; port register spread 10.3 ps at SS in ``func``
       against 55.6 ps over 1,244 port registers; clock pin slew 42.8 ps at
       TT against 60 ps; 24 exceptions, each with its reason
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
       ``scan_en`` held at 0, 218 s
   * - floorplan and scan
     - 55.27% utilization; 17 chains of 798 (14), 799 (2) and 73 flops;
       162 spare flops, 158 on ``clk`` and 4 on ``ring_clk``, none on a
       chain, inputs tied low, clocks on ungated leaves
   * - clock tree
     - ``clk`` at SS 266.7 ps of insertion delay and 23.9 ps of skew over
       12,945 sinks, the 158 spare flops at 243.7 to 262.8 ps; clock pin
       slew 44.0 ps at TT and 59.7 ps at SS, where it is reported only;
       ``ring_clk`` 129.6 ps and 6.7 ps over 83 sinks, the 4 spare flops at
       123.3 to 124.7 ps
   * - spare cells
     - 1,053 cells in 81 clusters, 127.5 um2, 0.95% of the cell area;
       every control-unit register within 17.8 um and every register within
       32.0 um of a cluster; 183.4 uW at TT for the spare flops' clock pins,
       1.1 uW of leakage for all spares
   * - scan shift, four-state reset
     - 17 chains, 1,828 output bits checked; every control output at its
       reset value and every output bit known on the RTL and the final
       netlist
   * - timing model
     - every interface of the slow model within 1.11 ps of the block
   * - hold buffers
     - 2,505 against 3,000: 483 on macro inputs, 706 on scan inputs, 1,050
       on other flop inputs, 266 behind logic
   * - east-edge pins, pins, withdrawn macro
     - the east-edge pin table equals the committed one; 1,195 signal pins
       in order, 22 M9 supply shapes and straps, outline and 8 macros equal
       to the 1.2 pin table; no view holds ``fakeram_256x128``

5. Before and After
===================

Release 2.0 is run 22, release 2.1 this run. Power and leakage come from
the same workload run of the locked bench at the same period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run 22)
     - Release 2.1 (run 27)
   * - setup WNS and TNS, sign-off (flow)
     - +39.7 ps, 0 (+28.1 ps)
     - +37.8 ps, 0 (+26.2 ps)
   * - hold slack, sign-off (flow)
     - +11.1 ps (+12.4 ps)
     - +11.8 ps (+12.4 ps)
   * - output setup slack at SS, sign-off
     - +104.8 ps, ``rst_n`` to ``dep_retest_valid``
     - +120.7 ps, ``rst_n`` to ``dep_retest_valid``
   * - hold buffers: macro, scan, data inputs, behind logic
     - 2,891: 623, 737, 1,269, 262
     - 2,505: 483, 706, 1,050, 266
   * - finished cells, of them spares
     - 102,162, none
     - 102,471, 1,053
   * - cell area and utilization, sign-off
     - 13,293.6 um2, 55.06%
     - 13,365.0 um2, 55.27%
   * - SLVT share of cells
     - 2.35%
     - 2.15%
   * - power and leakage at TT, energy a cycle
     - 66.92 mW, 1.20 mW, 74.4 pJ
     - 67.03 mW, 1.20 mW, 74.5 pJ
   * - IR drop, VDD and VSS
     - 1.04%, 0.94%
     - 1.04%, 0.94%
   * - ``clk`` insertion and skew at SS, every sink
     - 285.0 ps, 31.7 ps over 12,787
     - 266.7 ps, 23.9 ps over 12,945
   * - ``ring_clk`` insertion and skew at SS
     - 113.4 ps, 13.7 ps over 79
     - 129.6 ps, 6.7 ps over 83
   * - clock pin slew, TT (SS, reported only)
     - 46.0 ps (63.2 ps)
     - 44.0 ps (59.7 ps)
   * - port register spread at SS, ``func``
     - 10.5 ps
     - 10.3 ps
   * - spare cells: NAND, NOR, INV, BUF, AO21, OA21, XOR, flops, delay, ties
     - none
     - 81, 81, 162, 81, 81, 81, 81, 162, 81 RVT, 162
   * - wire length
     - 752,858 um
     - 745,202 um

The ring clock's insertion delay rose by 16.2 ps, since its tree now
reaches the four spare flops of clusters ``spare_000`` and ``spare_001`` in
the free corner; it stays far under the limit. Its cause was not traced
further.

6. Not Checked
==============

The DRC deck samples 77 of 384 windows. The RTL proof settles 19 of 12,858
registers' next states, and the rest rests on the random runs. Macro
timing, power and IR drop rest on the typical-only macro view and are
estimates. The self-tests of the own checks did not run in this run; on
2.1 ``selftest-floorplan-chain`` and the spare report's bad copies ran in
run 24, and the whole ``make selftest`` ran after run 28 on its build.
