.. ==========================================================================
.. integration.rst: hand-off views and chip integration notes of wfu
.. ==========================================================================

=====================
WFU Integration Notes
=====================

1. Design
=========

The warp formation unit (``wfu``) sits beside each shader core of the GPU,
between the rasterizer and depth unit on its north edge and the shader core
on its east edge. It is one flat ASAP7 block of 102,016 cells after layout,
with eight ``fakeram_256x64`` macros in a row along its south edge. The core
clock ``clk`` runs at 1.25 ns and the configuration ring clock ``ring_clk``
at 10 ns, asynchronous to it. Ports, fields and the rules seen at the ports
are given in the WFU Interface Specification, and the design behind them in
the WFU Block Specification.

These notes describe release 1.2. It adds two event counters, the intake
and warp-bus stall cycles at indices 9 and 10, as an ECO on the layout of
release 1.1 (WFU Block Specification, section 13). The ECO keeps every 1.1
cell in its place, and it keeps the pins, the pin order, the outline, the
power grid, the macros and the clock tree. It adds 341 cells: 34 scan
flops, 2 clock gates, 205 other cells of the ECO logic, 15 tap buffers, 83
hold buffers and 2 slew buffers. Every 1.1 net that the ECO logic reads
feeds it through a ``BUFx2`` tap buffer beside the net's driver. The layout
then holds 2,694 hold buffers (``make eco-hold-report``). The hand-off
views of release 1.2 come from the ECO layout in ``build/wfu_eco``, and
``build/wfu`` keeps the unchanged 1.1 layout on which the ECO is made.

The ECO layout was built from commit ``2bdabbe`` and is the layout of run 18,
the recording sign-off run of release 1.2, which ended in
``SIGNOFF PASS wfu_eco: 29 passed`` (WFU Layout Runs, run 18). The figures
of the make targets below were read from a build of the same commit whose
final DEF, netlist, chain list and views equal run 18's byte for byte. Each
figure names its source, and a figure of the sign-off report names its run.
``make eco-layout-figures`` prints the figures of the ECO layout and its
views, and ``make eco-timing-figures`` those of its timing models. The
targets ``doc-layout-figures`` and ``doc-timing-figures`` give the same
figures for the 1.1 layout, and ``make doc-pins`` writes the east-edge pin
table. Where a section compares the two releases, the figures of release
1.1 come from run 14, the recording sign-off run of release 1.1. The slow
corner is SS at 0.63 V and 100 C, the typical corner TT at 0.70 V and 25 C,
and the fast corner FF at 0.77 V and 0 C.

2. Hand-off Views
=================

2.1 Files
---------

``make eco-all`` builds the ECO layout on the 1.1 database and writes the
views of release 1.2 into ``build/wfu_eco/views/``. ``make`` and ``make
layout-views`` still build the 1.1 layout, on which the ECO is made, and
its views in ``build/wfu/views/``. The views of release 1.2 are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - Content
     - Corner or mode
   * - ``wfu.gds``
     - layout, copied from the finished ECO layout
       (``build/wfu_eco/final/wfu_final.gds``)
     - 
   * - ``wfu.lef``
     - abstract with pins, supply straps and obstructions (section 3)
     - 
   * - ``wfu_slow.lib``
     - timing model
     - slow
   * - ``wfu_typical.lib``
     - timing model
     - typical
   * - ``wfu_fast.lib``
     - timing model
     - fast
   * - ``wfu.v``
     - final netlist of the last ECO stage, with the scan chains stitched
     - 
   * - ``wfu_slow.spef``
     - extracted parasitics of the routed block
     - slow
   * - ``wfu_typical.spef``
     - extracted parasitics of the routed block
     - typical
   * - ``wfu_fast.spef``
     - extracted parasitics of the routed block
     - fast
   * - ``wfu_func.sdc``
     - constraints as the routed block reads them
     - ``func``
   * - ``wfu_shift.sdc``
     - constraints as the routed block reads them
     - ``shift``
   * - ``macro_list.txt``
     - derived macro list (section 9)
     - 

The abstract and the macro list of release 1.2 are the same files as those
of release 1.1, byte for byte. The GDS, the netlist, the parasitics, the
timing models (section 5.3) and the SDC views differ.

The timing models are written one corner a session from the functional
constraints without their driving cell, so that no input arc includes a
driver. They hold no shift-mode timing. The kit gives one set of extraction
rules for every corner, and sign-off reads 119.20 pF
of wire capacitance at each corner (run 18). Each SDC view gives every port
delay against a named reference register, which stands for the mean clock
arrival at the port registers, so the file needs no other script. In the
ECO layout the references are ``counts.late_count[1925]`` for ``clk`` and
``node.ring_word[11]`` for ``ring_clk``, against which the ``func`` view
gives 2,246 and 64 port delays and the ``shift`` view 2,310 and 68
(``make eco-layout-figures``). The SDC views belong to their layout. Those
of release 1.1 name ``counts.bound[576]`` for ``clk`` and are otherwise the
same, line for line.

The chain list ``build/wfu_eco/scan_chains.txt`` is written by the first
ECO stage, which splices the new flops into the chains of release 1.1
(section 7). It is needed for test patterns and is not copied into the
views folder.

2.2 Estimates and Gaps
----------------------

The kit gives ``fakeram_256x64`` a typical Liberty view only, and that view
serves every corner. Sign-off derates the macro's delays by 10%, so every
figure that rests on the view is an estimate. The estimates are listed below.

- Setup and hold of every path that starts or ends at a macro, at every
  corner, and the minimum period of each timing model, which covers those
  paths.
- The power of the macros, which is their typical Liberty power with 3 mW
  added for each macro, and so the block's total power (section 8).
- The static IR drop, which rests on that power (section 8).

The port arcs of the timing models start or end at registers, because every
interface registers its inputs and drives its outputs from flops. The
handshake outputs ``rast_ready``, ``warp_valid`` and ``dep_retest_valid``,
and ``ring_out``, pass one gate with the reset after their flop. No port arc
rests on the macro view.

The kit has no layout of ``fakeram_256x64``. The GDS therefore holds each of
the eight macros as an empty cell with its name, and the macro's own layout
must be merged at chip level.

3. Outline, Supply and Layers
=============================

3.1 Outline
-----------

The outline was fixed at RTL freeze (WFU Block Specification, section 9.1)
and the ECO keeps it. It is given below, from the ECO layout
(``make eco-layout-figures``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - die
     - 239.328 x 151.200 um, 36,186 um2, origin at the south-west corner
   * - core
     - 235.008 x 146.880 um, 34,518 um2, 2.16 um inside each die edge
   * - macro row
     - eight macros of 16.72 x 42.00 um along the south edge of the core
   * - utilization
     - 54.87% of the core after the ECO, against 54.8% in release 1.1

3.2 Supply Pins
---------------

The supply pins are the block's M9 straps, which run north and south over
the core from y = 2.151 um to y = 149.049 um. VDD and VSS alternate every
10.8 um, so each net repeats on a pitch of 21.6 um. The straps are listed
below, from the abstract of the ECO layout, which is that of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - Net
     - Straps
     - Width
     - Pitch
     - West edge of each strap
   * - VSS
     - 11
     - 1.6 um
     - 21.6 um
     - x = 5.36 um, then every 21.6 um up to 221.36 um
   * - VDD
     - 11
     - 1.6 um
     - 21.6 um
     - x = 16.16 um, then every 21.6 um up to 232.16 um

Below the M9 straps, an M8 mesh of the same width and pitch, M7 straps of
0.544 um on a 10.8 um pitch, M6 straps of 0.288 um and M5 straps of 0.12 um,
both on a 5.4 um pitch, feed the M1 and M2 rails. Over each macro the M5
straps of each net lie on a 2.16 um pitch (WFU Block Specification, section
10.2, and the ECO layout).

3.3 Layers and Obstructions
---------------------------

Signals route on M1 to M7, and M8 and M9 carry only the supply. The
project's floorplan check found no signal wire or signal pin above M7 in the
ECO layout (``make eco-layout-check``). The signal pins sit on the die edge,
in the layers listed below (abstract of the ECO layout). Spans give the
lower left corners of the first and last pin.

.. list-table::
   :header-rows: 1
   :widths: 20 12 28 20 20

   * - Edge
     - Pins
     - Span along the edge
     - Layers
     - Pin shape
   * - north
     - 545
     - x = 3.168 to 236.064 um
     - M5, M7
     - 0.024 x 0.084 um on M5, 0.032 x 0.070 um on M7
   * - east
     - 578
     - y = 46.224 to 148.096 um
     - M4, M6
     - 0.084 x 0.024 um on M4, 0.070 x 0.032 um on M6
   * - south, with ``clk``
     - 35
     - x = 3.008 to 25.792 um
     - M5, M7
     - as on the north edge
   * - west
     - 37
     - y = 4.176 to 146.176 um
     - M4, M6
     - as on the east edge

The abstract obstructs every layer from M1 to M9 over the whole outline, so
no chip-level wire may be routed over the block. The layout leaves 9.2 um of
M9 free between neighbouring supply straps, but the abstract does not offer
that space. The chip's supply reaches the M9 straps through their pin
shapes, from above M9.

4. Clocks
=========

4.1 Core Clock
--------------

``clk`` enters on M7 at the south-west corner, at x = 3.008 um on the south
edge. The tree builder balances the whole core tree from that pin, with SLVT
buffers and clock gates, and the eight macro clock pins are joined to it at
the registers' latency (WFU Block Specification, section 10.1). The ECO
keeps this tree and adds 34 sinks to it. The two event registers sit on
existing leaves near their sources, and the 32 counter flops sit behind two
new ``ICGx3`` clock gates, each on an existing ungated clock net (WFU Block
Specification, section 13.3). The clock pins of the gates themselves are
not counted as sinks.

The project's clock check (``make eco-clock-check``) measures the latest
arrival and the skew over every sink, macro clock pins included, with
extracted wires and the functional constraints, which drive the pin from a
``BUFx2_ASAP7_75t_L`` and derate late delays by 5%. Its results on the ECO
layout over 12,784 sinks, of which 8 are macro clock pins and 34 are new,
are listed below. The table also gives the mean arrival at the port
registers that sign-off uses for the port budgets, and the clock tree paths
that the timing models hold for the pin at 20 ps of clock slew (``make
eco-timing-figures``).

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 20 34

   * - Corner
     - Insertion delay
     - Skew
     - Mean arrival at the 1,242 port registers, sign-off of run 18
     - Clock tree path in the model, fastest to slowest sink
   * - slow
     - 271.5 ps
     - 27.0 ps
     - 241.4 ps
     - 215.5 to 250.8 ps
   * - typical
     - 213.2 ps
     - 22.4 ps
     - 190.1 ps
     - 170.4 to 198.7 ps
   * - fast
     - 182.9 ps
     - 20.3 ps
     - 163.1 ps
     - 146.4 to 171.4 ps

On the 1.1 layout the same check gave 271.3, 213.1 and 182.8 ps of
insertion delay and 26.9, 22.3 and 20.3 ps of skew at the slow, typical and
fast corners, over 12,750 sinks. The latest and the earliest sink are the
same 1.1 flops on both layouts. At the slow corner the mean arrival over
all sinks is 259.2 ps, and the new sinks arrive within 8.6 ps of it, as
listed below (the ECO's sink report,
``build/wfu_eco/reports/eco_clock_sinks.txt``).

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - New sinks
     - Flops
     - From the mean, slow
   * - ``stall_events[0]``, ``stall_events[1]``, on existing leaves
     - 2
     - -1.7 and +3.5 ps
   * - ``counters.stall_counter[1]``, behind its clock gate
     - 16
     - +2.6 to +3.3 ps
   * - ``counters.stall_counter[0]``, behind its clock gate
     - 16
     - +5.3 to +8.6 ps

Before routing, on the placement estimate, the first ECO stage measured
283.6 ps of insertion delay and 22.6 ps of skew over the same 12,784 sinks,
and placed the arrivals of the 1,242 port registers between 9.1 ps before
and 7.8 ps after the mean. No port register sits behind a new clock gate.

The limits are 350 ps of insertion delay and 80 ps of skew at the slow
corner, and 60 ps of clock pin slew at the typical corner. There the check
measured 47.7 ps on the ECO layout, at
``counters.stall_counter[0].value[15]``, against 46.1 ps on the 1.1
layout. Because the port budgets count from the port registers' clock, the
chip's clock should reach the ``clk`` pin earlier than the neighbours'
registers by about the mean arrival above.

4.2 Ring Clock and Shift Clock
------------------------------

``ring_clk`` runs at 10 ns in both modes and enters on M5 at x = 4.320 um on
the south edge, next to ``clk``. It has its own small tree, which reaches 79
register clock pins, 33 of them behind its clock gates, and the ECO leaves
it as it is. The clock check holds it to the limits of the core clock, and
its results on the ECO layout are listed below, with the mean arrival at the
ring port registers from sign-off and the clock tree paths of the timing
models. The insertion delay and the model paths are within 0.1 ps of those
of release 1.1, and the skew is the same.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 20 34

   * - Corner
     - Insertion delay
     - Skew
     - Mean arrival at the 42 port registers, sign-off of run 18
     - Clock tree path in the model, fastest to slowest sink
   * - slow
     - 130.9 ps
     - 5.6 ps
     - 118.0 ps
     - 94.9 to 103.3 ps
   * - typical
     - 98.2 ps
     - 4.4 ps
     - 88.5 ps
     - 74.1 to 80.8 ps
   * - fast
     - 80.7 ps
     - 4.2 ps
     - 72.5 ps
     - 62.6 to 68.5 ps

In the ``shift`` mode, ``clk`` also runs at 10 ns. Each clock shifts the
chains of its own domain, and the trees are the same in both modes.

5. Port Budgets and Timing Models
=================================

5.1 Budgets
-----------

The port budgets below are those of the constraints and the SDC views, by
interface and mode. A budget is the part of the cycle that the neighbour
takes, counted from the mean clock arrival at the block's port registers. An input budget
of 0 to 450 ps means that the input changes no earlier than that arrival
and is stable no later than 450 ps after it. An output budget of 0 to 450 ps
means that the block holds the output until that arrival and leaves the
neighbour 450 ps before the next edge. Every port is budgeted with a
``BUFx2_ASAP7_75t_L`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 17 17

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - rasterizer
     - ``rast_valid``, ``rast_data`` in, ``rast_ready`` out
     - ``clk``
     - 0 to 450 ps
     - 0 to 5 ns
   * - depth unit
     - ``dep_retire_*``, ``dep_result_*``, ``dep_retest_credit`` in,
       ``dep_retest_valid``, ``dep_retest_data`` out
     - ``clk``
     - 0 to 500 ps
     - 0 to 5 ns
   * - shader core
     - ``warp_ready`` in, ``warp_valid``, ``warp_data`` out
     - ``clk``
     - 0 to 450 ps
     - 0 to 5 ns
   * - configuration ring
     - ``ring_in`` in, ``ring_out`` out
     - ``ring_clk``
     - 0 to 5 ns
     - 0 to 5 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - ``clk``, ``ring_clk`` for bit 16
     - none
     - 0 to 5 ns

The shift-mode budgets of the rasterizer, depth-unit and shader-core ports
are half a shift cycle, since those ports carry nothing while every register
loads its scan input. In the ``func`` mode the scan ports are bounded to
1,250 ps from the pin, and each reset pin to one cycle of its own clock.
``scan_en`` and ``test_mode`` are static and have no budget.

The port checks of sign-off in run 18 at the slow and fast corners are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Check
     - Corner
     - Result
     - Worst point
   * - spread of port register arrivals, ``clk``
     - slow
     - 10.8 ps, limit 62.5 ps
     - ``packer.output_buffer.out_data_q[224]``
   * - output setup slack
     - slow
     - +143.6 ps
     - ``core_reset.stage_one`` to ``rast_ready``
   * - output hold slack
     - slow
     - +102.9 ps
     - ``warp_data[448]``
   * - output hold slack
     - fast
     - +44.6 ps
     - ``warp_data[448]``

5.2 Timing Models
-----------------

The timing models measure every arc from the edge at the ``clk`` or
``ring_clk`` pin, so the block's clock tree is part of each arc. Input
setup can therefore be negative, and input hold is large. The values below
are read from the models of the ECO layout at 20 ps of clock and data slew
and a 4 fF load by ``make eco-timing-figures``, and give the worst port of
each group. Section 5.3 compares them with release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Inputs
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``rast_valid``, ``rast_data`` (305 of 321 bits)
     - 297.1 ps
     - 137.2 ps
     - 110.3 ps
   * - depth-unit inputs (78 bits)
     - 243.2 ps
     - 127.6 ps
     - 108.6 ps
   * - ``warp_ready``
     - 275.4 ps
     - 135.4 ps
     - 108.9 ps
   * - ``ring_in``, to ``ring_clk``
     - 369.6 ps
     - 24.2 ps
     - 30.2 ps

The clock-to-output arcs are listed below in the same way.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Outputs
     - Latest, slow
     - Earliest, fast
   * - ``rast_ready``
     - 840.4 ps
     - 288.0 ps
   * - ``dep_retest_valid``, ``dep_retest_data``
     - 751.6 ps
     - 213.4 ps
   * - ``warp_valid``, ``warp_data`` (417 of 577 bits)
     - 824.3 ps
     - 211.7 ps
   * - ``ring_out``, from ``ring_clk``
     - 607.8 ps
     - 124.9 ps

Some port bits have no arc. Bits 155 to 148 and 315 to 308 of ``rast_data``,
the low eight bits of each quad's sequence number, are not read. Bits 71 to
52 of each warp lane are reserved and tied low. ``scan_en`` and ``test_mode``
are held at 0 by the functional constraints. The reset pins have a setup arc
from their one-cycle bound (774.6 ps for ``rst_n`` and 552.2 ps for
``ring_rst_n`` at the slow corner) and no hold arc, and each has the
combinational arcs of section 6. The scan ports keep only their functional
bound, so scan timing must be taken from the ``shift`` SDC view. The slow
model gives a minimum period of 1,209.5 ps on ``clk``, which is an estimate
(section 2.2).

Read as a cell of a small top under the same port budgets, the slow model
gives the routed ECO block's worst setup and hold slack of every interface
and direction within 1.2 ps (``make eco-timing-model``, with the method of
WFU Layout Runs, run 11).

5.3 Changes in Release 1.2
--------------------------

The ECO changes the timing models at more ports than the two inputs that
the stall events read. The models of the ECO layout were compared with
those of run 14 at each corner by ``scripts/timing_model_changes.py``. For
every port it reads the pin capacitance and the largest value of every
table of every arc, and it lists each figure that moves by more than
0.001 fF or 0.1 ps. It lists 984 ports at the slow corner, 441 at the
typical corner and 388 at the fast corner. Every port that it does not
list at a corner keeps its pin capacitance within 0.001 fF, and the largest
value of every table that it compares within 0.1 ps, at that corner.

The comparison has two limits. An arc is known to it by its related pin,
its timing type and its table, so where an output has two arcs of one kind,
for its earliest and its latest path, only the second, the latest path, is
compared. Many outputs have such pairs from their clock, and
``rast_ready``, ``warp_valid``, ``dep_retest_valid`` and ``ring_out`` from
their reset, so the earliest arcs of the outputs are not covered by the
figures below. Section 5.2 gives the earliest arc of each output group at
the fast corner, at its worst port, which is within 0.9 ps of the 287.1,
213.3, 211.6 and 124.9 ps of release 1.1 (``make doc-timing-figures``). The
limit of 0.1 ps is also tested in floating point, so a change of exactly
0.10 ps is listed at some figures and not at others. Of the listed ports,
3 at the slow corner, 16 at the typical corner and 38 at the fast corner,
all 22 depth-unit inputs at the fast corner among them, are listed for such
changes alone.

The single ports that the comparison lists are given below, except
``scan_en`` and ``ring_clk``, which follow with the groups. A delay or check
figure is the larger of the largest values of its rise and fall delay or
constraint tables, in ps, and a capacitance is given in fF. The pin
capacitance of ``warp_ready`` is unchanged within 0.001 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 18 11 11 11 11 12 12

   * - Port
     - Figure
     - Slow, 1.1
     - Slow, 1.2
     - Typical, 1.1
     - Typical, 1.2
     - Fast, 1.1
     - Fast, 1.2
   * - ``rast_valid``
     - setup
     - 360.38
     - 357.94
     - 231.70
     - 229.98
     - 162.94
     - 161.78
   * - ``rast_valid``
     - hold
     - 91.93
     - 94.45
     - 92.77
     - 94.61
     - 94.89
     - 96.08
   * - ``rast_valid``
     - capacitance
     - 0.6790
     - 0.6835
     - 0.7068
     - 0.7113
     - 0.7496
     - 0.7541
   * - ``warp_ready``
     - setup
     - 331.40
     - 333.09
     - 212.42
     - 213.66
     - 147.40
     - 148.41
   * - ``warp_ready``
     - hold
     - 171.25
     - 169.93
     - 143.81
     - 142.96
     - 130.05
     - 129.35
   * - ``rast_ready``
     - from ``clk``
     - 1,058.52
     - 1,072.56
     - 732.90
     - 742.03
     - 552.92
     - 559.13
   * - ``rast_ready``
     - from ``rst_n``
     - 644.89
     - 649.87
     - 437.28
     - 440.52
     - 320.81
     - 323.07
   * - ``rast_ready``
     - capacitance
     - 0.2101
     - 0.2135
     - 0.2101
     - 0.2135
     - 0.2101
     - 0.2135
   * - ``warp_valid``
     - from ``clk``
     - 1,123.67
     - 1,138.35
     - 765.21
     - 774.74
     - 568.77
     - 575.28
   * - ``warp_valid``
     - from ``rst_n``
     - 709.98
     - 715.61
     - 469.60
     - 473.25
     - 334.34
     - 336.94
   * - ``dep_retest_valid``
     - from ``clk``
     - 1,054.66
     - 1,065.59
     - 722.04
     - 729.27
     - 539.25
     - 544.28
   * - ``dep_retest_valid``
     - from ``rst_n``
     - 640.79
     - 642.67
     - 426.35
     - 427.70
     - 304.12
     - 305.21
   * - ``rst_n``
     - setup
     - 831.36
     - 833.61
     - 556.18
     - 557.79
     - 398.52
     - 399.79
   * - ``rst_n``
     - capacitance
     - 1.2776
     - 1.2938
     - 1.3613
     - 1.3774
     - 1.4915
     - 1.5077
   * - ``test_mode``
     - capacitance
     - 6.4651
     - 6.2266
     - 6.5545
     - 6.3439
     - 6.6887
     - 6.5206
   * - ``clk``
     - clock tree path, slowest sink
     - 311.91
     - 312.11
     - 252.47
     - 252.62
     - 219.06
     - 219.20

At ``clk`` the comparison also lists the clock tree path to the fastest
sink at the slow corner, from 274.41 to 274.52 ps, and one table of the
minimum pulse width at the typical and fast corners, the rise table from
60.55 to 61.76 ps and the fall table from 97.62 to 98.68 ps. The minimum
period of ``clk`` is unchanged.

The port groups are summarized below, with the number of ports that the
comparison lists at each corner and the range of the changes, in ps unless
a capacitance is named. A range that starts or ends at 0.10 ps holds
changes of exactly that size (see above). Arcs from the clock are the
latest paths only. ``ring_in`` and ``ring_rst_n`` are not listed at any
corner.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Ports
     - Slow
     - Typical
     - Fast
   * - ``rast_data``
     - 304 ports, setup -3.67 to +1.39, hold -1.52 to +3.34
     - 302 ports, setup -2.27 to +0.80, hold -1.01 to +2.08
     - 293 ports, setup -1.73 to +0.57, hold -0.71 to +1.56
   * - ``warp_data``
     - 408 ports, -1.11 to +8.98
     - 28 ports, -0.74 to +5.97
     - 26 ports, -0.47 to +3.98
   * - ``dep_retest_data``
     - 144 ports, +0.10 to +0.23
     - 36 ports, +0.10 to +0.16
     - 5 ports, +0.10 to +0.12
   * - depth-unit inputs
     - 78 ports, setup -0.13 to -0.10, hold +0.11 to +0.15
     - 33 ports, setup -0.11 to -0.10, hold +0.10 to +0.11
     - 22 ports, hold +0.10
   * - ``scan_in``
     - 16 ports, setup -2.73 to +31.52
     - 15 ports, setup -1.74 to +20.27
     - 15 ports, setup -1.63 to +13.25
   * - ``scan_out``
     - 17 ports, +0.17 to +2.15
     - 17 ports, +0.12 to +1.41
     - 17 ports, +0.11 to +0.97
   * - ``ring_out``
     - 7 ports, from ``ring_clk`` +0.10 to +0.12, from ``ring_rst_n``
       +0.11 to +0.13
     - none
     - none
   * - ``ring_clk``
     - capacitance +0.0024 fF
     - capacitance +0.0025 fF
     - capacitance +0.0025 fF
   * - ``scan_en``
     - capacitance -0.0091 fF
     - capacitance -0.0091 fF
     - capacitance -0.0091 fF

The ``scan_in`` and ``scan_out`` counts include bit 16, which is listed
only for its pin capacitance, and at the typical and fast corners
``scan_in[0]``, listed in the same way. The pin capacitance moves at the
same bits at every corner: at 15 bits of ``rast_data``, within -0.0053 to
+0.0064 fF, at 15 bits of ``warp_data``, within -0.0047 to +0.0022 fF, at
``scan_in`` bits 0, 5 to 7 and 16, within -0.0028 to +0.0020 fF, and at
``scan_out`` bits 0, 4 to 7 and 16, within -0.0055 to +0.0022 fF. The
chip-level timing of the rasterizer and shader-core handshakes and of the
depth unit's re-test valid must be taken from the models of release 1.2.

6. Resets
=========

Each clock domain has its own active-low reset pin. It is asserted
asynchronously and released through two flops on its own clock, so the chip
needs no timing relation between a reset's release and the clock. In
``test_mode`` both pins pass their synchronizers. What each reset does alone,
and the ports that it holds closed, are listed below (WFU Interface
Specification, section 10, and WFU Block Specification, section 6).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Asserted
     - Released
   * - ``rst_n``
     - ``rast_ready``, ``warp_valid`` and ``dep_retest_valid`` fall at once,
       so no transfer completes on the asserting edge. Retires, results and
       credits are ignored. Every quad held or in flight is discarded. The
       counts, stale bounds, in-flight table and event counters clear, and
       the credit count returns to 8. The ring keeps running.
     - ``rast_ready`` rises two or three ``clk`` cycles after the pin, and
       from that cycle every core port takes transfers. A retire or result
       in that cycle is dropped, counted and flagged, and a credit is
       ignored, because the count is already full.
   * - ``ring_rst_n``
     - ``ring_out`` is driven to zero and ``ring_in`` is ignored. The ring
       registers return to their reset values. The core keeps running with
       its flush interval and counters.
     - The ring is served from the third rising edge of ``ring_clk`` after
       the pin. The core's flush interval then returns to the reset value
       of 32 cycles, so a configured interval must be written again.

``rst_n`` is the shader-core partition reset, which the rasterizer, the
depth unit and the shader core share, so a core reset discards work on both
sides of every core port. The timing models give the combinational arcs from
``rst_n`` to ``rast_ready``, ``warp_valid`` and ``dep_retest_valid`` as
392.4 ps, 376.1 ps and 303.6 ps, and from ``ring_rst_n`` to ``ring_out`` as
392.0 ps, at the slow corner (``make eco-timing-figures``).

7. Scan
=======

Every flop outside the synchronizers is an ``SDFHx1`` scan flop, 12,843 in
all, in 16 core chains and one ring chain. The 12 flops of the synchronizers
stay plain and lie outside every chain. The 1.1 flow stitches the chains by
location after the first global placement, and stitches them again by
clock leaf once the clock trees are built, so that nearly every link
joins two flops on one leaf net of the tree (WFU Block Specification,
section 8). The core leaves are taken from south to north and cut into 16
chains of equal length. Each chain visits its leaves east along the lower
half of its band and west along the upper half, with the leaves under one
parent net kept together, and takes each leaf's flops nearest first. The
ring chain is ordered in the same way.

Release 1.2 keeps these chains. The ECO splices each of its 34 new flops
into the nearest link of a core chain, three into each of chains 4 and 5
and two into each other core chain, and leaves the ring chain as it is
(WFU Block Specification, section 13.3). Every 1.1 flop keeps its chain and
its place in the order of its chain. In the ECO layout 12,327 of the 12,826
links join two flops on one leaf, against 12,342 of 12,792 in release 1.1
(``make eco-layout-figures``). Every core chain is longer than in release
1.1, so test patterns must be made from the chain list of release 1.2,
``build/wfu_eco/scan_chains.txt``, which the first ECO stage writes.

``SDFHx1`` has only an inverted output, so every flop of a chain inverts,
and a chain with an odd number of flops inverts the pattern from ``scan_in``
to ``scan_out``. The chains of release 1.2 are listed below, from that chain
list. Chains 4 and 5 now hold an odd number of flops and invert, which
they did not in release 1.1, when every core chain held 796 flops.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Chains
     - Ports
     - Clock
     - Flops each
     - Output inverted
   * - 0 to 3, 6 to 15
     - ``scan_in`` and ``scan_out`` bits of the same number
     - ``clk``
     - 798
     - no
   * - 4, 5
     - ``scan_in[4]``, ``scan_out[4]``, ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 799
     - yes
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 73
     - yes

The shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 10 ns (100 MHz). Every clock gate is then open, and the reset pins
reach the flops directly. A full load of the core chains takes 799 cycles,
7.99 us. The scan ports sit on the west edge, with the ring chain and
``rst_n`` at its south end, each core chain in its own band from south to
north, and ``scan_en`` and ``test_mode`` between chains 7 and 8. The
project's scan shift simulation passed through all 17 chains of the final
netlist of the ECO layout and checked 1,828 output bits (``make
eco-check-scan``).

In the ``func`` mode ``scan_en`` and ``test_mode`` must be held at 0. Each
``scan_out`` bit then follows the last flop of its chain. The ECO places no
new flop at the end of a chain, and every chain ends on a flop that loads a
value in reset. Each ``scan_out`` bit is therefore known once both resets
have been applied, as the four-state reset check showed on the final
netlist of run 14 and again on that of the ECO layout (``make
eco-check-reset-x``). No chip logic should use ``scan_out`` outside test.

8. Power and IR Drop
====================

8.1 Power
---------

Power was measured at the typical corner in the ``func`` mode on the
testbench's workload run, 10,984 ns at the 1.25 ns
clock, with 3 mW added for each macro at full access rate. The run of the
patched testbench is 300 ns longer than that of release 1.1, because its
closing counter check reads two more indices. The figures of sign-off in
run 18 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power at TT
   * - sequential cells
     - 9.93 mW
   * - clock network
     - 4.14 mW
   * - combinational cells
     - 2.77 mW
   * - macros, typical Liberty power
     - 18.29 mW
   * - macros, 3 mW each
     - 24.00 mW
   * - total
     - 59.13 mW

Leakage accounts for 1.17 mW of the total. The activity comes from a
simulation without cell delays, so glitch power is not included. The macro
power, and with it the total, is an estimate (section 2.2).

8.2 IR Drop
-----------

Static IR drop was analysed at that power with ideal supplies at the 11 M9
straps of each net. The limit is 2% of the supply on each rail (WFU Block
Specification, section 10.2). The results of sign-off in run 18 are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Rail
     - Drop
     - Share
     - Worst point
   * - VDD
     - 6.50 mV
     - 0.93%
     - ``held_quads.banks[3].low_half.macro``, at (205.946, 23.328) um
   * - VSS
     - 5.87 mV
     - 0.84%
     - ``held_quads.banks[3].high_half.macro``, at (228.680, 22.944) um

The drop of the chip's own grid down to the block's M9 straps adds to these
figures, so the chip must keep its part within what is left of the limit.

9. Memory Release
=================

The memory release withdraws ``fakeram_256x128``. At build time
``make macros`` lists the kit's SRAM and register-file macros, removes that
shape and nothing else, and writes the derived macro list. The list holds
17 shapes, each with its LEF and its typical Liberty view (``make
eco-layout-figures``), and the flow reads macro views only from it. The ECO
reads the same list as release 1.1. The list is a hand-off view
(section 2.1).

The pending-quad buffer is rebanked onto eight ``fakeram_256x64`` macros, two
for each of four banks, which is within the limit of ten (WFU Block
Specification, section 3.2). The capacity is unchanged, since
8 x 256 x 64 = 2 x 512 x 128 = 131,072 bits.

``make check-macro`` searches the derived macro list and every netlist, DEF
and GDS under the build folder, and fails if any of them holds the
withdrawn macro. ``make check-selftest`` shows that the check fails on a
netlist with the macro added. In run 18 the check searched 111 views, those
of the 1.1 and the ECO build folders, and the list, and none held
``fakeram_256x128``.

10. East-Edge Pin Order
=======================

The warp bus leaves on the east edge above the macro row, facing the shader
core. From south to north the pins are ``warp_valid``, ``warp_ready``, then
``warp_data[0]`` to ``warp_data[575]`` in bit order, on M4 and M6 in turn.

Lane *i* of the eight lanes occupies ``warp_data[72 i + 71 : 72 i]``, so the
lanes follow each other from south to north. The lanes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Lane
     - ``warp_data`` bits
     - Reserved bits, tied low
   * - 0
     - 71 to 0
     - 71 to 52
   * - 1
     - 143 to 72
     - 143 to 124
   * - 2
     - 215 to 144
     - 215 to 196
   * - 3
     - 287 to 216
     - 287 to 268
   * - 4
     - 359 to 288
     - 359 to 340
   * - 5
     - 431 to 360
     - 431 to 412
   * - 6
     - 503 to 432
     - 503 to 484
   * - 7
     - 575 to 504
     - 575 to 556

The fields of a lane lie at the offsets of WFU Interface Specification,
section 6.2, so bit *b* of lane *i* is ``warp_data[72 i + b]``. The offsets
are repeated below, with the bits of the last lane.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - Bits in each lane
     - Lane 7 in ``warp_data``
   * - ``lane_valid``
     - 0
     - 504
   * - ``late``
     - 1
     - 505
   * - ``replayed``
     - 2
     - 506
   * - ``coverage``
     - 6 to 3
     - 510 to 507
   * - ``pass_mask``
     - 10 to 7
     - 514 to 511
   * - ``position``
     - 18 to 11
     - 522 to 515
   * - ``primitive``
     - 38 to 19
     - 542 to 523
   * - ``slot``
     - 39
     - 543
   * - ``tile``
     - 51 to 40
     - 555 to 544
   * - reserved
     - 71 to 52
     - 575 to 556

The table of every east-edge pin, with its layer and position, is generated
from the 1.1 layout by ``make doc-pins`` and included below. Release 1.2
leaves it unchanged. ``make eco-pins`` writes the table again from the ECO
layout and finds it equal to the included table, byte for byte. The pin
order and every pin's layer and position are therefore those of releases
1.0 and 1.1, pin for pin.

.. include:: east_edge_pins.rst

The shader-core owner's acceptance of this pin order is one of the block's
exit criteria. It is the only one that waits on the owner, and the project
cannot record it itself.
