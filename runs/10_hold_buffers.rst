.. ==========================================================================
.. 10_hold_buffers.rst: hold buffers of the closure layout by endpoint
.. ==========================================================================

============================================
Run 10: Hold Buffers by Endpoint and Stage
============================================

1. Purpose
==========

The final layout of run 09, the closure sign-off, holds 7,225 hold buffers,
against the 1,800 that the plan budgeted for the macro inputs. This run
counts them by the endpoint that each one pads and by the stage that
inserted it, so that a later recovery job knows where the area went. It is
analysis only. The flow was not changed, and no database was written.

2. Layout and Method
====================

The databases are those of ``make all`` at four threads from commit
``b1648b7``, the commit of run 09, built in the project's own build folder
and identical in its figures to the layout of run 09 (section 7).
``make layout-hold-report`` ran ``flow/checks/hold_buffers.tcl`` on them.

A hold buffer is an instance whose name begins with ``hold``. From each one
the script follows the nets forward through every buffer to the pins where
the chain ends, and sorts those pins into four classes: the scan input of a
flop (``SI``), an input of a ``fakeram_256x64`` macro, another data input of
a flop (``D``), and anything else. A buffer whose pins span classes is
counted once, in the first class of that order (70 buffers). Each buffer's
stage is the first stage database that holds its name, read from
``8_clock_tree`` to ``13_eco``.

Timing is at the fast corner in both modes, with the wires of the final
database extracted afresh.

3. Buffers by Endpoint
======================

The buffers and the distinct endpoints that they pad are listed below by
class.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Buffers per endpoint
   * - scan input
     - 5,173
     - 4,272
     - 1.21
   * - macro input
     - 188
     - 121
     - 1.55
   * - data input
     - 658
     - 557
     - 1.18
   * - other
     - 1,206
     - 786
     - 1.53
   * - total
     - 7,225
     -
     -

No chain of the class other ends on an output port or a clock gate. Every
one ends on a logic gate input, most often ``INVx1`` (366 pins), ``AND2x2``
(122) and ``AO332x1`` (204 over its inputs). Behind that logic, 1,036 of
these buffers reach 352 macro inputs, and the other 170 reach flop data
inputs only. About 1,220 buffers therefore serve the macros, within the
plan's budget, and most of the excess over it lies on the scan links.

4. Buffers by Stage
===================

The buffers are listed below by the stage that inserted them and by class.

.. list-table::
   :header-rows: 1

   * - Stage
     - Scan input
     - Macro input
     - Data input
     - Other
     - Total
   * - ``9_repair``
     - 3,371
     - 153
     - 150
     - 1,051
     - 4,725
   * - ``10_global_route``
     - 718
     - 12
     - 297
     - 96
     - 1,123
   * - ``13_eco``
     - 1,084
     - 23
     - 211
     - 59
     - 1,377
   * - total
     - 5,173
     - 188
     - 658
     - 1,206
     - 7,225

The clock tree, detailed routing and finishing stages inserted none, and no
later stage removed a buffer that an earlier one had inserted. The stage
logs agree exactly. The repair stage reports 36 hold buffers from its setup
round and 4,689 from its hold round, global routing 23, 2 and 1,098, and
the ECO stage 1,377. Of all buffers, 1,922 are ``BUFx4`` and 5,303 are
``BUFx2``. The kit's delay cells (``HB1xp67`` to ``HB4xp67``) match the
flow's dont-use pattern ``*xp*_ASAP7*``, so repair pads with plain buffers.

5. Scan Links at the Fast Corner
================================

Every flop's scan input was timed at the fast corner in the ``shift`` mode.
The links are listed below by whether they carry hold buffers. Skew is the
capture clock's early latency less the launch clock's. The derate spread is
what the hold check adds on top of it: the capture clock's late latency,
less the reconvergence credit, less the launch latency.

.. list-table::
   :header-rows: 1

   * - Links
     - Count
     - From a scan port
     - Mean skew (ps)
     - Largest skew (ps)
     - Mean derate spread (ps)
     - Mean length (um)
     - Mean hold slack (ps)
   * - with hold buffers
     - 4,272
     - 17
     - 0.2
     - 10.2
     - 11.2
     - 1.8
     - 25.2
   * - without
     - 8,537
     - 0
     - -0.1
     - 6.2
     - 1.2
     - 1.9
     - 21.7

Lines from the report of one scan link with three buffers, the last
inserted by the ECO stage, are shown below.

.. code-block:: text

   145.5  ^ quad_intake.beat_buffer.skid_data_q[158]$_SDFF_PP0_/CLK
   172.7  v quad_intake.beat_buffer.skid_data_q[158]$_SDFF_PP0_/QN
   190.2  v hold20541/Y (BUFx4_ASAP7_75t_R)
   202.8  v hold20542/Y (BUFx2_ASAP7_75t_R)
   214.8  v hold27509/Y (BUFx2_ASAP7_75t_R)
   214.8    data arrival time
   175.7    clock network delay (propagated)
   -9.5     clock reconvergence pessimism
   7.4      library hold time
   31.3     slack (MET)

Lines from the report of a macro write data input, whose two buffers sit
behind an inverter, are shown below.

.. code-block:: text

   146.2  ^ held_quads.write_buffers[2].entry_q[85]$_SDFF_PP0_/CLK
   180.0  v held_quads.write_buffers[2].entry_q[85]$_SDFF_PP0_/QN
   197.0  ^ _092783_/Y (INVx3_ASAP7_75t_R)
   225.9  ^ hold18827/Y (BUFx2_ASAP7_75t_R)
   247.0  ^ hold18828/Y (BUFx2_ASAP7_75t_R)
   250.2  ^ held_quads.banks[2].high_half.macro/wd_in[21]
   170.2    clock network delay (propagated)
   50.0     library hold time
   29.5     slack (MET)

The worst hold slack over both modes at both corners was +10.5 ps, as the
flow recorded for this layout.

6. Meaning for a Recovery
=========================

Nearly three quarters of the buffers pad scan links between neighbouring
flops, about 2 um apart. Clock skew is not their cause, because it is below
1 ps on average for buffered and unbuffered links alike. A link at the fast
corner has about 30 ps of clock to output against 10 ps of uncertainty, 7 ps
of library hold time, the repair margin of 10 ps and the derate spread. The
buffered links see a spread of 11.2 ps on average against 1.2 ps on the
others, so their two flops share less of the clock tree and get less
reconvergence credit. The buffered links now end 25.2 ps above zero on
average, about one ``BUFx2`` delay more than the margin asks.

A recovery job can therefore order each chain within the leaves of the clock
tree, so that linked flops share their last clock buffer, and then take out
the buffers that a link no longer needs. Trimming a buffer where the link
keeps more than the margin needs no change of the chains, and allowing the
kit's delay cells for hold repair alone would pad with less area than
``BUFx4``. The macro inputs keep their padding, because their 50 ps hold
time rests on the typical-only view of the macro and stays an estimate.

The same count on the layout of run 08 gave 6,562 buffers (4,997 on scan
inputs, 112 on macro inputs, 436 on data inputs and 1,017 other), so the
split is a property of the flow, not of one layout.

7. Not Checked
==============

Hold at the slow corner and setup were not reported. No buffer was removed
in trial, so the savings above are estimates. The layout counted here was
built beside run 09 from the same commit at the same thread count, and its
flow figures equal those of run 09's layout. The count was not repeated on
run 09's own database. Chains are followed through cells whose names begin
with ``BUF`` or ``HB``, and behind a logic gate every register that the
logic feeds is counted, whether or not the padded path leads there.
