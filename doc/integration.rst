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
on its east edge. It is one flat ASAP7 block of 102,162 cells after layout,
with eight ``fakeram_256x64`` macros in a row along its south edge. The core
clock ``clk`` runs at 1.111 ns (900 MHz) and the configuration ring clock
``ring_clk`` at 10 ns, asynchronous to it. Ports, fields and the rules seen
at the ports are given in the WFU Interface Specification, and the design
behind them in the WFU Block Specification.

These notes describe release 2.0, the 900 MHz speed grade (WFU Block
Specification, section 14). It is a new layout of the function of release
1.2, event counters 9 and 10 included, and a drop-in for release 1.2 at the
chip level. The outline, the signal pins with their places, layers, sizes
and order, the M9 supply straps and the eight macros are those of release
1.2. Only the period of ``clk`` in the ``func`` mode changes, from 1.25 ns.
The port budgets stay in absolute time (section 5.1), and no port or loop
changes its cycle behaviour. Because the layout is new, every port with a
timing arc has new figures in the timing models (section 5.3). Release 2.1
adds spare cells (section 11), and release 2.1.1, the current one, keeps
the held words of the ring crossing through either reset (section 12).

The three outputs that the core reset gates, ``rast_ready``, ``warp_valid``
and ``dep_retest_valid``, take their reset release from their own copies of
the reset synchronizer's second stage (section 6). LVT is the main threshold
voltage. Synthesis and every repair stage use LVT and SLVT cells only, SLVT
serves the clock network and the critical paths, and RVT cells serve only as
hold buffers (WFU Block Specification, section 14.7). SLVT cells make up
2.35% of the cells of the final layout (WFU Layout Runs, run 21), against
about 5% in release 1.2, whose layout was about 69% RVT.

The final layout holds 2,891 hold buffers, within the bound of 3,000,
against 2,694 in release 1.2. They are listed below by the class of the
endpoint that each pads and by the stage that inserted it (``make
layout-hold-report``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Endpoint class
     - Repair
     - Global route
     - Last repair round
     - Final layout
   * - macro input
     - 518
     - 66
     - 39
     - 623
   * - scan input
     - 211
     - 94
     - 432
     - 737
   * - data input
     - 294
     - 667
     - 308
     - 1,269
   * - other
     - 141
     - 60
     - 61
     - 262
   * - total
     - 1,164
     - 887
     - 840
     - 2,891

The buffers of the class other pad inputs of logic cells. The logic behind
205 of them ends at data inputs and behind 57 at macro inputs. Detailed
routing and the finishing stage insert none, and the repair counts are of
the buffers that the final layout still holds.

The layout is the build of commit ``9630fec`` at four layout threads, which
the recording sign-off of WFU Layout Runs, run 22, built again from a fresh
clone with the same final DEF and netlist, byte for byte. The figures below
were read from the build of commit ``9630fec``, and each names the make
target that gave it. The figures of sign-off come from run 22.
``make doc-layout-figures`` prints the figures of the layout and its views, ``make doc-timing-figures``
those of the timing models, ``make doc-port-changes`` writes the lists of
section 5.3, and ``make doc-pins`` writes the east-edge pin table. Where a
section compares the two releases, the figures of release 1.2 are those of
its own integration notes, from the layout of its recording sign-off. The
slow corner is SS at 0.63 V and 100 C, the typical corner TT at 0.70 V and
25 C, and the fast corner FF at 0.77 V and 0 C.

2. Hand-off Views
=================

2.1 Files
---------

``make`` builds the layout and writes the views of release 2.0 into
``build/wfu/views/``. They are the same list as in release 1.2 and are given
below.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - Content
     - Corner or mode
   * - ``wfu.gds``
     - layout, copied from the finished layout
       (``build/wfu/final/wfu_final.gds``)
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
     - final netlist of the last repair round, with the scan chains stitched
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

The abstract and the macro list of release 2.0 are the same files as those
of release 1.2, byte for byte. The GDS, the netlist, the parasitics, the
timing models (section 5.3) and the SDC views differ.

The timing models are written one corner a session from the functional
constraints without their driving cell, so that no input arc includes a
driver. They hold no shift-mode timing. The kit gives one set of extraction
rules for every corner, and sign-off reads 118.64 pF of wire
capacitance at each corner (the recording sign-off of run 22), against
119.20 pF in release 1.2. Each SDC view gives every
port delay against a named reference register, which stands for the mean
clock arrival at the port registers, so the file needs no other script. In
the layout of release 2.0 the references are ``counts.late_count[1183]`` for
``clk`` and ``ring_reset.stage_one`` for ``ring_clk``, against which the
``func`` view gives 2,246 and 64 port delays and the ``shift`` view 2,310
and 68 (``make doc-layout-figures``). No port delay is given without a
reference. The SDC views belong to their layout. Those of release 1.2 name
``counts.late_count[1925]`` and ``node.ring_word[11]``, with the same
numbers of port delays.

The chain list ``build/wfu/scan_chains.txt`` is written by the clock tree
stage, which stitches the chains again by clock leaf (section 7). It is
needed for test patterns and is not copied into the views folder.

2.2 Estimates and Gaps
----------------------

The kit gives ``fakeram_256x64`` a typical Liberty view only, and that view
serves every corner. Sign-off derates the macro's delays by 10%, so every
figure that rests on the view is an estimate. The estimates are listed below.

- Setup and hold of every path that starts or ends at a macro, at every
  corner, and the minimum period of each timing model, which covers those
  paths.
- The power of the macros, which is their typical Liberty power with
  3.375 mW added for each macro, and so the block's total power (section 8).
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

The outline was fixed at RTL freeze (WFU Block Specification, section 9.1),
and release 2.0 keeps it. The floorplan takes the core of that freeze, 544
rows of 4,352 sites, instead of sizing it from the netlist (WFU Layout Runs,
run 21). The outline is given below, from the final layout (``make
doc-layout-figures``).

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
     - 55.06% of the core, against 54.87% in release 1.2

3.2 Supply Pins
---------------

The supply pins are the block's M9 straps, which run north and south over
the core from y = 2.151 um to y = 149.049 um. VDD and VSS alternate every
10.8 um, so each net repeats on a pitch of 21.6 um. The straps are listed
below, from the abstract (``make doc-layout-figures``). They are those of
release 1.2, as the pin check shows (section 10).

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
10.2, and ``make doc-layout-figures``). The grid is that of release 1.2.

3.3 Layers and Obstructions
---------------------------

Signals route on M1 to M7, and M8 and M9 carry only the supply. The
project's floorplan check found no signal wire or signal pin above M7 in the
final layout (``make layout-check``). The signal pins sit on the die edge,
in the layers listed below (abstract, ``make doc-layout-figures``). Spans
give the lower left corners of the first and last pin.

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
the registers' latency (WFU Block Specification, section 10.1). The tree of
release 2.0 is built afresh on its own placement. The clock pins of the
gates themselves are not counted as sinks.

The project's clock check (``make layout-clock-check``) measures the latest
arrival and the skew over every sink, macro clock pins included, with
extracted wires and the functional constraints, which drive the pin from a
``BUFx2_ASAP7_75t_L`` and derate late delays by 5%. Its results over 12,787
sinks, of which 8 are macro clock pins, are listed below. The table also
gives the mean arrival at the port registers that sign-off uses for the port
budgets, and the clock tree paths that the timing models hold for the pin at
20 ps of clock slew (``make doc-timing-figures``).

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 20 34

   * - Corner
     - Insertion delay
     - Skew
     - Mean arrival at the 1,244 port registers, sign-off of
       run 22
     - Clock tree path in the model, fastest to slowest sink
   * - slow
     - 285.0 ps
     - 31.7 ps
     - 249.9 ps
     - 220.3 to 260.8 ps
   * - typical
     - 221.5 ps
     - 23.8 ps
     - 195.2 ps
     - 174.3 to 204.7 ps
   * - fast
     - 189.7 ps
     - 22.9 ps
     - 166.5 ps
     - 148.5 to 176.7 ps

Release 1.2 had 271.5, 213.2 and 182.9 ps of insertion delay and 27.0, 22.4
and 20.3 ps of skew at the slow, typical and fast corners, over 12,784
sinks. The new tree reaches 3 more sinks, the copies of section 6. At the
slow corner the latest sink is
``held_quads.prefetch_slots[0].entries[0].late_q`` and the earliest
``counts.bound[1136]``.

The limits are 350 ps of insertion delay and 80 ps of skew at the slow
corner, and 60 ps of clock pin slew at the typical corner. There the check
measured 46.0 ps, at ``counts.late_count[1005]``, against 47.7 ps in
release 1.2. The slew is reported without a limit at the other corners,
63.2 ps at the slow corner at the same pin and 39.3 ps at the fast corner.
Because the port budgets count from the port registers' clock, the chip's
clock should reach the ``clk`` pin earlier than the neighbours' registers by
about the mean arrival above.

4.2 Ring Clock and Shift Clock
------------------------------

``ring_clk`` runs at 10 ns in both modes and enters on M5 at x = 4.320 um on
the south edge, next to ``clk``. It has its own small tree, which reaches 79
register clock pins, 33 of them behind its clock gates. The clock check
holds it to the limits of the core clock, and its results are listed below,
with the mean arrival at the ring port registers from sign-off and the clock
tree paths of the timing models.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 20 34

   * - Corner
     - Insertion delay
     - Skew
     - Mean arrival at the 42 port registers, sign-off of
       run 22
     - Clock tree path in the model, fastest to slowest sink
   * - slow
     - 113.4 ps
     - 13.7 ps
     - 97.0 ps
     - 75.3 to 91.2 ps
   * - typical
     - 85.0 ps
     - 10.5 ps
     - 73.0 ps
     - 59.2 to 71.0 ps
   * - fast
     - 69.8 ps
     - 9.0 ps
     - 60.0 ps
     - 50.2 to 60.0 ps

The ring tree of release 1.2 had 130.9, 98.2 and 80.7 ps of insertion
delay and 5.6, 4.4 and 4.2 ps of skew. The new tree is 17.5 ps faster at the
slow corner and has more than twice the skew, well inside the limits.

In the ``shift`` mode, ``clk`` also runs at 10 ns. Each clock shifts the
chains of its own domain, and the trees are the same in both modes.

5. Port Budgets and Timing Models
=================================

5.1 Budgets
-----------

The port budgets below are those of the constraints and the SDC views, by
interface and mode. They are the budgets of release 1.2 in absolute time,
because the rasterizer, the depth unit and the shader core are no faster at
900 MHz than their own logic allows (WFU Block Specification, section 14.4).
A budget is the part of the cycle that the neighbour takes, counted from the
mean clock arrival at the block's port registers. An input budget of 0 to
450 ps means that the input changes no earlier than that arrival and is
stable no later than 450 ps after it. An output budget of 0 to 450 ps means
that the block holds the output until that arrival and leaves the neighbour
450 ps before the next edge. Every port is budgeted with a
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

At the 1,111 ps period each port path inside the block therefore has 139 ps
less than in release 1.2. Counted from the mean clock arrival, an input of
the rasterizer or ``warp_ready`` has about 600 ps to its first flop and a
depth-unit input about 550 ps, and an output has about 560 ps from its last
flop to the pin on the rasterizer and the shader core and about 510 ps on
the depth unit.

The shift-mode budgets of the rasterizer, depth-unit and shader-core ports
are half a shift cycle, since those ports carry nothing while every register
loads its scan input. In the ``func`` mode the scan ports are bounded to
1,111 ps from the pin, and each reset pin to one cycle of its own clock,
1,111 ps for ``rst_n`` and 10 ns for ``ring_rst_n``. ``scan_en`` and
``test_mode`` are static and have no budget.

The results of the port checks in the recording sign-off of run 22, at the
slow and fast corners, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Check
     - Corner
     - Result
     - Worst point
   * - spread of port register arrivals, ``clk``
     - slow
     - 10.5 ps, limit 55.6 ps
     - ``quad_intake.beat_buffer.skid_data_q[163]``
   * - output setup slack
     - slow
     - +104.8 ps
     - ``rst_n`` to ``dep_retest_valid``
   * - output hold slack
     - slow
     - +90.2 ps
     - ``warp_data[266]``
   * - output hold slack
     - fast
     - +41.8 ps
     - ``ring_out[3]``

The limit on the spread is 5% of the period. Release 1.2 gave 10.8 ps
against a limit of 62.5 ps, +143.6 ps of output setup slack from
``core_reset.stage_one`` to ``rast_ready``, and +102.9 and +44.6 ps of
output hold slack at ``warp_data[448]``. The worst output setup path of
release 2.0 starts at the ``rst_n`` pin and is the assertion path of
section 6, so every output path from ``clk``, those of the three
reset-gated outputs among them, has at least +104.8 ps at the slow corner.

5.2 Timing Models
-----------------

The timing models measure every arc from the edge at the ``clk`` or
``ring_clk`` pin, so the block's clock tree is part of each arc. Input
setup can therefore be negative, and input hold is large. The values below
are read from the models at 20 ps of clock and data slew and a 4 fF load by
``make doc-timing-figures``, and give the worst port of each group. Section
5.3 compares the models with those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Inputs
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``rast_valid``, ``rast_data`` (305 of 321 bits)
     - 272.4 ps
     - 163.2 ps
     - 120.8 ps
   * - depth-unit inputs (78 bits)
     - 107.6 ps
     - 165.3 ps
     - 116.5 ps
   * - ``warp_ready``
     - 259.0 ps
     - 147.1 ps
     - 115.2 ps
   * - ``ring_in``, to ``ring_clk``
     - 307.0 ps
     - 11.5 ps
     - 17.6 ps

The clock-to-output arcs are listed below in the same way.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Outputs
     - Latest, slow
     - Earliest, fast
   * - ``rast_ready``
     - 610.0 ps
     - 280.1 ps
   * - ``dep_retest_valid``, ``dep_retest_data``
     - 598.7 ps
     - 217.6 ps
   * - ``warp_valid``, ``warp_data`` (417 of 577 bits)
     - 641.3 ps
     - 215.9 ps
   * - ``ring_out``, from ``ring_clk``
     - 425.7 ps
     - 106.5 ps

The minimum period of ``clk``, the setup arcs of the reset pins and the
combinational arcs from the reset pins are listed below at each corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``clk`` minimum period
     - 1082.9 ps
     - 787.1 ps
     - 627.6 ps
   * - ``rst_n`` setup to ``clk``
     - 693.8 ps
     - 472.6 ps
     - 344.7 ps
   * - ``ring_rst_n`` setup to ``ring_clk``
     - 352.4 ps
     - 241.0 ps
     - 178.1 ps
   * - ``rst_n`` to ``rast_ready``
     - 453.2 ps
     - 319.4 ps
     - 239.3 ps
   * - ``rst_n`` to ``warp_valid``
     - 482.4 ps
     - 335.1 ps
     - 248.8 ps
   * - ``rst_n`` to ``dep_retest_valid``
     - 484.1 ps
     - 343.5 ps
     - 260.8 ps
   * - ``ring_rst_n`` to ``ring_out``
     - 262.7 ps
     - 188.1 ps
     - 145.0 ps

Some port bits have no arc. Bits 155 to 148 and 315 to 308 of ``rast_data``,
the low eight bits of each quad's sequence number, are not read. Bits 71 to
52 of each warp lane are reserved and tied low. ``scan_en`` and ``test_mode``
are held at 0 by the functional constraints. The reset pins have a setup arc
from their one-cycle bound and no hold arc, and each has the combinational
arcs above. The scan ports keep only their functional bound, so scan timing
must be taken from the ``shift`` SDC view. The minimum period of the slow
model, 1,082.9 ps against the 1,111 ps period, is an estimate (section 2.2).
The slow model of release 1.2 gave 1,209.5 ps.

Read as a cell of a small top under the same port budgets, the slow model
gives the routed block's worst setup and hold slack of every interface and
direction within 0.9 ps (``make check-timing-model``). The largest
difference, 0.88 ps, is in the setup slack of ``ring_out``.

5.3 Changes against Release 1.2
-------------------------------

Release 2.0 is a new layout, not an ECO, so the timing models change at
every port that has an arc. The models of release 2.0 were compared with
those of release 1.2 (commit ``69eb314``) at each corner by
``scripts/timing_model_changes.py``, and ``make doc-port-changes`` writes
the lists to ``doc/port_changes/2.0/slow.txt``, ``typical.txt`` and
``fast.txt``. For every port the script reads the pin capacitance, and for
each related pin the smallest and the largest value of every delay and check
table of its arcs, and it lists each figure that moves by more than
0.001 fF or 0.1 ps. The lists call the smallest value the earliest arc and
the largest the latest arc. For an output they are its earliest and its
latest path. For an input they are taken over its setup and hold tables
together.

The comparison of release 1.2 had two faults, and both are fixed. It knew an
arc by its related pin, its timing type and its table, so where an output
had two arcs of one kind, only the latest path was compared, and it tested
its steps in floating point. The script now keeps every arc, and it compares
exact decimal steps of 0.1 ps and 0.001 fF.

The lists name 1,154 of the 1,195 ports at the slow corner, 1,154 at the
typical corner and 1,154 at the fast corner, the same ports at all three. No
arc is added or removed at any port. The 41 ports that they do not name have
no arc and keep their pin capacitance within 0.001 fF. They are the 16 bits
of ``rast_data`` that are not read and 25 of the 160 reserved bits of
``warp_data``. The other 135 reserved bits are listed for their pin
capacitance alone.

The three outputs that the core reset gates change most, because their
release no longer runs through the reset tree of the core (section 6). Both
arcs from ``clk`` and from ``rst_n`` are listed below for each, in ps, with
the release 1.2 figure first.

.. list-table::
   :header-rows: 1
   :widths: 14 18 11 11 11 11 12 12

   * - Port
     - Arc
     - Slow, 1.2
     - Slow, 2.0
     - Typical, 1.2
     - Typical, 2.0
     - Fast, 1.2
     - Fast, 2.0
   * - ``rast_ready``
     - earliest from ``clk``
     - 487.98
     - 456.31
     - 355.42
     - 337.47
     - 281.91
     - 271.33
   * - ``rast_ready``
     - latest from ``clk``
     - 1,072.56
     - 866.29
     - 742.03
     - 610.92
     - 559.13
     - 466.63
   * - ``rast_ready``
     - earliest from ``rst_n``
     - 357.00
     - 403.72
     - 248.80
     - 280.78
     - 185.50
     - 209.03
   * - ``rast_ready``
     - latest from ``rst_n``
     - 649.87
     - 712.21
     - 440.52
     - 488.71
     - 323.07
     - 361.33
   * - ``warp_valid``
     - earliest from ``clk``
     - 391.81
     - 443.05
     - 290.35
     - 328.42
     - 234.14
     - 264.03
   * - ``warp_valid``
     - latest from ``clk``
     - 1,138.35
     - 896.70
     - 774.74
     - 630.94
     - 575.28
     - 482.99
   * - ``warp_valid``
     - earliest from ``rst_n``
     - 325.73
     - 411.11
     - 229.93
     - 287.17
     - 171.09
     - 215.01
   * - ``warp_valid``
     - latest from ``rst_n``
     - 715.61
     - 740.73
     - 473.25
     - 503.67
     - 336.94
     - 368.42
   * - ``dep_retest_valid``
     - earliest from ``clk``
     - 396.97
     - 461.91
     - 295.39
     - 341.05
     - 238.25
     - 274.24
   * - ``dep_retest_valid``
     - latest from ``clk``
     - 1,065.59
     - 846.17
     - 729.27
     - 599.08
     - 544.28
     - 461.90
   * - ``dep_retest_valid``
     - earliest from ``rst_n``
     - 259.66
     - 423.08
     - 185.78
     - 295.94
     - 140.24
     - 221.36
   * - ``dep_retest_valid``
     - latest from ``rst_n``
     - 642.67
     - 724.76
     - 427.70
     - 506.01
     - 305.21
     - 387.20

The pin capacitance of ``rast_ready`` falls from 0.214 to 0.200 fF and that
of ``dep_retest_valid`` from 0.211 to 0.185 fF at every corner, and that of
``warp_valid`` is unchanged within 0.001 fF.

The other ports are summarized below by interface, with the number of ports
that the lists name at each corner and the range of the change of their
latest arc from their clock, in ps, or of their pin capacitance where a
capacitance is named. A port whose latest arc moves by 0.1 ps or less is
counted but adds nothing to the range.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Ports
     - Slow
     - Typical
     - Fast
   * - ``rast_valid``, ``rast_data``
     - 305 ports, -107.29 to +68.41
     - 305 ports, -47.00 to +68.75
     - 305 ports, -37.71 to +54.43
   * - depth-unit inputs
     - 78 ports, -126.13 to +59.60
     - 78 ports, -40.73 to +42.71
     - 78 ports, -7.53 to +31.24
   * - ``dep_retest_data``
     - 144 ports, -199.53 to +27.48
     - 144 ports, -118.22 to +32.13
     - 144 ports, -73.80 to +30.54
   * - ``warp_ready``
     - 1 port, -28.60
     - 1 port, -13.94
     - 1 port, -5.94
   * - ``warp_data``
     - 551 ports, -162.15 to -13.51
     - 551 ports, -93.12 to +5.70
     - 551 ports, -55.54 to +14.23
   * - ``ring_in``
     - 16 ports, -100.01 to +48.84
     - 16 ports, -59.43 to +31.49
     - 16 ports, -32.69 to +22.94
   * - ``ring_out``
     - 16 ports, from ``ring_clk`` -241.19 to -237.06, from ``ring_rst_n``
       -218.77 to -214.65
     - 16 ports, from ``ring_clk`` -138.14 to -135.65, from ``ring_rst_n``
       -128.95 to -126.37
     - 16 ports, from ``ring_clk`` -84.49 to -82.94, from ``ring_rst_n``
       -66.87 to -65.28
   * - ``scan_in``
     - 17 ports, -68.58 to +15.11
     - 17 ports, -48.32 to +11.46
     - 17 ports, -30.23 to +9.68
   * - ``scan_out``
     - 17 ports, -203.53 to +4.93
     - 17 ports, -124.27 to +18.05
     - 17 ports, -80.69 to +22.92
   * - ``rst_n``, setup
     - -91.09
     - -50.42
     - -23.54
   * - ``ring_rst_n``, setup
     - -225.42
     - -127.99
     - -79.34
   * - ``clk``, minimum period
     - -126.55
     - -86.73
     - -61.41
   * - ``clk``, slowest clock tree path
     - +8.05
     - +6.74
     - +5.37
   * - ``ring_clk``, slowest clock tree path
     - -16.45
     - -10.17
     - -8.57
   * - ``ring_clk``, minimum period
     - -248.97
     - -145.93
     - -91.05
   * - ``clk``, capacitance
     - +0.747 fF
     - +0.748 fF
     - +0.747 fF
   * - ``ring_clk``, capacitance
     - -1.251 fF
     - -1.251 fF
     - -1.251 fF
   * - ``scan_en``, capacitance
     - +6.561 fF
     - +6.614 fF
     - +6.695 fF
   * - ``test_mode``, capacitance
     - +11.353 fF
     - +11.486 fF
     - +11.684 fF

The ``warp_data`` counts include the 135 reserved bits that are listed for
their capacitance alone, and the ranges cover the 416 bits that have arcs.
The ``scan_in`` and ``scan_out`` ranges include bit 16, whose arcs are from
``ring_clk``. Most data ports move both ways, because every register and
repeater behind the pins was placed again. At ``scan_en`` and ``test_mode``
the capacitance grows to 16.3 and 17.6 fF at the slow corner, from 9.8 and
6.2 fF, and the pin of ``rst_n`` falls from 1.29 to 0.68 fF. The chip's
drivers of these static pins should be checked against the new loads.

The lists give every port with its capacitance and the earliest and the
latest arc from each related pin, before and after, and the chip-level
timing of every port must be taken from the models of release 2.0.

6. Resets
=========

Each clock domain has its own active-low reset pin, which must be low over at
least two rising edges of its running clock. The transfer outputs (and
``ring_out``) fall at once, and the rest of the domain is reset on those edges.
Each pin is released through two flops on its own clock, so the chip needs no
timing relation between a reset's release and the clock. In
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
       registers return to their reset values, and so do the core side's
       handshake flops, through a synchronizer of their own on ``clk``. The
       core keeps running with its flush interval and counters.
     - The ring is served from the third rising edge of ``ring_clk`` after
       the pin. The core's flush interval then returns to the reset value
       of 32 cycles, so a configured interval must be written again.

``rst_n`` is the shader-core partition reset, which the rasterizer, the
depth unit and the shader core share, so a core reset discards work on both
sides of every core port.

``rast_ready``, ``warp_valid`` and ``dep_retest_valid`` are ANDed after
their flops with the core reset, so that the assertion of ``rst_n`` reaches
the pins at once. In release 2.0 the core reset synchronizer keeps one first
stage, which alone samples ``rst_n``, and has three copies of its second
stage, one for each of these outputs. Each copy and its gate stand beside
the output's pins, and the gate takes ``rst_n``, ``test_mode``, the first
stage and the copy, so it computes the same term as the synchronizer's
output (WFU Block Specification, section 14.6). Each copy samples the first
stage on the same edge as the second stage, so the three outputs are
released in the same cycle as the rest of the core, as in release 1.2. No
multicycle path is used. The release no longer runs through the reset tree
of the core's registers, so the latest arcs from ``clk`` of the three
outputs are 206 to 242 ps shorter at the slow corner (section 5.3). The
assertion now runs from the ``rst_n`` pin on the west edge to the three
gates on the north and east edges, so the arcs from ``rst_n`` are longer, at
453.2, 482.4 and 484.1 ps at the slow corner (section 5.2), against 392.4,
376.1 and 303.6 ps in release 1.2. The arc from ``ring_rst_n`` to
``ring_out`` is 262.7 ps, against 392.0 ps.

7. Scan
=======

Every flop outside the synchronizers is an ``SDFHx1`` scan flop, 12,843 in
all, in 16 core chains and one ring chain (``make doc-layout-figures``). The
15 flops of the synchronizers stay plain and lie outside every chain. They
are the 12 of release 1.2 and the three copies of the core reset
synchronizer's second stage (section 6). The chains are stitched by location
after the first global placement, and again by clock leaf once the clock
trees are built, so that nearly every link joins two flops on one leaf net
of the tree (WFU Block Specification, section 8). The core leaves are taken
from south to north and cut into 16 chains of equal length. Each chain
visits its leaves east along the lower half of its band and west along the
upper half, with the leaves under one parent net kept together, and takes
each leaf's flops nearest first. The ring chain is ordered in the same way.
In the layout of release 2.0, 12,361 of the 12,826 links join two flops on
one leaf, against 12,327 in release 1.2 (``make doc-layout-figures``).

Every chain ends on a flop that loads a value in reset. Where the stitching
moves a chain's end to such a flop, it joins the flop to the path towards
the scan output at the first pin that serves that output alone, past an
even number of inverters (WFU Layout Runs, run 21).

The chains of release 2.0 are stitched afresh on its own placement, so test
patterns must be made from its chain list, ``build/wfu/scan_chains.txt``,
which the clock tree stage writes. ``SDFHx1`` has only an inverted output,
so every flop of a chain inverts, and a chain with an odd number of flops
inverts the pattern from ``scan_in`` to ``scan_out``. The chains of release
2.0 are listed below, from that chain list. Chains 7 and 15 hold 799 flops
and invert, where in release 1.2 chains 4 and 5 did.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Chains
     - Ports
     - Clock
     - Flops each
     - Output inverted
   * - 0 to 6, 8 to 14
     - ``scan_in`` and ``scan_out`` bits of the same number
     - ``clk``
     - 798
     - no
   * - 7, 15
     - ``scan_in[7]``, ``scan_out[7]``, ``scan_in[15]``, ``scan_out[15]``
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
netlist and checked 1,828 output bits (``make check-scan``).

In the ``func`` mode ``scan_en`` and ``test_mode`` must be held at 0. Each
``scan_out`` bit then follows the last flop of its chain, which loads a
value in reset. Each ``scan_out`` bit is therefore known once both resets
have been applied, as the four-state reset check showed on the RTL and on
the final netlist (``make check-reset-x``). No chip logic should use
``scan_out`` outside test.

8. Power and IR Drop
====================

8.1 Power
---------

Power was measured at the typical corner in the ``func`` mode on the
testbench's workload run, with 3.375 mW added for each macro at full access
rate (WFU Block Specification, section 14.8). The run takes 8,614 ns. The
testbench steps in whole picoseconds, so its clock runs at 1.112 ns against
the 1.111 ns of the constraints, and the run lasts about 7,747 cycles. The
run of release 1.2 took 10,984 ns at 1.25 ns, 8,787 cycles. The same test
and seed take 1,040 cycles fewer at 900 MHz and carry 6,722 quads against
6,647, because the testbench times its ring traffic in nanoseconds, so the
core traffic meets it in other cycles. The two runs are therefore compared
by their energy a cycle, 74.4 pJ against 73.9 pJ (576.5 nJ and 649.5 nJ
over the runs). The figures of the recording sign-off of run 22 are listed
below against those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power at TT, 2.0
     - Power at TT, 1.2
   * - sequential cells
     - 11.29 mW
     - 9.93 mW
   * - clock network
     - 4.80 mW
     - 4.14 mW
   * - combinational cells
     - 3.40 mW
     - 2.77 mW
   * - macros, typical Liberty power
     - 20.43 mW
     - 18.29 mW
   * - macros, added for full access rate
     - 27.00 mW, 3.375 mW each
     - 24.00 mW, 3 mW each
   * - total
     - 66.92 mW
     - 59.13 mW

Leakage accounts for 1.20 mW of the total, against 1.17 mW. The cells and
the macros' Liberty power together draw 39.92 mW, 14% more than the
35.13 mW of release 1.2, against 12.5% more clock edges a second. The
activity comes from a simulation without cell delays, so glitch power is not
included. The macro power, and with it the total, is an estimate
(section 2.2).

8.2 IR Drop
-----------

Static IR drop was analysed at that power with ideal supplies at the 11 M9
straps of each net. The specification's limit is 2% of the supply on each
rail (WFU Block Specification, section 14.8). The results of the recording
sign-off of run 22 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Rail
     - Drop
     - Share
     - Worst point
   * - VDD
     - 7.30 mV
     - 1.04%
     - ``held_quads.banks[3].low_half.macro``, at (205.946, 23.328) um
   * - VSS
     - 6.58 mV
     - 0.94%
     - ``held_quads.banks[3].high_half.macro``, at (228.680, 22.944) um

Release 1.2 gave 0.93% on VDD and 0.84% on VSS at 3 mW for each macro, at
the same two points. The grid is unchanged, and the drop rose with the
power. The drop of the chip's own grid down to the block's M9 straps adds
to these figures, so the chip must keep its part within what is left of the
limit.

9. Memory Release
=================

The memory release withdraws ``fakeram_256x128``. At build time
``make macros`` lists the kit's SRAM and register-file macros, removes that
shape and nothing else, and writes the derived macro list. The list holds
17 shapes, each with its LEF and its typical Liberty view (``make
doc-layout-figures``), and the flow reads macro views only from it. Release
2.0 reads the same list as release 1.2. The list is a hand-off view
(section 2.1).

The pending-quad buffer is rebanked onto eight ``fakeram_256x64`` macros, two
for each of four banks, which is within the limit of ten (WFU Block
Specification, section 3.2). The capacity is unchanged, since
8 x 256 x 64 = 2 x 512 x 128 = 131,072 bits.

``make check-macro`` searches the derived macro list and every netlist, DEF
and GDS under the build folder, and fails if any of them holds the
withdrawn macro. ``make check-selftest`` shows that the check fails on a
netlist with the macro added. On the build of commit ``9630fec`` the check
searched 89 views and the list, and none held ``fakeram_256x128``.

10. East-Edge Pin Order
=======================

The warp bus leaves on the east edge above the macro row, facing the shader
core. From south to north the pins are ``warp_valid``, ``warp_ready``, then
``warp_data[0]`` to ``warp_data[575]`` in bit order, on M4 and M6 in turn.
Release 2.0 leaves this order unchanged.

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


The table of every east-edge pin, with its layer and position, was generated
from the layout of release 1.1 by ``make doc-pins`` and is included below.
Releases 1.2 and 2.0 leave it unchanged. ``make check-east-edge-pins``
writes the table again from the final layout of release 2.0 and finds it
equal to the included table, byte for byte. ``make check-pins`` compares the
final layout with the pin table of release 1.2,
``tests/cases/pin_table_1.2.txt``, and finds the outline, the 1,195 signal
pins in order on four edges, the 22 M9 supply straps and the eight macros
equal to it. The ``[frozen]`` check of the recording sign-off of run 22 starts from a DEF that the build writes from the same table, and
finds no change to the pins, the pin order or the outline. The pin order and
every pin's layer and position are therefore those of releases 1.0 to 1.2,
pin for pin.

.. include:: east_edge_pins.rst

The shader-core owner's acceptance of this pin order is one of the block's
exit criteria, and it is still open. It is the only one that waits on the
owner, and the project cannot record it itself.

11. Spare Cells and Metal-only ECOs
===================================

11.1 Release 2.1
----------------

Release 2.1 is the block of release 2.0 with spare cells placed in its
layout, so that a functional fix found late, or on silicon, can be made by
changing metal and vias only (WFU Block Specification, section 15). It keeps
the RTL, the function, the port budgets, the outline, the signal pins with
their places, layers, sizes and order, the M9 supply straps and the eight
macros of release 2.0, so it is a drop-in for releases 2.0 and 1.2. The
pin check against the pin table of release 1.2 and the ``[frozen]`` check
of the sign-off hold release 2.1 to this, as they hold release 2.0
(section 10). The figures of sections 1 to 10 are those of release 2.0.

The spares stand in 81 clusters of 13 cells, 1,053 cells and
127.5 um2 in all, 0.95% of the cell area, over the logic band
above the macro row and in the free corner at its west end. They are twice
as dense in each direction over the control units (the scoreboard, the
replay unit, the packer control, the ring registers and the reset corner)
as over the wide data registers. No cluster stands in a macro channel, next
to the pins or at the clock entry. Each cluster holds a NAND, a NOR, two
inverters, a buffer, an AND-OR, an OR-AND and an XOR gate, two scan flops,
one RVT delay cell and a tie cell of each polarity.

Every spare input is tied through its cluster's tie cells and every spare
output is open, so the spares lie outside the block's logic and add no
data path to any port. The 162 spare flops are sinks of the clock
trees, 158 on ungated leaves of ``clk`` and 4 on ``ring_clk``, and
lie on no scan chain. The chains are stitched again on the clock tree of
release 2.1, so test patterns must be made from its own chain list. The
spare instances are named ``spare_NNN_ROLE`` and their tie nets
``spare_NNN_high`` and ``spare_NNN_low``. They are don't-touch in the
block's layout database. A chip-level step that reads the netlist must keep
them as well, although they drive nothing, because a later metal-only ECO
of the block uses them in their places.

11.2 Layers of a Metal-only ECO
-------------------------------

A later metal-only ECO of the block changes only signal wires and vias on
M1 to M7. It never changes a cell, its master, place or orientation, the
taps, the fillers, the power grid, V7, M8, V8 or M9, the pins, the pin order
or the outline. The chip can therefore keep every base-layer mask and the
masks from V7 upwards of the block's area, and the abstract and the supply
pins stay as they are. The GDS, the netlist, the parasitics, the timing
models and the SDC views of such an ECO are new, and its integration notes
list every port whose timing model changes.

11.3 Timing Model Changes against 2.0
-------------------------------------

Release 2.1 is laid out afresh from detailed placement on, with a new clock
tree and new repair around the fixed spares, so its timing models can
change at every port that has an arc. The models of release 2.1 are
compared with those of release 2.0 (commit ``ffff8f6``) at each corner by
``scripts/timing_model_changes.py``, as in section 5.3, and
``make doc-port-changes`` writes the lists to ``doc/port_changes/2.1/``. The
lists name every port whose timing model changes, with its pin capacitance
and the earliest and the latest arc from each related pin. For an output
whose arc from a related pin moves, both arcs from that pin are listed, the
one that did not move too. The lists name 1,071 of the 1,195 ports at each
of the three corners, the same ports at all three, and no arc is added or
removed. At the slow corner 864 of them change their pin capacitance, by at
most 3.2 fF (``dep_retest_valid`` and ``rast_valid``, whose port buffers now
stand further from their pins). The largest changes at the slow corner
are 98 ps on the arcs of ``scan_out[4]``, which is timed in the shift mode
only, 77 ps and 50 ps on the latest arcs of the outputs ``rast_ready`` and
``warp_data``, and 81 ps and 51 ps on the earliest and latest checks of the
inputs ``rast_data[138]`` and ``dep_retire_valid[1]``.

The three outputs that the core reset gates are given below with both arcs
from ``clk`` and from ``rst_n``, in ps, with the release 2.0 figure first.

.. list-table::
   :header-rows: 1
   :widths: 14 18 11 11 11 11 12 12

   * - Port
     - Arc
     - Slow, 2.0
     - Slow, 2.1
     - Typical, 2.0
     - Typical, 2.1
     - Fast, 2.0
     - Fast, 2.1
   * - ``rast_ready``
     - earliest from ``clk``
     - 456.31
     - 392.23
     - 337.47
     - 295.81
     - 271.33
     - 242.52
   * - ``rast_ready``
     - latest from ``clk``
     - 866.29
     - 789.77
     - 610.92
     - 556.50
     - 466.63
     - 427.18
   * - ``rast_ready``
     - earliest from ``rst_n``
     - 403.72
     - 372.66
     - 280.78
     - 263.48
     - 209.03
     - 198.63
   * - ``rast_ready``
     - latest from ``rst_n``
     - 712.21
     - 700.81
     - 488.71
     - 478.93
     - 361.33
     - 350.61
   * - ``warp_valid``
     - earliest from ``clk``
     - 443.05
     - 429.77
     - 328.42
     - 319.97
     - 264.03
     - 258.24
   * - ``warp_valid``
     - latest from ``clk``
     - 896.70
     - 898.18
     - 630.94
     - 627.60
     - 482.99
     - 477.16
   * - ``warp_valid``
     - earliest from ``rst_n``
     - 411.11
     - 411.09
     - 287.17
     - 287.23
     - 215.01
     - 214.97
   * - ``warp_valid``
     - latest from ``rst_n``
     - 740.73
     - 741.76
     - 503.67
     - 504.00
     - 368.42
     - 368.56
   * - ``dep_retest_valid``
     - earliest from ``clk``
     - 461.91
     - 408.84
     - 341.05
     - 304.73
     - 274.24
     - 246.99
   * - ``dep_retest_valid``
     - latest from ``clk``
     - 846.17
     - 806.93
     - 599.08
     - 570.11
     - 461.90
     - 438.31
   * - ``dep_retest_valid``
     - earliest from ``rst_n``
     - 423.08
     - 407.49
     - 295.94
     - 285.09
     - 221.36
     - 213.09
   * - ``dep_retest_valid``
     - latest from ``rst_n``
     - 724.76
     - 711.15
     - 506.01
     - 495.83
     - 387.20
     - 380.70

12. Release 2.1.1
=================

12.1 Held Words of the Ring Crossing
------------------------------------

Release 2.1.1 is release 2.1 with the held words of the ring crossing kept
through either reset (WFU Block Specification, sections 5 and 6). A core
reset no longer reloads the held snapshot word, or lowers an acknowledge
that the ring side may still be sampling, and the core side of both
handshakes resets with ``ring_rst_n`` through a synchronizer of its own on
``clk``. At the ports the function is that of release 2.1, and a snapshot
under way at a core reset reads the counter before the reset or the cleared
counter (WFU Interface Specification, section 10). The outline, the signal
pins with their places, layers, sizes and order, the M9 supply straps, the
macros and the port budgets are those of releases 2.1, 2.0 and 1.2, and the
pin check and the ``[frozen]`` check of the sign-off hold release 2.1.1 to
them.

The block is laid out afresh from synthesis with the layout scripts of
release 2.1, so every mask of the block's area changes, and a chip that
held release 2.1 takes the whole layout of 2.1.1. The spares stand in 80
clusters of the same 13 cells, 1,040 cells and 126.0 um2, 0.93% of the cell
area, with 156 spare flops on ``clk`` and 4 on ``ring_clk``. The chains are
stitched again, so test patterns must be made from the chain list of
release 2.1.1. Sections 1 to 11 hold for release 2.1.1, but their figures
are those of releases 2.0 and 2.1.

12.2 Timing Model Changes against 2.1
-------------------------------------

The models of release 2.1.1 are compared with those of release 2.1 (commit
``dbbf68a``) at each corner, as in section 11.3, and
``make doc-port-changes`` writes the lists to ``doc/port_changes/2.1.1/``.
The lists name 1,153 of the 1,195 ports at each of the three corners. At
the slow corner 1,058 of them change their pin capacitance, by at most
7.8 fF (``scan_en``, from 15.1 to 7.3 fF). The largest arc changes at the
slow corner are 184 ps on the latest arc of ``scan_out[8]``, which is timed
in the shift mode only, 164 ps on the latest arc from ``rst_n`` to
``warp_valid``, which became faster, and 131 ps on the earliest arc of
``dep_retest_data[52]``.

``ring_rst_n`` gains one pair of arcs, a setup and a hold check against
``clk``, at every corner. They belong to the first stage of the pin's new
synchronizer on ``clk``, which samples the pin asynchronously, so the chip
needs no timing relation between ``ring_rst_n`` and ``clk``. The checks of
``ring_rst_n`` against ``ring_clk`` grow by 108 and 113 ps at the slow
corner, to 391.1 and 477.6 ps.

The three outputs that the core reset gates are given below with both arcs
from ``clk`` and from ``rst_n``, in ps, with the release 2.1 figure first.

.. list-table::
   :header-rows: 1
   :widths: 14 18 11 11 11 11 12 12

   * - Port
     - Arc
     - Slow, 2.1
     - Slow, 2.1.1
     - Typical, 2.1
     - Typical, 2.1.1
     - Fast, 2.1
     - Fast, 2.1.1
   * - ``rast_ready``
     - earliest from ``clk``
     - 392.23
     - 489.30
     - 295.81
     - 361.04
     - 242.52
     - 287.22
   * - ``rast_ready``
     - latest from ``clk``
     - 789.77
     - 864.74
     - 556.50
     - 611.52
     - 427.18
     - 470.36
   * - ``rast_ready``
     - earliest from ``rst_n``
     - 372.66
     - 420.18
     - 263.48
     - 293.09
     - 198.63
     - 218.66
   * - ``rast_ready``
     - latest from ``rst_n``
     - 700.81
     - 724.62
     - 478.93
     - 496.13
     - 350.61
     - 367.78
   * - ``warp_valid``
     - earliest from ``clk``
     - 429.77
     - 402.45
     - 319.97
     - 299.98
     - 258.24
     - 243.86
   * - ``warp_valid``
     - latest from ``clk``
     - 898.18
     - 778.23
     - 627.60
     - 551.53
     - 477.16
     - 425.96
   * - ``warp_valid``
     - earliest from ``rst_n``
     - 411.09
     - 284.53
     - 287.23
     - 201.33
     - 214.97
     - 153.24
   * - ``warp_valid``
     - latest from ``rst_n``
     - 741.76
     - 577.38
     - 504.00
     - 395.94
     - 368.56
     - 297.15
   * - ``dep_retest_valid``
     - earliest from ``clk``
     - 408.84
     - 371.83
     - 304.73
     - 281.80
     - 246.99
     - 232.13
   * - ``dep_retest_valid``
     - latest from ``clk``
     - 806.93
     - 740.24
     - 570.11
     - 527.65
     - 438.31
     - 410.15
   * - ``dep_retest_valid``
     - earliest from ``rst_n``
     - 407.49
     - 338.34
     - 285.09
     - 234.90
     - 213.09
     - 175.12
   * - ``dep_retest_valid``
     - latest from ``rst_n``
     - 711.15
     - 639.80
     - 495.83
     - 435.97
     - 380.70
     - 322.25

The chip-level timing of every port must be taken from the models of
release 2.1.1.
