.. ==========================================================================
.. 03_clock_tree.rst: hand-built trunk against the tree builder's tree
.. ==========================================================================

==================================
Run 03: Clock Tree Structure
==================================

1. Purpose
==========

The plan asks for a placed trunk from the south-west corner that ends in a
short H-tree, with the tree builder working below its taps. This run tried it
against the insertion and skew targets.

2. Result
=========

The trunk ran from the corner pin through five ``BUFx24`` SLVT buffers and two
branch buffers to eight taps. The project's clock check over every sink,
macro clock pins included, read the figures below at the slow corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Build time (s)
   * - placed trunk and H-tree, builder below the taps
     - 498
     - 187
     - 390
   * - builder's own tree from the corner, bounded skew
     - 268.5
     - 26.1
     - 45

With the trunk, branches behind the 57 clock gates arrived about 100 ps after
the ungated ones, because each gate and its own tree sit on top of the tap
tree and the builder does not balance gated against free branches below a
given net list. The trunk alone took about 170 ps, and clock tree repair only
moved the skew from 190 to 182 ps.

3. Decision
===========

The block uses the tree builder's own tree from the south-west corner, with
SLVT buffers, clock wires estimated at M5's resistance, a double-width and
double-spacing rule on the 25 root nets (routed on M6 and M7), and the macro
clock pins joined to the register tree at the registers' mean latency. Its
trunk takes 245 ps against the plan's 120 ps, and the local trees 78 ps
against 200 ps, so the total meets 350 ps while the plan's split is not met
as written.

4. Not Checked
==============

The trunk trial ran on an earlier netlist of the same size.
