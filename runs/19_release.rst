.. ==========================================================================
.. 19_release.rst: release run of version 1.2
.. ==========================================================================

===============================
Run 19: Release Run of 1.2
===============================

1. Purpose
==========

The release run applies the sign-off command's release bars to the ECO
configuration, under which nothing may be open and every figure must match
``runs/signoff.csv``. It is ``make signoff`` from a fresh clone of the
release commit ``69eb314``, beside the lock, with an empty build folder,
four layout threads and twelve sign-off cores, and with ``--release`` given
to the sign-off command.

2. Release Commit
=================

Commit ``69eb314`` is commit ``2bdabbe`` of run 18 with the port-change and
picture targets, the committed picture, a sentence of the specification,
the integration notes and the figures that run 18 recorded in
``runs/signoff.csv``. None of these changes what ``make`` builds. The
commits on main after ``69eb314`` change documents, tool notes and run
records only.

3. Result
=========

``make signoff`` passed; its steps took 7,650 s (128 minutes). Its summary
is shown below.

.. code-block:: text

   sign-off of release 1.2 at 69eb31410e6b7d1767d8b45c66d39e97a9de6f5c, 4 layout threads, 12 sign-off cores
   build              PASS    950 s  build/wfu_eco/checks/signoff/build.log
   eco                PASS    492 s  build/wfu_eco/checks/signoff/eco.log
   equivalence        PASS    754 s  build/wfu_eco/checks/signoff/equivalence.log
   withdrawn-macro    PASS     52 s  build/wfu_eco/checks/signoff/withdrawn-macro.log
   floorplan-scan     PASS      5 s  build/wfu_eco/checks/signoff/floorplan-scan.log
   clock-tree         PASS     59 s  build/wfu_eco/checks/signoff/clock-tree.log
   scan-shift         PASS      6 s  build/wfu_eco/checks/signoff/scan-shift.log
   reset-x            PASS      5 s  build/wfu_eco/checks/signoff/reset-x.log
   timing-model       PASS     21 s  build/wfu_eco/checks/signoff/timing-model.log
   hold-buffers       PASS     61 s  build/wfu_eco/checks/signoff/hold-buffers.log
   pin-order          PASS      3 s  build/wfu_eco/checks/signoff/pin-order.log
   sign-off           PASS   5242 s  build/wfu_eco/checks/signoff/sign-off.log
   SIGNOFF PASS wfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: PASS

The base check passed again on the rebuilt 1.1 layout. The ECO layout was
the same as that of run 18: the final DEF and netlist, the LEF abstract,
the Liberty and SPEF views, the SDC views and the netlist view of the two
runs are identical byte for byte, and the GDS views differ in their date
stamps alone. The lock check passed (``0 of 5 locked files are missing or
changed``), and the record check passed with every one of the 17 recorded
figures equal to the value of run 18, a few of which are listed below.

.. code-block:: text

   0.053243, recorded as 0.053243 (within 0.025)
   0.012005, recorded as 0.012005 (within 0.025)
   59.129, recorded as 59.129 (within 1.18)
   13230, recorded as 13230 (within 265)
   7.4531e+05, recorded as 7.4531e+05 (within 1.49e+04)

4. Not Checked
==============

The run adds no check beyond run 18 other than the release bars and the
record. The DRC deck again ran on a sample of 77 of the die's 384 windows.
The self-tests of the own checks are not part of ``make signoff`` and did
not run here. The shader-core owner's acceptance of the east-edge pin order
is not a check of the project and stays open.
