.. ==========================================================================
.. 07_second_signoff.rst: whole sign-off on the frozen netlist
.. ==========================================================================

===============================================
Run 07: Whole Sign-off on the Frozen Netlist
===============================================

1. Purpose
==========

The second whole sign-off run, in both modes at the slow, typical and fast
corners, on the layout of the frozen RTL (commit ``b21f4c1``) with the new
supply grid, the slew margin in repair and the ECO stage at the end of the
flow. It also judged for the first time the constraint checks whose audit
had run out of time in run 05.

2. Layout
=========

The layout was built by ``make all`` at four threads from the RTL of commit
``b21f4c1`` and the flow of commit ``c838802``, with the configuration of
commit ``84bab51``. The flow's own figures at each stage were the ones below,
with setup at the slow corner and hold at the fast corner in both modes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - WNS (ps)
     - Hold (ps)
   * - synthesis
     - 88,347
     - 
     - 12.4%
     - 
     - 
   * - detailed placement
     - 100,003
     - 53.8%
     - 9.2%
     - +78.7
     - +23.8
   * - repair after the clock tree
     - 104,262
     - 55.0%
     - 3.1%
     - +47.1
     - +9.5
   * - global route, no overflow
     - 105,132
     - 55.2%
     - 2.5%
     - +20.3
     - +10.0
   * - detailed route, 0 router violations
     - 105,132
     - 55.2%
     - 2.5%
     - +20.0
     - +9.9
   * - finish, extracted with via resistance
     - 105,132
     - 55.2%
     - 2.5%
     - +29.7
     - +4.5
   * - ECO stage, extracted
     - 106,490
     - 55.5%
     - 2.4%
     - +29.7
     - +11.0

3. Result
=========

The run's result for each check is listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - lock, design, size, structure, placement, grid, macros, routing, lvs
     - pass
     - 160 reserved outputs and 16 unread sequence bits listed
   * - bench, coverage, gatesim, mutants
     - pass
     - lines 99.9%, branches 99.3%; mutants 30 of 30 and 19 of 20; survivor
       96, bit 2 of the P count when both quads of a beat join one position
   * - equiv, rtl
     - pass
     - 12,872 of 39,802 compare points rest on 20,000 random cycles
   * - crossings
     - pass
     - the resets are listed as other, with their reason
   * - power, ir
     - pass
     - 59.09 mW at TT on the workload run; drop 0.93% on VDD, 0.84% on VSS
   * - slack, parasitics, corners
     - pass
     - setup +48.0 ps, hold +10.9 ps over both modes and three corners
   * - drc
     - pass
     - no marker in a judged rule; 50,711 markers in 14 rules that stock
       blocks break too are not judged
   * - clocks, constrained, exceptions
     - pass
     - each mode's audit at the slow corner took about an hour
   * - electrical
     - fail
     - 17 pins over the 0.32 ns slew limit, worst 0.352 ns on
       ``rebuffer678/A``, in both modes
   * - sdc
     - fail
     - shift mode: 384 input and 563 output ports with delays that no port
       budget of the configuration gives

4. Findings
===========

The pins over the slew limit sit on the buffer trees of ``scan_en`` and
``test_mode``. Both ports are held by case analysis in each mode, so the
timer carries no slew along their nets and no repair round of the flow saw
them. The ECO stage now runs one more design repair with both ports free
and then sets their values again (commit ``a2190ca``).

The shift-mode constraints gave the functional ports half a shift cycle of
input and output delay, so that the audit no longer traced every port bit
twice. The audit then finished in about an hour, as in the functional
mode, but the locked port budgets of those ports cover only the functional
mode. The configuration gives them a shift-mode budget of the same half
cycle (commit ``fea4ab9``).
