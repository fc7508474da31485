.. ==========================================================================
.. 23_release.rst: release run of release 2.0
.. ==========================================================================

==============================
Run 23: Release Run of 2.0
==============================

1. Purpose
==========

This run checks release 2.0 against the release bars: one ``make signoff``
from a fresh clone of the release commit ``ffff8f6`` beside the lock, with an
empty build folder, four layout threads and twelve sign-off cores, and with
``--release`` given to the sign-off command, which then also compares the
run's figures with those that run 22 recorded in ``runs/signoff.csv``.
``ffff8f6`` differs from run 22's commit ``02d295c`` by run records, the
README, the picture and ``runs/signoff.csv``, none of which changes what
``make`` builds. ``.ci/run`` on a clean clone of the same commit ran beside
this run's build and passed in 710 s.

2. Result
=========

``make signoff`` passed; its steps took 6,150 s (103
minutes). Its summary is shown below.

.. code-block:: text

   sign-off of release 2.0 at ffff8f68e9c1f517d4920346939bfcc71d4ffd81, 4 layout threads, 12 sign-off cores
   build              PASS    844 s  build/wfu/checks/signoff/build.log
   equivalence        PASS    239 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     18 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      5 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     39 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      2 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      1 s  build/wfu/checks/signoff/reset-x.log
   timing-model       PASS     10 s  build/wfu/checks/signoff/timing-model.log
   hold-buffers       PASS     33 s  build/wfu/checks/signoff/hold-buffers.log
   pin-order          PASS      1 s  build/wfu/checks/signoff/pin-order.log
   pins               PASS      7 s  build/wfu/checks/signoff/pins.log
   sign-off           PASS   4951 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu_900mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: PASS

The lock check passed (3 of 3 items), and the record check compared the
run's 19 figures with the ``wfu_900mhz`` rows of ``runs/signoff.csv`` and
passed: every figure matched run 22's, among them setup +39.7 ps, hold
+11.1 ps, 66.922 mW and 88,131 synthesized cells. Every own check passed
with the figures of run 22. The final DEF and netlist equal run 22's byte
for byte, and so do the LEF abstract, the Liberty views of the three
corners, the slow SPEF, the view netlist and the functional SDC.

3. Not Checked
==============

The self-tests of the own checks did not run in this run. The views were
compared with run 22's by digest and ``cmp`` for the files named above; the GDS and the other SPEF and SDC views were not compared.
