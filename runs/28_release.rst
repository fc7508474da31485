.. ==========================================================================
.. 28_release.rst: release run of release 2.1
.. ==========================================================================

==============================
Run 28: Release Run of 2.1
==============================

1. Purpose
==========

This run checks release 2.1 against the release bars: one ``make signoff``
from a fresh clone of the release commit ``dbbf68a`` beside the lock, with an
empty build folder, four layout threads and twelve sign-off cores, and with
``--release`` given to the sign-off command, which then also compares the
run's figures with those that run 27 recorded in ``runs/signoff.csv``.
``dbbf68a`` differs from run 27's commit ``48666e7`` by run records, the
README, the picture and ``runs/signoff.csv``, none of which changes what
``make`` builds.

A first attempt from the same commit was stopped by a machine shutdown
while the sign-off command ran, with no check failed by then; it left no
record. This run is a second attempt from a new clone and an empty build
folder, on a machine on which the layout took 326 s against run 27's
594 s. During its first six minutes, ``make`` of the recording commit
``48666e7`` ran beside it, at four threads in a clone and build folder of
its own, to give the layout of run 27 again for the comparison in section 3.

2. Result
=========

``make signoff`` passed; its steps took 2,782 s (46 minutes). Its summary
is shown below.

.. code-block:: text

   sign-off of release 2.1 at dbbf68a72cffebbd1a5b849fe80d8a224ac0337e, 4 layout threads, 12 sign-off cores
   build              PASS    326 s  build/wfu/checks/signoff/build.log
   equivalence        PASS     98 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     11 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      2 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     16 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      1 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      1 s  build/wfu/checks/signoff/reset-x.log
   timing-model       PASS      4 s  build/wfu/checks/signoff/timing-model.log
   hold-buffers       PASS     17 s  build/wfu/checks/signoff/hold-buffers.log
   spare-cells        PASS      7 s  build/wfu/checks/signoff/spare-cells.log
   pin-order          PASS      0 s  build/wfu/checks/signoff/pin-order.log
   pins               PASS      4 s  build/wfu/checks/signoff/pins.log
   sign-off           PASS   2295 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu_900mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed (3 of 3 items), and the record check compared the
run's 19 figures with the ``wfu_900mhz`` rows of ``runs/signoff.csv`` and
passed (19 of 19): every figure matched run 27's, among them setup
+37.8 ps, hold +11.8 ps, 67.034 mW, 53,894 timed endpoints and 88,131
synthesized cells. Every own check passed with the figures of run 27:
``clk`` insertion 266.7 ps and skew 23.9 ps over 12,945 sinks, ``ring_clk``
129.6 ps and 6.7 ps over 83 sinks, clock pin slew 44.0 ps at TT, 162 spare
flops among the sinks (158 on ``clk``, 4 on ``ring_clk``), 2,505 hold
buffers, 1,053 spare cells in 81 clusters at 0.95% of the cell area with no
control-unit register farther than 20 um and no register farther than
40 um from a cluster, and the timing model within 1.11 ps of the block.
The flow's own report of the final stage reads 102,471 cells, 55.27%
utilization, 2.15% SLVT, setup +26.2 ps and hold +12.4 ps, as in run 27.

3. Layout Against Run 27
========================

The build folder of run 27 did not survive the machine's restart, so the
layout of run 27 was made again by ``make`` from a fresh clone of
``48666e7`` with an empty build folder and four threads, and compared with
this run's by SHA-256 digest. The synthesized netlist, the final DEF and
netlist, the LEF abstract, the Liberty views and SPEF of the three corners,
the view netlist, the functional and shift SDC, the macro list and the
layout picture are equal byte for byte. The GDS files have the same size
and differ in 796 bytes, all in the dates of the library and structure
header records: with the dates of those 199 records cleared, the two
digests are equal (a short scratch script read the records; it is not
committed).

4. Self-Tests
=============

After the sign-off, ``make selftest`` ran once in this run's clone and build
folder, at four threads, and passed in 374 s: each of its nine cases gave
its check a bad copy of its input, and each check failed as it must. The
withdrawn-macro check failed on a netlist holding the withdrawn macro; the
floorplan and scan check on a signal pin moved off its place
(``warp_data[0]``) and on a functional flop taken off its chain; the clock
check on a delayed sink (549.3 ps of insertion against the limit of
350 ps); the timing model check on a model whose ``rast_ready`` arc was
made 100 ps slower (105.4 ps apart from the block); the final-netlist
equivalence check on a netlist with one gate in the cone of ``ring_out[0]``
swapped for its dual, where it found the difference; the
hold-buffer check on a limit of 100 (2,505 buffers); the pin check on a
moved signal pin; and the port-change comparison listed the 14 changes of
its hand-written models and refused the model that is cut off. This is
the first run of the equivalence case on the 2.1 layout.

5. Not Checked
==============

The DRC deck samples 77 of 384 windows, and the RTL proof settles 19 of
12,858 registers' next states, as in run 27. ``.ci/run`` did not run
beside this run.
