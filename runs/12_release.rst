.. ==========================================================================
.. 12_release.rst: release run of version 1.0
.. ==========================================================================

===============================
Run 12: Release Run of 1.0
===============================

1. Purpose
==========

The release run applies the sign-off command's release bars, under which
nothing may be open and every figure must match ``runs/signoff.csv``. It is
``make signoff`` from a fresh clone of the release commit ``aad46e7``, with
an empty build folder, four layout threads and twelve sign-off cores, and
with ``--release`` given to the sign-off command. The clone stood beside the
lock, so the lock was compared this time.

2. Release Commit
=================

Commit ``aad46e7`` is the commit of run 09, ``b1648b7``, with the figures
that run 09 recorded in ``runs/signoff.csv``. A recording run and a release
run must be two runs, since the release bars compare the figures with the
record, so run 09 could not serve as the release run. The commits on main
after ``aad46e7`` change documents and run records only, so their build
inputs equal those of this run.

3. Result
=========

``make signoff`` passed in 6,664 s (111 minutes). Its summary is shown
below.

.. code-block:: text

   sign-off of aad46e7b906caa53904894955ef8ec34d951dcfc, 4 layout threads, 12 sign-off cores
   build              PASS    997 s  build/wfu/checks/signoff/build.log
   equivalence        PASS    291 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     25 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      3 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     44 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      3 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      2 s  build/wfu/checks/signoff/reset-x.log
   timing-model       PASS     14 s  build/wfu/checks/signoff/timing-model.log
   sign-off           PASS   5284 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: PASS

The layout was the same as that of run 09: the final DEF of the two runs is
identical byte for byte. The lock check passed (0 of 1 locked files missing
or changed), and the record check passed with every one of the 17 recorded
figures equal to the value of run 09, a few of which are listed below.

.. code-block:: text

   setup_slack_ns: 0.041362, recorded as 0.041362 (within 0.025)
   hold_slack_ns: 0.010352, recorded as 0.010352 (within 0.025)
   power_mw: 59.205, recorded as 59.205 (within 1.18)
   die_area_um2: 36186, recorded as 36186 (within 724)
   synth_cells: 87739, recorded as 87739 (within 1.75e+03)

4. Not Checked
==============

The run adds no check beyond run 09 other than the lock and the record. The
DRC deck again ran on a sample of 77 of the die's 384 windows. The
shader-core owner's acceptance of the east-edge pin
order is not a check of the project and stays open.
