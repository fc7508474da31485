.. ==========================================================================
.. 14_recorded_signoff.rst: recording run of release 1.1
.. ==========================================================================

===========================================
Run 14: Recorded Sign-off of Release 1.1
===========================================

1. Purpose
==========

Release 1.1 keeps the RTL, the testbench, the outline, the macro places,
the pins, the power grid, the clock entry and the clock-tree settings of
release 1.0, and stitches the scan chains again by clock leaf after the
clock tree, which takes the hold buffers from 7,225 to 2,611 (run 13). This
run signs that layout off and records its figures: one ``make signoff``
from a fresh clone of commit ``90e75d6``, with an empty build folder, four
layout threads and twelve sign-off cores, and with ``--record`` given to the
sign-off command. The clone stood beside the lock, so the lock was compared.

2. Changes Since Release 1.0
============================

The changes of commit ``90e75d6`` against ``aad46e7`` that reach the build
or its checks are listed below with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - the clock-tree stage stitches the chains again from whole leaves of
       the tree, keeping leaves under one parent net together, and writes
       the chain list again (``e389d8e``)
     - 5,173 of the 7,225 hold buffers of 1.0 padded scan links between
       flops on two leaves (runs 10 and 13)
   * - the clock check measures ``ring_clk`` against the limits of the core
       clock, and counts each macro clock pin once (``55c56e4``)
     - 1.0 measured ``clk`` only, and counted 12,758 sinks for 12,750
   * - ``make signoff`` runs the floorplan and scan check on the final
       layout as well as on the detailed placement (``6d5251f``)
     - the chains now change after placement
   * - the figures of the integration notes come from make targets
       (``55c56e4``, ``90e75d6``)
     - the notes' Liberty figures of 1.0 were read with a script that was
       not committed

The RTL, the testbench, the constraints and the locked limits are those of
1.0.

3. Result
=========

``make signoff`` passed; its steps took 6,035 s (101 minutes). Its summary
is shown below.

.. code-block:: text

   sign-off of 90e75d6f3323f3474f0265f728df98672afa5876, 4 layout threads, 12 sign-off cores
   build              PASS    729 s  build/wfu/checks/signoff/build.log
   equivalence        PASS    277 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     24 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      6 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     47 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      3 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      3 s  build/wfu/checks/signoff/reset-x.log
   timing-model       PASS     14 s  build/wfu/checks/signoff/timing-model.log
   sign-off           PASS   4932 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: PASS

The lock check passed (``0 of 5 locked files are missing or changed``, the
limits and the four files of ``tb/``). The sign-off command wrote its 17
recorded figures to ``runs/signoff.csv``, which the release commit
``878a980`` adds. The layout is that of run 13, attempt 2: the ECO stage
report gives the same 101,675 cells, 13,283.9 um2, +40.5 ps and +12.5 ps,
and ``make layout-hold-report`` on this run's databases counted the same
2,611 hold buffers.

The figures of the integration notes that ``make doc-layout-figures``,
``make doc-timing-figures`` and ``make doc-pins`` give were read from a
build of ``b707925`` by ``make``, whose final netlist, LEF abstract, Liberty
and SPEF views, SDC views and chain list equal this run's byte for byte, and
whose GDS differs only in its date stamps. The pin table came out unchanged
from release 1.0.

4. Sign-off Checks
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
     - 87,203 cells without buffers and ties; 0 unlisted latches, loops or
       constant outputs; 0 router violations; 98,450 placed cells,
       13,189.8 um2, 54.76% of the core
   * - bench, coverage, gatesim, mutants
     - pass
     - lines 99.9%, branches 99.7%; gate-level 24 of 24 on the synthesized
       and the final netlist; mutants 100% and control mutants 100%
   * - equiv, rtl, crossings
     - pass
     - 739 of 739 outputs and 12,821 of 12,821 registers proved against the
       synthesized netlist; against the RTL 12,869 of 39,802 compare points
       rest on 20,000 random cycles
   * - slack, parasitics, corners, electrical
     - pass
     - setup +53.2 ps at SS, hold +12.0 ps at FF; worst slew 0.240 ns
       against 0.32 ns, 0 pins over; 117.96 pF of wire capacitance at each
       corner
   * - power, ir
     - pass
     - 59.18 mW at TT on the workload run; drop 0.93% (6.50 mV) on VDD and
       0.84% (5.87 mV) on VSS, both at the macros of bank 3
   * - drc
     - pass
     - no marker in a judged rule on 77 of the die's 384 windows; 51,109
       markers in 13 rules that stock blocks break too are not judged
   * - clocks, sdc, constrained, exceptions
     - pass
     - port register spread 10.5 ps at SS against 62.5 ps; clock pin slew
       43.9 ps at TT against 60 ps; 24 exceptions, each with its reason
   * - goals
     - pass
     - 2 quads a cycle direct, 1 re-test a cycle, replay latency 3 cycles,
       die 36,186 um2 against at most 36,190 um2

5. Worst Paths
==============

The worst paths of the sign-off command are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Slack
     - Path
   * - setup, ``func``, SS
     - +53.2 ps
     - ``packer.queue_entry[0][11]`` to
       ``packer.warp_lanes[2].lane_q[0][33]/D``
   * - output setup, ``func``, SS
     - +157.3 ps
     - ``core_reset.stage_one`` to ``rast_ready``
   * - hold, ``func``, FF
     - +12.0 ps
     - ``packer.queue_entry[2][26]`` to ``packer.queue_entry[2][3]/SI``
   * - output hold, ``func``, FF
     - +44.6 ps
     - ``packer.output_buffer.out_data_q[328]`` to ``warp_data[448]``
   * - hold, ``func``, SS
     - +36.2 ps
     - ``held_quads.buffer_index[2][5]`` to
       ``held_quads.buffer_index[2][6]/SI``

The worst hold path at FF is still a scan link, as in 1.0.

6. Own Checks
=============

The project's own checks in the same run gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Figures
   * - equivalence
     - final netlist equal to the synthesized one, a full proof with
       ``scan_en`` held at 0, 277 s
   * - withdrawn macro
     - 63 views and the macro list searched, none holds ``fakeram_256x128``
   * - floorplan and scan
     - on the detailed placement and on the final layout: aspect 1.600,
       utilization 54.76% in the final layout, macros, keep-outs, pins by
       edge and the east-edge order, 17 chains of 796 and 73 flops from
       ``scan_in`` to ``scan_out``, every scan flop chained, signal layers
       up to M7, supply pins on M9
   * - clock tree, ``clk``
     - at SS 271.3 ps of insertion delay and 26.9 ps of skew over 12,750
       sinks, 8 of 8 macro clock pins on ``clk``; clock pin slew 46.1 ps at
       TT
   * - clock tree, ``ring_clk``
     - at SS 130.8 ps of insertion delay and 5.6 ps of skew over 79 sinks,
       33 of them behind clock gates; 98.1 ps and 4.4 ps at TT, 80.7 ps and
       4.2 ps at FF
   * - scan shift
     - 17 chains in the new order, 1,811 output bits checked
   * - four-state reset
     - every control output at its reset value and every output bit known,
       on the RTL and on the final netlist
   * - timing model
     - every interface of the slow model within 1.17 ps of the block

7. Before and After
===================

Release 1.0 is runs 09 and 10; release 1.1 is this run. Hold buffers come
from ``make layout-hold-report`` on each final layout: for 1.0 from run 10
and its rebuild in run 13, for 1.1 on the layout of this run. Cells, cell
area, utilization and flow slack are the ECO stage's report, wire length
the detailed router's, and sign-off slack and power the sign-off command's.
The ``ring_clk`` figures of 1.0 come from the clock check of ``55c56e4``
run on a rebuild of ``aad46e7`` by ``make`` at four threads, whose ECO stage
report equals that of run 09 (106,638 cells, +31.8 ps and +10.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (runs 09, 10)
     - Release 1.1 (run 14)
   * - hold buffers
     - 7,225
     - 2,611
   * - on scan inputs
     - 5,173
     - 526
   * - on macro inputs
     - 188
     - 200
   * - on other flop inputs
     - 658
     - 721
   * - behind logic
     - 1,206
     - 1,164
   * - inserted by repair
     - 4,725
     - 1,561
   * - inserted by global routing
     - 1,123
     - 426
   * - inserted by the ECO stage
     - 1,377
     - 624
   * - finished cells
     - 106,638
     - 101,675
   * - cell area, flow (sign-off)
     - 13,746.4 um2 (13,652.3)
     - 13,283.9 um2 (13,189.8)
   * - utilization of the core
     - 56.10%
     - 54.76%
   * - SLVT share of cells
     - 1.79%
     - 4.60%
   * - wire length
     - 737,880 um
     - 738,290 um
   * - setup slack at SS, sign-off (flow)
     - +41.4 ps (+31.8)
     - +53.2 ps (+40.5)
   * - hold slack at FF, sign-off (flow)
     - +10.4 ps (+10.5)
     - +12.0 ps (+12.5)
   * - power at TT on the workload run
     - 59.21 mW
     - 59.18 mW
   * - of which sequential, clock, combinational
     - 9.93, 4.13, 2.85 mW
     - 9.95, 4.14, 2.80 mW
   * - of which leakage
     - 1.13 mW
     - 1.17 mW
   * - ``clk`` insertion delay and skew at SS
     - 269.0 ps, 23.6 ps
     - 271.3 ps, 26.9 ps
   * - ``ring_clk`` insertion delay and skew at SS
     - 130.8 ps, 5.7 ps
     - 130.8 ps, 5.6 ps
   * - clock pin slew at TT, clock check (sign-off)
     - 45.9 ps (43.7 ps)
     - 46.1 ps (43.9 ps)
   * - port register spread at SS
     - 9.4 ps
     - 10.5 ps
   * - IR drop, VDD and VSS
     - 0.93%, 0.84%
     - 0.93%, 0.84%
   * - DRC, judged rules
     - 0 markers on 77 windows
     - 0 markers on 77 windows

The hold buffers fell by 4,614, 64%, and the cells by 4,963. Power moved by
0.03 mW only: 42.3 mW of the 59.2 mW are the macros' estimate, and the
combinational cells, hold buffers among them, fell from 2.85 to 2.80 mW. The SLVT share rose because
the new chain order left setup worse after the clock-tree stage (-49.4 ps
against -28.7 ps in 1.0, from that stage's report), and repair mended it
with SLVT cells; why the order costs setup there was not traced. The share
stays far under the limit of 35%, and leakage rose by 0.04 mW.

8. Not Checked
==============

The DRC deck ran on a sample of 77 of the die's 384 windows, and no second
draw was made. The proof against the RTL rests on random cycles for 12,869
of its 39,802 compare points. The macro's timing, power and drop figures
rest on its typical-only view and are estimates, and so do the 980 hold
buffers behind the logic to the macros, which the macro model's 50 ps of
hold asks for. The ``ring_clk`` figures of 1.0 come from a rebuild of its
commit, not from run 09's own databases, which were not kept.
