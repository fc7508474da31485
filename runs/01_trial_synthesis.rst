.. ==========================================================================
.. 01_trial_synthesis.rst: first synthesis and the open-warp count
.. ==========================================================================

==================================
Run 01: Trial Synthesis
==================================

1. Purpose
==========

The first synthesis of the full RTL counts the cells and sets ``OPEN_WARPS``,
which the plan fixes at the value whose cell count lies nearest 50,000.

2. Result
=========

Synthesis ran at the slow corner with LVT, RVT and SLVT libraries, the
``func`` constraints at 1.25 ns and registers kept. The parameter was set at
the read, with the RTL unchanged. Counts include the eight macros.

.. list-table::
   :header-rows: 1

   * - ``OPEN_WARPS``
     - Cells
     - Registers
     - Slack by the synthesis estimate
   * - 2
     - 90,351
     - 12,814
     - met, +7 ps
   * - 3
     - 93,587
     - 13,258
     - missed by 204 ps
   * - 4
     - 95,851
     - 13,702
     - missed by 173 ps

A first set on the RTL as it first elaborated gave 105,326, 112,395 and
117,356 cells. The scoreboard then held a four-bit bound, a live bit and a
per-entry comparison, and it took 59% of the gates. Storing the bound as a
three-bit distance and dropping the comparison removed about 8,000 cells. The
same RTL at a relaxed 5 ns period gave 94,597 cells at ``OPEN_WARPS`` = 3, so
the count is set by the structure and not by timing pressure.

3. Decision
===========

``OPEN_WARPS`` is 2. No value comes near the plan's 50,000 cells, because the
scoreboard alone holds 512 positions with their update logic (about 45,000
cells). All three values stay under the ceiling of 100,000 cells.

After the division-free loops and in-range indexing, the same synthesis gave
90,901 cells and 12,821 registers at ``OPEN_WARPS`` = 2, met by 11 ps, and
92,358 cells at 3, missed by 172 ps in the packer.

4. Not Checked
==============

The counts rest on the synthesis estimate of wires. Timing after placement
is in run 02.
