.. ==========================================================================
.. 31_release.rst: release run of release 2.1.1
.. ==========================================================================

================================
Run 31: Release Run of 2.1.1
================================

1. Purpose
==========

This run checks release 2.1.1 against the release bars: one
``make signoff`` from a fresh clone of the release commit ``402c62b`` beside
the lock, with an empty build folder, four layout threads and twelve
sign-off cores, and with ``--release`` given to the sign-off command, which
then also compares the run's figures with those that run 30 recorded in
``runs/signoff.csv``. ``402c62b`` differs from run 30's commit ``cf8d824``
by run records, the README, the integration notes, the port change lists,
the picture and ``runs/signoff.csv``, none of which changes what ``make``
builds. Nothing else ran on the machine during the run.

2. Result
=========

``make signoff`` passed; its steps took 2,713 s (45 minutes). Its summary
is shown below.

.. code-block:: text

   sign-off of release 2.1.1 at 402c62b963112b1e5e27d02fccece7f9fcf19994, 4 layout threads, 12 sign-off cores
   build              PASS    327 s  build/wfu/checks/signoff/build.log
   equivalence        PASS     92 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     13 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      2 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     18 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      1 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      1 s  build/wfu/checks/signoff/reset-x.log
   reset-handshake    PASS      3 s  build/wfu/checks/signoff/reset-handshake.log
   timing-model       PASS      5 s  build/wfu/checks/signoff/timing-model.log
   hold-buffers       PASS     16 s  build/wfu/checks/signoff/hold-buffers.log
   spare-cells        PASS      8 s  build/wfu/checks/signoff/spare-cells.log
   pin-order          PASS      0 s  build/wfu/checks/signoff/pin-order.log
   pins               PASS      4 s  build/wfu/checks/signoff/pins.log
   sign-off           PASS   2223 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu_900mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed (3 of 3 items), and the record check compared the
run's 19 figures with the ``wfu_900mhz`` rows of ``runs/signoff.csv`` and
passed (19 of 19): every figure matched run 30's, among them setup
+39.5 ps, hold +11.9 ps, 67.358 mW, 53,890 timed endpoints and 89,476
synthesized cells. Every own check passed with the figures of run 30.

3. Equal to the Recording Run
=============================

The final DEF, the final netlist, the chain list, the LEF, the view
netlist, the Liberty and SPEF files of the three corners, the two SDC views
and the macro list of this run equal those of run 30 byte for byte. The GDS
files differ only in the dates of their 200 library and structure header
records; with those dates cleared, the two files are equal. The comparison
used a short scratch script that is not part of the project.

4. After the Run
================

``make selftest`` ran once on this run's build at four threads and passed
in 339 s: each of its ten cases failed its check on the bad copy, the
equivalence case with ``Found difference for PO: ring_out[0]`` and the
crossing reset case on the 2.1 crossing. ``.ci/run`` on a clean clone of
``402c62b`` with an empty ``HOME`` passed in 368 s, after this run had
ended.

5. Not Checked
==============

As in run 30: the DRC deck samples 77 of 384 windows, and macro timing,
power and IR drop rest on the typical-only macro view.
