.. ==========================================================================
.. 15_release.rst: release run of version 1.1
.. ==========================================================================

===============================
Run 15: Release Run of 1.1
===============================

1. Purpose
==========

The release run applies the sign-off command's release bars, under which
nothing may be open and every figure must match ``runs/signoff.csv``. It is
``make signoff`` from a fresh clone of the release commit ``878a980``,
beside the lock, with an empty build folder, four layout threads and twelve
sign-off cores, and with ``--release`` given to the sign-off command.

2. Release Commit
=================

Commit ``878a980`` is commit ``90e75d6`` of run 14 with the self-test
targets and their scripts (``95c003e``, ``b707925``), the notes on them
(``b7fc4e4``) and the figures that run 14 recorded in ``runs/signoff.csv``.
None of these changes what ``make`` builds. The commits on main after
``878a980`` change documents and run records only.

3. Result
=========

``make signoff`` passed; its steps took 6,171 s (103 minutes). Its summary
is shown below.

.. code-block:: text

   sign-off of 878a98060122cd4b625bd505bc081075d9cd2903, 4 layout threads, 12 sign-off cores
   build              PASS    872 s  build/wfu/checks/signoff/build.log
   equivalence        PASS    283 s  build/wfu/checks/signoff/equivalence.log
   withdrawn-macro    PASS     23 s  build/wfu/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      6 s  build/wfu/checks/signoff/floorplan-scan.log
   clock-tree         PASS     40 s  build/wfu/checks/signoff/clock-tree.log
   scan-shift         PASS      2 s  build/wfu/checks/signoff/scan-shift.log
   reset-x            PASS      1 s  build/wfu/checks/signoff/reset-x.log
   timing-model       PASS     12 s  build/wfu/checks/signoff/timing-model.log
   sign-off           PASS   4932 s  build/wfu/checks/signoff/sign-off.log
   SIGNOFF PASS wfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: PASS

The layout was the same as that of run 14: the final DEF and netlist, the
LEF abstract, the Liberty and SPEF views, the SDC views and the chain list
of the two runs are identical byte for byte, and the ECO stage reports are
equal. The lock check passed (``0 of 5 locked files are missing or
changed``), and the record check passed with every one of the 17 recorded
figures equal to the value of run 14, a few of which are listed below.

.. code-block:: text

   setup_slack_ns | 0.053243, recorded as 0.053243 (within 0.025)
   hold_slack_ns | 0.012005, recorded as 0.012005 (within 0.025)
   power_mw | 59.18, recorded as 59.18 (within 1.18)
   cell_area_um2 | 13190, recorded as 13190 (within 264)
   wire_length_um | 7.3829e+05, recorded as 7.3829e+05 (within 1.48e+04)

4. Not Checked
==============

The run adds no check beyond run 14 other than the release bars and the
record. The DRC deck again ran on a sample of 77 of the die's 384 windows.
The self-tests of the own checks are not part of ``make signoff`` and did
not run here. The shader-core owner's acceptance of the east-edge pin order
is not a check of the project and stays open.

