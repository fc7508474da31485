.. ==========================================================================
.. 29_crossing_reset.rst: held crossing words through either reset
.. ==========================================================================

=====================================================
Run 29: Held Crossing Words through Either Reset
=====================================================

1. Purpose
==========

In release 2.1 a core reset could change the held snapshot word while the
ring side was capturing it into ``SNAP_DATA``. This run mends the crossing
at its cause, adds a directed bench that fails on the 2.1 crossing, and lays
the block out afresh from synthesis with the layout scripts of release 2.1,
as release 2.1.1. Every stage ran at four layout threads.

2. Cause
========

The held snapshot word ``crossing.snapshot_value`` sat behind a clock gate
whose enable the ``clock_gate`` wrapper ORs with the inverted core reset,
and it loaded 0 in reset. Once the core had loaded the counter value and
raised its acknowledge, the first ``clk`` edge of a core reset loaded 0 into
the word and lowered the acknowledge. The ring side sees the acknowledge
through two ``ring_clk`` flops, so it could already have seen the rise, and
its capture went ahead on the next ring edge over a word that had just
changed. The paths of held data are bounded at one core period, so the 16
flops of ``SNAP_DATA`` could take part old value and part zero, or go
metastable, with ``snap_valid`` set over them.

Two more paths had the same outcome. A short core reset cleared the core's
request synchronizer and acknowledge, so once out of reset the core served
the same request again and reloaded the word while the ring side could still
be capturing the first value. The held bit ``config_stale``, which the ring
side samples with the configuration acknowledge, was reset to 1 by the core
reset and loaded again by a repeated capture, in the same window. The
ring-held words ``config_flush_interval`` and ``config_clear`` loaded the
reset values on the ring reset's first edge; the core had sampled them by
then at the block's clocks, but only by the ratio of the clocks.

3. Fix
======

Commit ``ffd1339`` changes ``ring_sync`` and its instance in ``wfu``:

- The held words ``snapshot_value``, ``config_flush_interval`` and
  ``config_clear`` load only when their handshake loads them. Their clock
  gates take a tied-off reset input, so they do not open on reset, and the
  words have no reset value. ``config_stale`` loads only on a capture.
- The core side's request synchronizers and acknowledges reset with
  ``ring_rst_n``, through a ``reset_sync`` of their own on ``clk``
  (``crossing.handshake_reset``), and no longer with the core reset. A core
  reset thus leaves an acknowledged handshake to complete with its held
  word, and a request that the core has not served waits until the core
  leaves reset.
- In the core reset no configuration transfer is taken and no acknowledge
  rises. The two-cycle settle before ``clear_armed`` goes, since the request
  synchronizer no longer resets with the core.

The register count stays at 12,858: two flops of the new synchronizer, two
of the settle delay gone. The locked bench passed its 16 runs on the
changed RTL, with coverage and mutants as before (the survivor again the
reset value of ``late_flag`` stuck at 1, run 26).

4. Directed Bench
=================

``make check-reset-handshake`` runs ``tests/reset/handshake_reset_tb.sv``
on the RTL (tools/README.rst, section 6). For four ring phases it asserts
``rst_n`` at each ``clk`` edge of a snapshot and of a configuration
transfer, with pulses of two and 48 edges, and ``ring_rst_n`` at each ring
edge of both handshakes, with two and eight edges. On ``ffd1339``:

.. code-block:: text

   handshake reset: PASS, 488 cases (216 snapshots with a core reset, 192 of them acknowledged by the first edge in reset, 216 transfers with a core reset, 48 with a ring reset), windows watched 268 snapshot_value, 1064 config_stale and 1064 configuration word, 44 ended by a dropped request
   check-reset-handshake: PASS in 2 s

On the 2.1 crossing, restored by ``tests/cases/held_word_reset_2.1.patch``,
it fails 661 times: 184 changes of ``snapshot_value``, 184 reads of
``SNAP_DATA`` at zero where the counter value was due, and 293 changes of
``config_stale``, one line of which is shown below.
``make selftest-reset-handshake`` passes only on such a failure.

.. code-block:: text

   handshake reset: FAIL, snapshot, short core reset at core edge 5 after the request (acknowledge at 4), phase 80 ps: snapshot_value changed from 0x000b to 0x0000 at 1710.384 ns, inside the window from 1709.273 ns (acknowledge rose) to 1744.905 ns (ring capture)

The bench runs on the RTL only, where zero-delay flops can never show a
mixed word, so a mix is caught as the word changing inside its window.

5. Layout
=========

The build of the working tree at ``cf8d824`` gave the figures below against
the build of release 2.1 (``37f9e48``, whose layout sources equal those of
``dbbf68a``). Its final DEF, netlist, chain list and three timing models
equal those of the recording sign-off of ``cf8d824`` (run 30) byte for
byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage figure
     - Release 2.1
     - Release 2.1.1
   * - synthesized cells, registers; estimated slack
     - 88,139, 12,858; -129.1 ps
     - 89,484, 12,858; -155.1 ps
   * - global placement: setup WNS, SLVT share
     - +12.6 ps, 11.18%
     - +43.6 ps, 13.93%
   * - detailed placement: setup WNS, routed estimate
     - +6.5 ps, -65.5 ps
     - +38.1 ps, +41.5 ps
   * - clock tree: setup WNS, hold
     - -77.6 ps, -234.4 ps
     - -31.5 ps, -247.2 ps
   * - global route: setup WNS, hold, overflow
     - +19.5 ps, +10.1 ps, 0
     - +8.2 ps, +10.1 ps, 0
   * - final: setup WNS, hold, cells, cell area
     - +26.2 ps, +12.4 ps, 102,471, 13,459.0 um2
     - +28.5 ps, +12.4 ps, 103,931, 13,627.7 um2

Synthesis gave 1,345 more cells for a change of about twenty: the mapping
moved across the whole block (for example 1,288 more ``OR3`` and 1,202
fewer ``AND2`` cells), and its estimated slack fell by 26 ps. The layout
closed with more margin than release 2.1 at every stage up to detailed
placement. The cause of the larger cell count was not traced.

The spare stage placed 80 clusters, 1,040 cells and 126.0 um2, 0.93% of
the cell area, and every control-unit register is within 17.6 um of a
cluster and every register within 32.2 um. The final layout holds 2,650
hold buffers: 590 on macro inputs, 653 on scan inputs, 983 on other flop
inputs and 424 behind logic. The 17 chains hold 798 flops each but the
last, of 73. ``rast_valid`` is buffered by one cell 61 um from its pin, so
its pin capacitance rose from 3.7 to 6.8 fF in the slow model, while that
of ``dep_retest_valid`` fell from 3.4 to 0.2 fF.

6. Own Checks
=============

Every own check passed on this build: floorplan and scan (17 plain flops,
all in synchronizers, ``handshake_reset`` among them), clock tree (``clk``
274.0 ps of insertion delay and 27.5 ps of skew over 12,943 sinks at SS,
``ring_clk`` 108.9 ps and 8.0 ps over 83, clock pin slew 46.7 ps at TT and
63.7 ps at SS, reported only), scan shift, four-state reset, crossing
reset, timing model, hold buffers, spare cells, east-edge pins, pins,
withdrawn macro and the equivalence proof of the final netlist.

7. Metal-only Rehearsal
=======================

``make metal-eco`` and ``make metal-eco-signoff`` ran on this layout with
``METAL_ECO_CORES=3``. The stage picked net ``_005776_``, driven by
``retest.flight_entries[30].data_q[39]``, and put cluster ``spare_067``
0.7 um away in front of one of its two loads:

.. code-block:: text

   edit            1 loads moved, 5 nets touched, 3 wires removed
   rerouted nets   5: _005776_ spare_067_low spare_067_high spare_067_inverted spare_067_restored
   cells           594677 instances, masters, places, orientations and status unchanged

The sign-off's ``frozen`` (8 of 8), ``lvs`` (7 of 7), ``slack`` (36 of 36,
setup +39.5 ps and hold +11.9 ps) and ``routing`` (6 of 6) passed with
``signoff/wfu_900mhz_rehearsal.toml``.

It ran beside the first attempt of run 30 and beside an earlier partial
sign-off of this build, and the kernel stopped the first attempt's
sign-off command for want of memory (section 2 of run 30).

8. Not Checked
==============

The directed bench runs on the RTL only, not on the netlists, and with
single reset pins: both resets at once, the held counter index
(``SNAP_SELECT`` into ``read_index``) and a clear request set in the held
configuration word were not swept. The least low time of the reset pins is
stated in the documents and the sign-off configuration, and no test drives
a shorter pulse.
