.. ==========================================================================
.. 30_recorded_signoff.rst: recording run of release 2.1.1
.. ==========================================================================

==========================================
Run 30: Recorded Sign-off of Release 2.1.1
==========================================

1. Purpose
==========

Release 2.1.1 keeps the held words of the ring crossing through either
reset (run 29). This run signs off ``signoff/wfu_900mhz.toml`` and records
its figures: one ``make signoff`` from a fresh clone of commit ``cf8d824``
beside the lock, with an empty build folder, four layout threads and twelve
sign-off cores, and with ``--record`` given to the sign-off command. The
configuration and the locked limits are those of release 2.1, but for the
reason of the reset crossing entry, which now names the least low time of
the reset pins.

2. Result
=========

A first attempt from the same clone passed its build and every own check,
but the kernel stopped the sign-off command for want of memory after
277 s, while a partial sign-off of the development build and the metal-only
rehearsal of run 29 ran beside it. It left no record. This run is a second
attempt with the build folder emptied and nothing else running.

``make signoff`` passed; its steps took 2,653 s (44 minutes). Its summary
is shown below.

.. code-block:: text

   sign-off of release 2.1.1 at cf8d824f672525120fafe72ce4dde91fe939c307, 4 layout threads, 12 sign-off cores
   build              PASS    311 s  build/wfu/checks/signoff/build.log
   equivalence        PASS     80 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     11 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      3 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     18 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      1 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      1 s  build/wfu/checks/signoff/reset-x.log
   reset-handshake    PASS      2 s  build/wfu/checks/signoff/reset-handshake.log
   timing-model       PASS      6 s  build/wfu/checks/signoff/timing-model.log
   hold-buffers       PASS     17 s  build/wfu/checks/signoff/hold-buffers.log
   spare-cells        PASS      6 s  build/wfu/checks/signoff/spare-cells.log
   pin-order          PASS      1 s  build/wfu/checks/signoff/pin-order.log
   pins               PASS      3 s  build/wfu/checks/signoff/pins.log
   sign-off           PASS   2193 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu_900mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check passed (3 of 3 items). The sign-off command wrote the 17
recorded figures of ``wfu_900mhz`` to ``runs/signoff.csv``, in place of
those of run 27. The final DEF, the final netlist, the chain list and the
three timing models equal those of the development build of run 29 byte
for byte, so the port change lists, the picture and the rehearsal made on
that build hold for this run.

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
     - 89,476 synthesized cells and 8 macros, 12,858 registers; 100,706
       placed cells, 13,533.7 um2, 55.76% of the core; wire length
       759,781 um; 0 router violations
   * - structure
     - pass
     - 160 listed constant outputs and 16 listed unread inputs, no other
       finding, and no entry for the spares
   * - frozen
     - pass
     - pins, pin order and outline against the DEF written from the 1.2 pin
       table
   * - bench, coverage, gatesim, mutants
     - pass
     - the locked bench's 16 items, with 2 quads a cycle direct, 1 re-test
       a cycle and a replay latency of 3 cycles; lines 99.9%, branches
       99.7%; gate-level 24 of 24; mutants 100%, control mutants 95%, the
       survivor again the reset value of ``late_flag`` stuck at 1 (run 26)
   * - equiv, rtl, crossings
     - pass
     - 739 of 739 outputs, 12,858 of 12,858 registers and 600 of 600 macro
       inputs proved against the synthesized netlist and, in this run, also
       against the RTL; 12,150 crossings, each with its listed scheme
   * - slack, parasitics, corners, electrical
     - pass
     - setup +39.5 ps at SS, from ``packer.warp_tile[0][8]`` to
       ``packer.closed[2]``; hold +11.9 ps at FF, on a scan link of
       ``packer.output_buffer.skid_data_q``; output setup +176.8 ps at SS,
       ``rst_n`` to ``rast_ready``; worst slew 0.240 ns against 0.32 ns, 0
       pins over; 0 ports without a buffer
   * - power, ir
     - pass
     - 67.36 mW at TT on the workload run of 8,614 ns (7,747 cycles at
       1.112 ns), 47.4 mW of it in the macros, 1.21 mW leakage; drop 1.04%
       (7.30 mV) on VDD and 0.94% (6.58 mV) on VSS, at the bank 3 macros,
       with 3.375 mW a macro
   * - drc
     - pass
     - no marker in a judged rule on 77 of the die's 384 windows; 53,696
       markers in 15 rules that stock blocks break too are not judged
   * - clocks, sdc, constrained, exceptions
     - pass
     - 13,026 clock pins; port register spread 8.4 ps at SS in ``func``
       against 55.6 ps over 1,244 port registers; clock pin slew 44.0 ps at
       TT against 60 ps; 53,890 timed endpoints; 24 exceptions, each with
       its reason
   * - goals
     - pass
     - 4 of 4

4. Own Checks
=============

The project's own checks in the same run gave the figures of run 29,
section 6: equivalence of the final netlist with the RTL as a full proof in
80 s; 17 plain flops, all in synchronizers; ``clk`` 274.0 ps of insertion
delay and 27.5 ps of skew over 12,943 sinks at SS, ``ring_clk`` 108.9 ps
and 8.0 ps over 83; clock pin slew 46.7 ps at TT (63.7 ps at SS, reported
only); 17 chains, 1,813 output bits checked; the crossing reset bench's
488 cases; every interface of the slow model within 0.83 ps of the block;
2,650 hold buffers; 1,040 spares in 80 clusters, control registers within
17.6 um and every register within 32.2 um; the pins and the east-edge
table unchanged; no view with ``fakeram_256x128``.

5. Before and After
===================

Release 2.1 is run 27, release 2.1.1 this run. Power and leakage come from
the same workload run of the locked bench at the same period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (run 27)
     - Release 2.1.1 (run 30)
   * - setup WNS and TNS, sign-off (flow)
     - +37.8 ps, 0 (+26.2 ps)
     - +39.5 ps, 0 (+28.5 ps)
   * - hold slack, sign-off (flow)
     - +11.8 ps (+12.4 ps)
     - +11.9 ps (+12.4 ps)
   * - output setup slack at SS, sign-off
     - +120.7 ps, ``rst_n`` to ``dep_retest_valid``
     - +176.8 ps, ``rst_n`` to ``rast_ready``
   * - synthesized cells
     - 88,131
     - 89,476
   * - hold buffers: macro, scan, data inputs, behind logic
     - 2,505: 483, 706, 1,050, 266
     - 2,650: 590, 653, 983, 424
   * - finished cells, of them spares
     - 102,471, 1,053
     - 103,931, 1,040
   * - cell area and utilization, sign-off
     - 13,365.0 um2, 55.27%
     - 13,533.7 um2, 55.76%
   * - SLVT share of cells
     - 2.15%
     - 3.08%
   * - power and leakage at TT, energy a cycle
     - 67.03 mW, 1.20 mW, 74.5 pJ
     - 67.36 mW, 1.21 mW, 74.9 pJ
   * - IR drop, VDD and VSS
     - 1.04%, 0.94%
     - 1.04%, 0.94%
   * - ``clk`` insertion and skew at SS, every sink
     - 266.7 ps, 23.9 ps over 12,945
     - 274.0 ps, 27.5 ps over 12,943
   * - ``ring_clk`` insertion and skew at SS
     - 129.6 ps, 6.7 ps over 83
     - 108.9 ps, 8.0 ps over 83
   * - clock pin slew, TT (SS, reported only)
     - 44.0 ps (59.7 ps)
     - 46.7 ps (63.7 ps)
   * - port register spread at SS, ``func``
     - 10.3 ps
     - 8.4 ps
   * - spare cells, clusters
     - 1,053, 81
     - 1,040, 80
   * - proof of the final netlist against the RTL, sign-off
     - 19 of 12,858 registers, the rest by 64 random runs
     - 12,858 of 12,858 registers
   * - wire length
     - 745,202 um
     - 759,781 um

Hold buffers rose by 145, with 107 more on macro inputs and 158 more
behind logic against 120 fewer on scan and data inputs, and stay within the
bound of 3,000. The clock pin slew at SS, where no limit applies, passed
60 ps again (63.7 ps, as 63.2 ps in release 2.0). The sign-off's proof
against the RTL settled every register in this run, where it settled 19 in
release 2.1; the cause was not traced.

6. Not Checked
==============

The DRC deck samples 77 of 384 windows. Macro timing, power and IR drop
rest on the typical-only macro view and are estimates. The self-tests of
the own checks did not run in this run; ``selftest-reset-handshake`` ran in
run 29, and the whole ``make selftest`` after run 31, on its build.
