.. ==========================================================================
.. 06_freeze_netlist.rst: last RTL changes and placed timing before freeze
.. ==========================================================================

=================================================
Run 06: Last RTL Changes and Placed Timing
=================================================

1. Purpose
==========

Three faults called for RTL changes before the freeze: the placed timing of
the run 05 netlist, a packer stall that one bench seed showed, and the
sign-off reference read of the RTL, which ran out of memory. Each change
was synthesized and placed with ``make layout-place`` at four threads, and
judged at detailed placement at the slow corner with scan flops, clock
gates, 5% OCV and 30 ps of setup uncertainty, with ideal clocks.

2. Netlists
===========

The netlists and their placed figures are listed below, in the order in
which they were built.

.. list-table::
   :header-rows: 1

   * - RTL commit
     - Change
     - Cells synthesized
     - WNS at global placement (ps)
     - WNS at detailed placement (ps)
     - TNS at detailed placement (ps)
   * - ``d8d349f``
     - netlist of run 05
     - 90,901
     - +71.5
     - -207.3
     - -7,342.9
   * - ``e58963d``
     - prefetch entry data without reset, warps close every older warp
     - 90,267
     - +79.0
     - +58.5
     - 0
   * - ``b21f4c1``
     - scoreboard tables packed
     - 88,347
     - +64.1
     - +78.7
     - 0

3. Findings
===========

3.1 Prefetch Entries
--------------------

On the run 05 netlist the worst placed path ran from the core reset
(``core_reset.stage_one``, or the ``rst_n`` pin under its delay bound)
through an AND3 that synthesis had made the select of the 384 prefetch entry
multiplexers of slot 0, then through a chain of ten buffers that the
timing-driven placement had strung along that select, into
``held_quads.prefetch_slots[0].entries[0].entry_q[21]``. The reset of the
entry data was folded into the multiplexer select. The entries are read only
while counted, so their data lost the reset and kept it on the late flags
only. Detailed placement then read +58.5 ps, with the worst path in an event
counter (``counters.counter[7].value[7]``).

3.2 Warp Closing
----------------

With ``OPEN_WARPS`` = 2, a full warp of one tile waited behind an older open
warp of the other tile until that warp's flush interval ran out, since warps
leave in age order. The workload run with seed 55 read 0.968 re-tests a
cycle. Closing a warp now closes every older warp, of either tile
(WFU Block Specification, section 4.6). Both Murphi models pass with the new
rule, the reference model follows it, and the tiles run gained a check that
fails on the old RTL. Seed 55 now reads 1.0, and seeds 1 to 40 of every
run pass.

3.3 Scoreboard Tables
---------------------

A generic read of the RTL, as the sign-off reference check makes it, took
the scoreboard's three 512-entry tables for memories with a write port for
each position, and was stopped by the out-of-memory killer at 37 GB. With
the tables as packed arrays, the scoreboard alone reads in 33 s and 1.4 GB.
Synthesis merged more logic, 88,347 cells against 90,267.

4. Result
=========

Detailed placement of the last netlist reads +78.7 ps of worst setup slack,
inside the bar of -62 ps (5% of the period). Its worst path ends at
``quad_intake.slot_pending[0][9]``. The scoreboard's worst path runs from
the beat register (``quad_intake.beat_buffer.out_data_q[260]``) through the
position compare and the count update into ``counts.late_count[1291]``
(position 322, bit 3), at +79.1 ps.
