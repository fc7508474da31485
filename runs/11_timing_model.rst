.. ==========================================================================
.. 11_timing_model.rst: slow timing model read back at the ports
.. ==========================================================================

============================================
Run 11: Timing Model Read Back at the Ports
============================================

1. Purpose
==========

The slow-corner Liberty model is a hand-off view. This run times it as a
cell of a small top, under the block's own port budgets, and compares its
setup and hold slack at the ports with that of the routed block. It ran
``flow/views_check.tcl`` first on the layout of run 08, where three output
interfaces disagreed, and then, after the fix of section 5, on the layout
of run 09, where every interface agrees within 1.2 ps.

2. Method
=========

The block side reads the final database, the flow's slow-corner parasitics
and the functional constraints, one corner in the session. The parasitics
are read before the constraints, as at sign-off, so that the reference
registers of the port budgets are chosen on extracted wires, and once more
behind the loads that the constraints set. The registers chosen on the
layout of run 08 and their clock arrival are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Early (ps)
     - Late (ps)
   * - ``clk``
     - ``packer.output_buffer.skid_data_q[51]``
     - 211.84
     - 251.28
   * - ``ring_clk``
     - ``node.data_expected``
     - 110.61
     - 127.44

The model side generates a top that instantiates ``wfu`` with every port of
the model brought to a top port of the same name, so that the functional
constraints apply unchanged. The model counts every arc from its clock pin.
Its setup and hold values hold the whole insertion delay with the derates
of the constraints, and its clock pin carries the earliest and latest
insertion (202.7 ps and 240.6 ps at zero slew) as clock tree arcs, which
the timer does not add to any path. Its clock-to-output arcs are not
derated, so the constraints' derates are applied to the model as to any
cell. The model was written without the driving cell, and the top drives
``clk`` with the same buffer as the block does.

A Liberty model cannot see the reference register, so the constraints are
read as before the clock tree and each budget is then moved onto a virtual
copy of its clock whose early and late source latency are the reference
register's arrival from the table above. The budgets read on the model are
compared port for port with the block's, and the check stops if they
differ.

Each interface is the ports of one name prefix and direction. Inputs are
timed to registers on their own clock and outputs from registers on their
own clock, so that the reset bounds and the bounds between the two clocks
stay out.

3. Result on the Layout of Run 08
=================================

The per-interface worst slack of the model and of the block is listed
below, in ps at SS, with the check's verdict at a tolerance of 5 ps. The
block figures leave out the pessimism that the launching register shares
with the reference register, for the reason given in section 4.1. The last
two columns give the block's slack with that credit, as the block is signed
off.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 12 12 10 12 12 10 12 12 10

   * - Interface
     - Direction
     - Ports
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Block setup, credited
     - Block hold, credited
     - Verdict
   * - ``rast_``
     - input
     - 321
     - 150.06
     - 150.12
     - -0.06
     - 51.62
     - 51.67
     - -0.06
     - 150.12
     - 51.67
     - pass
   * - ``dep_``
     - input
     - 78
     - 232.92
     - 233.09
     - -0.17
     - 63.58
     - 63.65
     - -0.07
     - 233.09
     - 63.65
     - pass
   * - ``warp_``
     - input
     - 1
     - 181.26
     - 181.32
     - -0.07
     - 63.75
     - 63.75
     - 0.01
     - 181.32
     - 63.75
     - pass
   * - ``ring_``
     - input
     - 16
     - 4528.55
     - 4528.33
     - 0.22
     - 38.58
     - 39.18
     - -0.60
     - 4528.33
     - 39.18
     - pass
   * - ``rast_``
     - output
     - 1
     - 317.86
     - 325.62
     - -7.77
     - 217.51
     - 218.41
     - -0.90
     - 339.31
     - 232.11
     - fail
   * - ``dep_``
     - output
     - 145
     - 217.88
     - 233.58
     - -15.69
     - 64.01
     - 64.08
     - -0.07
     - 247.27
     - 83.10
     - fail
   * - ``warp_``
     - output
     - 577
     - 296.80
     - 307.96
     - -11.16
     - 63.86
     - 63.92
     - -0.06
     - 321.65
     - 82.95
     - fail
   * - ``ring_``
     - output
     - 16
     - 4363.68
     - 4368.19
     - -4.51
     - 94.98
     - 94.51
     - 0.47
     - 4375.03
     - 108.00
     - pass

The check ended as below.

.. code-block:: text

   dep    output   145     217.88    233.58  -15.69      64.01     64.08   -0.07     247.27     83.10  FAIL
   rast   output     1     317.86    325.62   -7.77     217.51    218.41   -0.90     339.31    232.11  FAIL
   warp   output   577     296.80    307.96  -11.16      63.86     63.92   -0.06     321.65     82.95  FAIL
   timing model check: 3 interfaces differ by more than 5.0 ps

The same top, with its constraints written out by hand, timed in plain
OpenSTA gave the same model figures to the hundredth of a picosecond.

4. Diagnosis
============

4.1 Reference Register
----------------------

With the reference register, an output path gets back the pessimism of
the clock path that its launching register shares with the reference
register, 13.7 ps on the worst ``warp_data`` path, which shares the tree
down to ``clkbuf_leaf_0_clk``. Input paths get no such credit. A model
holds the launching clock path whole, so it cannot earn the credit, and the
credited block figures stand 6.8 to 19.0 ps above the plain ones. That
credit rests on a register that no neighbour sees, so the comparison is
made without it and the credited figures are reported beside.

4.2 Outputs Gated by the Reset
------------------------------

The three output interfaces that fail are each set by their handshake bit
(``rast_ready``, ``warp_valid``, ``dep_retest_valid``), which is ANDed after
its flop with the core reset, and ``ring_out`` is ANDed with the ring reset
in the same way. Their worst path starts at the core reset synchronizer.
The data bits of the same interfaces agree, as listed below (setup slack in
ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Model
     - Block
     - Difference
   * - ``dep_retest_data``
     - 272.36
     - 272.74
     - -0.38
   * - ``warp_data``
     - 385.88
     - 386.26
     - -0.38
   * - ``dep_retest_valid``
     - 217.88
     - 233.58
     - -15.70
   * - ``warp_valid``
     - 296.80
     - 307.96
     - -11.16
   * - ``rast_ready``
     - 317.86
     - 325.62
     - -7.76

The reset synchronizer's output was written as ``test_mode ? rst_n_in :
(stage_one & stage_two & rst_n_in)``, and synthesis mapped it to one AO32
cell that takes ``rst_n`` on two inputs, once in each term. The model
writer times such inputs as switching together on every arc through the
gate, because a model cannot show which of its pins switch as one. In the
block session the same setting moves the synchronizer path by 1 ps only.
The late rising clock-to-output arcs of the gated outputs therefore carry
an allowance that the block's own path does not have. The late arcs at zero
clock slew and no external load are compared below with the block's path in
the writer's own session (ps, not derated).

.. list-table::
   :header-rows: 1

   * - Output
     - Model arc
     - Block path
     - Allowance
   * - ``dep_retest_valid``
     - 652.67
     - 637.47
     - 15.20
   * - ``warp_valid``
     - 624.78
     - 613.80
     - 10.98
   * - ``rast_ready``
     - 605.31
     - 597.61
     - 7.70

The falling and early arcs agree within 1.3 ps, so hold agrees. A model
written with these inputs timed one at a time matched the block within
0.7 ps on the gated outputs, but read ``ring_in`` setup 6.1 ps above the
block, so the writer's default was kept and the cause was removed in the
design instead.

4.3 Causes Ruled Out
--------------------

Both sessions derate the whole launch path by 5%, and the data bits, which
pass the same clock tree, agree within 0.4 ps. The synchronizer flop has
the latest clock arrival among the launching registers of each gated
output, so a model that took the latest clock and the longest data from
different registers would add nothing on ``dep_retest_valid``. The top's
clock pin sees 20.4 ps of slew against 20.7 ps in the block, worth under
0.1 ps. The clock driving cell is not counted into the model, which was
written from constraints without it, and only the slow corner was loaded in
either session. The parasitics were annotated before the slack was read.

5. Fix and Result on the Layout of Run 09
=========================================

The synchronizer's output is now written as ``rst_n_in & (test_mode |
(stage_one & stage_two))``, the same function with the pin entering the
gate once (commit ``e057020``). The block was synthesized and laid out
again, and the check then passed on every interface, as listed below from
the timing model step of run 09 (ps at SS).

.. code-block:: text

   interface direction ports   model su  block su    diff   model ho  block ho    diff  shared su shared ho
   dep    input     78     220.73    220.87   -0.14      66.18     66.25   -0.06     220.87     66.25  PASS
   rast   input    321     202.30    202.34   -0.04      59.99     60.04   -0.05     202.34     60.04  PASS
   ring   input     16    4492.08   4492.16   -0.08      48.05     48.61   -0.56    4492.16     48.61  PASS
   warp   input      1     143.13    143.15   -0.03      80.71     80.74   -0.03     143.15     80.74  PASS
   dep    output   145     143.90    144.27   -0.37      69.27     69.35   -0.08     159.06     84.14  PASS
   rast   output     1     177.54    177.94   -0.39     150.28    150.36   -0.08     192.73    165.15  PASS
   ring   output    16    4416.93   4418.11   -1.18      93.23     92.86    0.37    4425.09     99.84  PASS
   warp   output   577     113.29    113.65   -0.36      67.98     68.05   -0.07     128.44     82.84  PASS

The figures before and after the fix are compared below, as the difference
of the model's setup slack from the block's in ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Run 08 layout
     - Run 09 layout
   * - ``rast_`` output
     - -7.77
     - -0.39
   * - ``dep_`` output
     - -15.69
     - -0.37
   * - ``warp_`` output
     - -11.16
     - -0.36
   * - ``ring_`` output
     - -4.51
     - -1.18
   * - every input
     - -0.17 to +0.22
     - -0.14 to -0.03

The worst output slacks are lower on the new layout than on the old one
(``warp_valid`` at 113.7 ps against 308.0 ps). The worst path still starts
at the first reset synchronizer flop and now runs through the reset's
buffer tree to the output gates. It is met with margin, and sign-off judged
it in run 09.

6. Failing Inputs
=================

A copy of the model with the setup values of ``warp_ready`` raised by 20 ps
failed on that interface, as listed below. A missing block table, a missing
model and an unknown side each stopped the script with an error.

.. code-block:: text

   warp   input      1     161.26    181.32  -20.07      63.75     63.75    0.01     181.32     63.75  FAIL
   timing model check: 4 interfaces differ by more than 5.0 ps

7. Not Checked
==============

The typical and fast models, the ``shift`` mode, the reset pins' bounds, the
scan ports and the bounds between the two clocks were not compared. The
model writer leaves out exceptions with ``-through`` or ``-to``, which no
port budget uses. The model was compared with the flow's own session of the
routed block, not with sign-off's figures. Sign-off extracts the wires
itself and chose another reference register (``counts.late_count[935]``,
at 233.40 ps against 231.56 ps in the block session of run 08), and its
port figures lay up to 29 ps from the block session on the layout of
run 08. The failing input of section 6 was made from the model of run 08.
