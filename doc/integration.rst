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
on its east edge. It is one flat ASAP7 block of 101,675 cells after layout,
with eight ``fakeram_256x64`` macros in a row along its south edge. The core
clock ``clk`` runs at 1.25 ns and the configuration ring clock ``ring_clk``
at 10 ns, asynchronous to it. Ports, fields and the rules seen at the ports
are given in the WFU Interface Specification, and the design behind them in
the WFU Block Specification.

The figures in this document come from the layout of release 1.1, built by
run 14, the recording sign-off run of that release, which ended in
``SIGNOFF PASS wfu: 28 passed`` (WFU Layout Runs, run 14). The only change from
release 1.0 is the order of the scan chains (section 7), with which the
layout needs 2,611 hold buffers instead of 7,225
(``make layout-hold-report``, and WFU Layout Runs, runs 10 and 13). Each
figure names its source. ``make doc-layout-figures`` prints the figures of the layout and its
views, ``make doc-timing-figures`` those of the timing models, and
``make doc-pins`` writes the east-edge pin table. The slow corner is SS at
0.63 V and 100 C, the typical corner TT at 0.70 V and 25 C, and the fast
corner FF at 0.77 V and 0 C.

2. Hand-off Views
=================

2.1 Files
---------

``make`` builds the derived macro list, the synthesized netlist, the layout
and the views below into ``build/wfu/views/``. ``make layout-views`` builds
the layout and these views, and a single view can be built by its path,
for example ``make build/wfu/views/wfu_slow.lib``. The views are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 42 16 20

   * - File
     - Content
     - Corner or mode
     - Make target
   * - ``wfu.gds``
     - layout, copied from the finished layout
       (``build/wfu/final/wfu_final.gds``)
     - 
     - ``layout-final``, ``layout-views``
   * - ``wfu.lef``
     - abstract with pins, supply straps and obstructions (section 3)
     - 
     - ``layout-views``
   * - ``wfu_slow.lib``
     - timing model
     - slow
     - ``layout-views``
   * - ``wfu_typical.lib``
     - timing model
     - typical
     - ``layout-views``
   * - ``wfu_fast.lib``
     - timing model
     - fast
     - ``layout-views``
   * - ``wfu.v``
     - final netlist of the ECO stage, with the scan chains stitched
     - 
     - ``layout-views``
   * - ``wfu_slow.spef``
     - extracted parasitics of the routed block
     - slow
     - ``layout-views``
   * - ``wfu_typical.spef``
     - extracted parasitics of the routed block
     - typical
     - ``layout-views``
   * - ``wfu_fast.spef``
     - extracted parasitics of the routed block
     - fast
     - ``layout-views``
   * - ``wfu_func.sdc``
     - constraints as the routed block reads them
     - ``func``
     - ``layout-views``
   * - ``wfu_shift.sdc``
     - constraints as the routed block reads them
     - ``shift``
     - ``layout-views``
   * - ``macro_list.txt``
     - derived macro list (section 9)
     - 
     - ``macros``, ``layout-views``

The timing models are written one corner a session from the functional
constraints without their driving cell, so that no input arc includes a
driver. They hold no shift-mode timing. The kit gives one set of extraction
rules for every corner, and sign-off reads 117.96 pF
of wire capacitance at each corner (run 14). Each SDC view gives every port
delay against a named reference register, which stands for the mean clock
arrival at the port registers, so the file needs no other script. In run 14
the references are ``counts.bound[576]`` for ``clk`` and
``node.ring_word[11]`` for ``ring_clk``, against which the ``func`` view
gives 2,246 and 64 port delays and the ``shift`` view 2,310 and 68. The
SDC views belong to their layout, and those of release 1.0 name other
registers.

The chain list ``build/wfu/scan_chains.txt`` is written by the global
placement stage and written again by the clock-tree stage, which stitches
the chains anew (section 7). It is needed for test patterns and is not
copied into the views folder.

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
and is given below, from the final layout of run 14.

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
     - 54.8% of the core after layout (run 14)

3.2 Supply Pins
---------------

The supply pins are the block's M9 straps, which run north and south over
the core from y = 2.151 um to y = 149.049 um. VDD and VSS alternate every
10.8 um, so each net repeats on a pitch of 21.6 um. The straps are listed
below, from the abstract of run 14.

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
10.2, and the final layout of run 14).

3.3 Layers and Obstructions
---------------------------

Signals route on M1 to M7, and M8 and M9 carry only the supply. The
project's floorplan check found no signal wire or signal pin above M7 in the
final layout of run 14. The signal pins sit on the die edge, in the layers
listed below (abstract of run 14). Spans give the lower left corners of the
first and last pin.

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
the registers' latency (WFU Block Specification, section 10.1). The
project's clock check (``make layout-clock-check``) measures the latest
arrival and the skew over every sink, macro clock pins included, with
extracted wires and the functional constraints, which drive the pin from a
``BUFx2_ASAP7_75t_L`` and derate late delays by 5%. Its results on the
run 14 layout over 12,750 sinks, of which 8 are macro clock pins, are listed
below, with the mean arrival at the 1,240 port registers that
sign-off uses for the port budgets and the clock tree paths that the timing
models hold for the pin at 20 ps of clock slew. The check of release 1.0
counted the macro clock pins twice and gave 12,758 sinks.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 20 34

   * - Corner
     - Insertion delay
     - Skew
     - Mean arrival at port registers
     - Clock tree path in the model, fastest to slowest sink
   * - slow
     - 271.3 ps
     - 26.9 ps
     - 241.1 ps
     - 215.4 to 250.7 ps
   * - typical
     - 213.1 ps
     - 22.3 ps
     - 189.8 ps
     - 170.4 to 198.5 ps
   * - fast
     - 182.8 ps
     - 20.3 ps
     - 162.9 ps
     - 146.3 to 171.3 ps

The limits are 350 ps of insertion delay and 80 ps of skew at the slow
corner, and 60 ps of clock pin slew at the typical corner, where the check
measured 46.1 ps. Because the port budgets count from the port registers'
clock, the chip's clock should reach the ``clk`` pin earlier than the
neighbours' registers by about the mean arrival above.

4.2 Ring Clock and Shift Clock
------------------------------

``ring_clk`` runs at 10 ns in both modes and enters on M5 at x = 4.320 um on
the south edge, next to ``clk``. It has its own small tree, which reaches 79
register clock pins, 33 of them behind its clock gates. The clock check holds
them to the limits of the core clock, and its results on the run 14 layout
are listed below, with the mean arrival at the 42 ring port
registers from sign-off and the clock tree paths of the timing models.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 20 34

   * - Corner
     - Insertion delay
     - Skew
     - Mean arrival at port registers
     - Clock tree path in the model, fastest to slowest sink
   * - slow
     - 130.8 ps
     - 5.6 ps
     - 118.0 ps
     - 94.9 to 103.2 ps
   * - typical
     - 98.1 ps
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

The port checks of sign-off in run 14 at the slow and fast corners are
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
     - 10.5 ps, limit 62.5 ps
     - ``packer.output_buffer.out_data_q[224]``
   * - output setup slack
     - slow
     - +157.3 ps
     - ``core_reset.stage_one`` to ``rast_ready``
   * - output hold slack
     - slow
     - +103.2 ps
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
are read from the run 14 models at 20 ps of clock and data slew and a 4 fF
load by ``make doc-timing-figures``, and give the worst port of each group.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Inputs
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``rast_valid``, ``rast_data`` (305 of 321 bits)
     - 299.5 ps
     - 134.5 ps
     - 109.0 ps
   * - depth-unit inputs (78 bits)
     - 243.3 ps
     - 127.5 ps
     - 108.5 ps
   * - ``warp_ready``
     - 273.6 ps
     - 136.7 ps
     - 109.6 ps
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
     - 826.4 ps
     - 287.1 ps
   * - ``dep_retest_valid``, ``dep_retest_data``
     - 740.6 ps
     - 213.3 ps
   * - ``warp_valid``, ``warp_data`` (417 of 577 bits)
     - 809.6 ps
     - 211.6 ps
   * - ``ring_out``, from ``ring_clk``
     - 607.8 ps
     - 124.9 ps

Some port bits have no arc. Bits 155 to 148 and 315 to 308 of ``rast_data``,
the low eight bits of each quad's sequence number, are not read. Bits 71 to
52 of each warp lane are reserved and tied low. ``scan_en`` and ``test_mode``
are held at 0 by the functional constraints. The reset pins have a setup arc
from their one-cycle bound (772.3 ps for ``rst_n`` and 552.2 ps for
``ring_rst_n`` at the slow corner) and no hold arc, and each has the
combinational arcs of section 6. The scan ports keep only their functional
bound, so scan timing must be taken from the ``shift`` SDC view. The slow
model gives a minimum period of 1,209.5 ps on ``clk``, which is an estimate
(section 2.2).

Read as a cell of a small top under the same port budgets, the slow model
gives the routed block's worst setup and hold slack of every interface and
direction within 1.2 ps (``make check-timing-model`` on the layout of run
14, with the method of WFU Layout Runs, run 11).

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
387.5 ps, 370.5 ps and 301.7 ps, and from ``ring_rst_n`` to ``ring_out`` as
391.9 ps, at the slow corner (run 14).

7. Scan
=======

Every flop outside the synchronizers is an ``SDFHx1`` scan flop, in 16 core
chains and one ring chain. The 12 flops of the synchronizers stay plain and
lie outside every chain. The chains are stitched by location after the first
global placement, and stitched again by clock leaf once the clock trees are
built, so that nearly every link joins two flops on one leaf net of the tree
(WFU Block Specification, section 8). The core leaves are taken from south
to north and cut into 16 chains of equal length. Each chain visits its
leaves east along the lower half of its band and west along the upper half,
with the leaves under one parent net kept together, and takes each leaf's
flops nearest first. The ring chain is ordered in the same way. In the layout of run 14, 12,342
of the 12,792 links join two flops on one leaf.

This order is new in release 1.1. Every chain runs through its flops in
another order than in release 1.0, and flops have moved between the core
chains, so test patterns must be generated from the chain list of the 1.1
layout. The ports, the lengths and the clock of each chain are unchanged.

``SDFHx1`` has only an inverted output, so every flop of a chain inverts,
and a chain with an odd number of flops inverts the pattern from ``scan_in``
to ``scan_out``. The chains of run 14 are listed below
(``build/wfu/scan_chains.txt``, as the clock-tree stage writes it).

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Chains
     - Ports
     - Clock
     - Flops each
     - Output inverted
   * - 0 to 15
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``
     - ``clk``
     - 796
     - no
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 73
     - yes

The shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 10 ns (100 MHz). Every clock gate is then open, and the reset pins
reach the flops directly. A full load of the core chains takes 796 cycles,
7.96 us. The scan ports sit on the west edge, with the ring chain and
``rst_n`` at its south end, each core chain in its own band from south to
north, and ``scan_en`` and ``test_mode`` between chains 7 and 8. The
project's scan shift simulation passed through all 17 chains in the new
order on the final netlist of run 14.

In the ``func`` mode ``scan_en`` and ``test_mode`` must be held at 0. Each
``scan_out`` bit then follows the last flop of its chain. Every chain ends on
a flop that loads a value in reset, so each ``scan_out`` bit is known once
both resets have been applied, as the four-state reset check showed on the
final netlist of run 14. No chip logic should use ``scan_out`` outside test.

8. Power and IR Drop
====================

8.1 Power
---------

Power was measured at the typical corner in the ``func`` mode on the
testbench's workload run, 10,684 ns at the 1.25 ns
clock, with 3 mW added for each macro at full access rate. The figures of
sign-off in run 14 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power at TT
   * - sequential cells
     - 9.95 mW
   * - clock network
     - 4.14 mW
   * - combinational cells
     - 2.80 mW
   * - macros, typical Liberty power
     - 18.29 mW
   * - macros, 3 mW each
     - 24.00 mW
   * - total
     - 59.18 mW

Leakage accounts for 1.17 mW of the total. The activity comes from a
simulation without cell delays, so glitch power is not included. The macro
power, and with it the total, is an estimate (section 2.2).

8.2 IR Drop
-----------

Static IR drop was analysed at that power with ideal supplies at the 11 M9
straps of each net. The limit is 2% of the supply on each rail (WFU Block
Specification, section 10.2). The results of sign-off in run 14 are listed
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
shape and nothing else, and writes the derived macro list. The list of run 14
holds 17 shapes, each with its LEF and its typical Liberty view, and the
flow reads macro views only from it. The list is a hand-off view
(section 2.1).

The pending-quad buffer is rebanked onto eight ``fakeram_256x64`` macros, two
for each of four banks, which is within the limit of ten (WFU Block
Specification, section 3.2). The capacity is unchanged, since
8 x 256 x 64 = 2 x 512 x 128 = 131,072 bits.

``make check-macro`` searches the derived macro list and every netlist, DEF
and GDS under the build folder, and fails if any of them holds the
withdrawn macro. ``make check-selftest`` shows that the check fails on a
netlist with the macro added. In run 14 the check searched 63 views and the list, and none held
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
from the final layout of run 14 by ``make doc-pins`` and included below.
Release 1.1 changes only the scan chains, and the table is the same as that
of release 1.0, pin for pin.

.. include:: east_edge_pins.rst

The shader-core owner's acceptance of this pin order is one of the block's
exit criteria. It is the only one that waits on the owner, and the project
cannot record it itself.
