.. ==========================================================================
.. 17_eco_development.rst: stall counter ECO on the 1.1 layout
.. ==========================================================================

=========================================================
Run 17: Stall Counter ECO on the 1.1 Layout
=========================================================

1. Purpose
==========

Release 1.2 adds the intake and warp-bus stall counters (WFU Block
Specification, section 13) as an ECO on the 1.1 database. This run built
the ECO stages and judged them at each stage on the rebuilt 1.1 layout,
whose final DEF, netlist and chain list equal the digests of the 1.1
release run. Four faults were found and fixed before the recording run.
All figures are the flow's own, setup at the slow corner and hold at the
fast corner, from the ECO stages at four threads on this machine.

2. Stages
=========

The ECO logic (``eco/patch_logic.sv``) holds the two event registers, the
two counters with their clock gates, the decode of indices 9 and 10 and the
join to the snapshot register. Synthesized alone with the 1.1 settings, it
gives 34 flops under the names of the whole patched synthesis, 2 clock
gates and 205 other cells.

- ``14_eco_insert`` places each new cell at the mean of the pins it shares a
  net with, legalizes the new cells with every 1.1 cell locked, joins the
  clocks, splices the flops into the chains and measures the clock with the
  new sinks.
- ``15_eco_route`` holds every 1.1 cell and untouched net, repairs hold on
  the new and touched nets, and routes them.
- ``16_eco_fix`` repairs once more on extracted wires and writes the final
  layout.

3. Faults and Fixes
===================

**Read select merged into a slow gate.** In the first build, synthesis
merged the OR of the stall counters into the snapshot register's next
value as an ``AO221x1``. After routing, the path from the core reset
synchronizer through the 1.1 read select to ``crossing.snapshot_value[0]``
missed setup:

::

   133.51 1460.01 ^ eco_stall__218_/Y (AO221x1_ASAP7_75t_R)
     7.10 1467.11 ^ crossing.snapshot_value[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
           -53.34   slack (VIOLATED)

The join is now one ``OR2x2`` SLVT kit cell a bit, instantiated in the ECO
logic so that synthesis keeps it as the last gate. After routing the path
meets setup, and the stage's worst setup slack is again the +40.5 ps of
1.1.

**A 1.1 cell moved.** The ``[frozen]`` check of a first sign-off found
``_146018_`` one site (0.054 um) east of its 1.1 place after the last stage.
The legalizer had moved only new cells (40.6 um2), so the move came from
the repair commands, although the cell was held. Every 1.1 cell now stays
locked through the repair and routing stages. The check then passed with
no 1.1 cell moved, removed or resized.

**Clock gates late on their nets.** With ``ICGx1`` gates, the 32 counter
flops arrived 44 to 57 ps after the mean of the core sinks on extracted
wires, which raised the insertion delay from 271.3 to 316.0 ps and the skew
from 26.9 to 71.4 ps, within the limits of 350 and 80 ps but far from the
rule of the plan. A wider reach for the candidate nets (150 um) found no
earlier free net that is not a trunk net, and made the estimate worse.
The stage now tries the gate at x1, x2 and x3 with each candidate net and
keeps the pair nearest the mean. Both gates are ``ICGx3``:

::

   clock gate  counters.stall_counter\[1\].gate.gate_cell ICGx3_ASAP7_75t_SL on clknet_4_5__f_clk  9.3 ps off the mean, 16 registers
   clock gate  counters.stall_counter\[0\].gate.gate_cell ICGx3_ASAP7_75t_SL on clknet_4_6__f_clk 15.5 ps off the mean, 16 registers

**Load on the valid output.** The stall events first read ``warp_valid``
and ``rast_ready`` on the nets ahead of their output buffers. The added
load and wire left the path from the core reset synchronizer to
``warp_valid`` with +1.25 ps of setup slack. Each of the two nets now feeds
a small buffer (``BUFx2``) beside its driver, and the path now has at
least the design's worst slack of +40.5 ps. A first version gave that buffer and its output net the same
name, which the sign-off's Verilog reader refused. The net is now named
apart, and the stage stops if a new net takes a cell's name.

4. Results
==========

The final ECO layout of commit ``e4b27ed`` compares with the 1.1 layout as
below. The cell counts come from the two final DEFs.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1 (run 14)
     - ECO layout
   * - cells, fill aside
     - 101,675
     - 102,010
   * - cells added
     - 
     - 335: 34 scan flops, 2 clock gates, 205 ECO logic, 2 tap buffers,
       86 hold buffers, 6 slew buffers
   * - 1.1 cells moved, removed or resized
     - 
     - 0, 0, 0
   * - cell area (flow)
     - 13,283.9 um2
     - 13,323.2 um2
   * - setup and hold slack (flow)
     - +40.5 ps, +12.5 ps
     - +40.5 ps, +12.5 ps
   * - SLVT share
     - 4.60%
     - 4.70%
   * - ``clk`` insertion and skew, extracted, SS
     - 271.3 ps, 26.9 ps
     - 275.9 ps, 31.4 ps
   * - hold buffers (``make eco-hold-report``)
     - 2,611
     - 2,697
   * - core chain lengths
     - 796
     - 798 (14 chains), 799 (2 chains)

Before routing, on the placement estimate, the core clock reached 12,784
sinks with 287.4 ps of insertion and 26.4 ps of skew, the event registers
4.3 and 5.6 ps from the mean, and the 1,242 port registers 9.1 ps early to
7.8 ps late. The 86 new hold buffers pad 70 scan inputs, 13 data inputs and
3 other endpoints. The new scan links are up to 81.9 um long, since the
balance of the chains sends most new flops to chains whose band lies away
from the counters.

On this layout, ``make eco-equivalence`` proved the final netlist equal to
the patched RTL's netlist in 566 s, and the floorplan and scan, clock, scan
shift, four-state reset, timing model and east-edge pin checks passed. A
partial sign-off (frozen, structure, size and crossings) passed. Timing,
power, DRC and LVS at sign-off were left to the recording run.
