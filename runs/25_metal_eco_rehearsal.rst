.. ==========================================================================
.. 25_metal_eco_rehearsal.rst: metal-only ECO rehearsal on release 2.1
.. ==========================================================================

=====================================================
Run 25: Metal-Only ECO Rehearsal on Release 2.1
=====================================================

1. Purpose
==========

This run rehearsed a metal-only ECO on a copy of the routed 2.1 database
(WFU Block Specification, section 15.8). The base is the layout of run 24,
attempt 2, whose final DEF has the digest ``bdee81bf...c520dc67``. A spare
NAND and a spare inverter were connected into a control net, the router's
ECO routing ran on the flow's signal layers, and the sign-off command ran
``frozen``, ``routing``, ``lvs`` and ``slack`` on the result with the
rehearsal configuration ``signoff/wfu_900mhz_rehearsal.toml``. The
rehearsal layout was built in a folder of its own, and the main build was
only read. The stage ran at four threads and the sign-off command at three
cores, beside the recording sign-off of run 27, whose final DEF is the same
byte for byte. The rehearsal layout is not released.

2. Stage
========

``make metal-eco`` copies the final database of the main build into the
rehearsal folder and runs ``flow/metal_eco.tcl`` there. The stage extracts
the start, lists the free clusters (NAND on its tie-high net, first
inverter on its tie-low net, outputs unused) and picks the net by query.
A candidate is driven by a register of the scoreboard, the replay unit or
the packer's control, has one to four loads on plain logic inputs and no
port, clock, scan or don't-touch pin, and has at least 300 ps of setup and
30 ps of hold slack at the loads that would move, the worst over both modes
and both corners. A load that leads to a scan input through buffers stays on
the net, since the only output of ``SDFHx1`` also carries the scan link.
The candidate nearest a free cluster is taken, by name on a tie, so the
choice repeats.

The edit clears don't-touch on the NAND, the inverter and the cluster's two
tie nets only. The NAND's input A moves from the tie-high net to the chosen
net, and input B stays on the tie-high net, so the NAND inverts. The
inverter's input moves from the tie-low net to the NAND's output, and the
inverter drives the moved loads. No cell is added, moved, resized or
removed, and the fillers stay. The wires of the three touched nets are
removed between ``global_route -start_incremental`` and
``-end_incremental``, and ``detailed_route`` routes on M2 to M7, the layers
of the detailed routing stage. The stage then compares every instance's
master, place, orientation and status and every pin's net with the start,
fails on any other change, on a router marker or on a touched net left
without wire, writes the DEF, netlist and GDS, extracts and reports timing
in both modes at both corners.

3. Net and Edit
===============

The stage found 163 candidates among the 81 free clusters and took the
nearest:

.. code-block:: text

   candidates      163 control nets with 4 loads or fewer, setup 300 ps and hold 30 ps or more
     _004784_                     spare_070    0.3 um  setup   372.0 ps  hold  129.2 ps
     _004567_                     spare_056    0.7 um  setup   397.3 ps  hold  131.8 ps
   net             _004784_, driver retest.flight_entries[7].data_q[36]$_SDFF_PP0_/QN, 2 loads, setup 372.0 ps, hold 129.2 ps at the loads that may move
   cluster         spare_070, 0.3 um from the net's pins
   moved load      _101329_/C1
   kept load       hold28400/A
   edit            1 loads moved, 5 nets touched, 3 wires removed
   cells           597955 instances, masters, places, orientations and status unchanged

The kept load is the hold buffer of the register's scan link. The paths
through the moved load, before and after the edit, are listed below with
the stage's extracted timing. The NAND and inverter cost 16.6 ps of setup
at the slow corner and add 11.9 ps of hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, slow
     - +372.0 ps
     - +355.5 ps
     - +266.9 ps
     - +290.2 ps
   * - ``func``, fast
     - +703.4 ps
     - +694.7 ps
     - +129.2 ps
     - +141.1 ps
   * - ``shift``, slow
     - +9,261.0 ps
     - +9,244.5 ps
     - +266.9 ps
     - +290.2 ps
   * - ``shift``, fast
     - +9,592.4 ps
     - +9,583.7 ps
     - +129.2 ps
     - +141.1 ps

The block's own figures did not move: setup +26.2 ps and hold +12.4 ps in
the flow, before and after.

4. Router Changes
=================

The router left one marker (``NS Metal`` on M2) after its first iteration
and none after the second. It rerouted the five touched nets and no other,
both by the stage's comparison of every signal net's wire and by the
sign-off figure ``nets_rerouted``. The wire of those five nets by layer is
given below. Nothing above M5 changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Before
     - After
   * - M2
     - 4.248 um
     - 4.788 um
   * - M3
     - 3.360 um
     - 2.190 um
   * - M4
     - 7.596 um
     - 7.920 um
   * - M5
     - 2.592 um
     - 3.840 um
   * - V1, V2, V3, V4
     - 23, 16, 4, 4
     - 25, 20, 4, 2

The new nets ``spare_070_inverted`` and ``spare_070_restored`` lie on M2
and M3, the chosen net keeps its M4 and M5 run, and the two tie nets were
routed again without the moved inputs. Over the whole block the router's
totals went from 745,201 um to 745,202 um and from 1,039,977 to 1,039,981
vias.

5. Sign-off
===========

``make metal-eco-signoff`` ran the four checks in the rehearsal folder's own
``--out`` folder, with the 2.1 final DEF as the ``[frozen]`` start. All
four passed, and the run ended in ``SIGNOFF PARTIAL``, as every ``--only``
run does.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Check
     - Items
     - Time
     - Figures
   * - ``frozen``
     - 8 of 8
     - 312 s
     - 0 cells added, removed, resized or moved, 5 nets rerouted, V7, M8,
       V8 and M9 unchanged
   * - ``routing``
     - 6 of 6
     - 1,574 s
     - 0 violations, opens and shorts, 745,202.6 um of wire and 1,039,981
       vias, no net above M7
   * - ``lvs``
     - 7 of 7
     - 377 s
     - 0 opens, shorts, missing wires or differing cells, 1,197 ports
       labelled
   * - ``slack``
     - 36 of 36
     - 1,040 s
     - setup +37.8 ps (``func``, SS), hold +11.8 ps (``func``, FF)

A few lines of the report follow.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 377 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  slack        36 of 36 items passed, 1040 s
   PASS  routing      6 of 6 items passed, 1574 s
   figures: wire_length_um=7.452e+05 period_ns=1.111 setup_slack_ns=0.037753 hold_slack_ns=0.011777
   SIGNOFF PARTIAL wfu_900mhz_rehearsal (not signed off): 4 passed; ...

6. Development and Earlier Runs
===============================

The stage was developed on a copy of the routed 2.0 database, which has no
spares. A scratch script put one small cluster (``TIEHIx1``, ``NAND2x1``
with both inputs on its tie net, ``TIELOx1`` and ``INVx1``) in place of
eight fillers near the replay unit's registers and routed its tie nets.
The stage took ``_005273_`` there, moved three of its four loads, and the
four checks passed against that database's own DEF. Against the 2.0 final
DEF, ``frozen`` failed as expected, because the cluster itself is a base
layer change:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 223 s
           fail base_layers: 13 changes: FILLER_348_3172 (FILLER_ASAP7_75t_L gone from 173.448 96.12 R0), ...

The stage's own comparison was seen to fail once on a scratch case in which
a load cell was moved one site after routing:

.. code-block:: text

   FAIL            _096607_ is INVx1_ASAP7_75t_L {169398 96390} R180 PLACED, was INVx1_ASAP7_75t_L {169344 96390} R180 PLACED

The rehearsal also ran in full on attempt 1 of run 24, with a first version
of the stage that judged slack at the driver pin, and the four checks
passed there too (net ``_005305_``, cluster ``spare_070``, two loads moved,
five nets rerouted, 4 um of wire and 7 vias added). Slack at the driver
includes the scan link, which stays on the net, so the stage now judges the
loads that move. The same stage, with an untested retry of the route after
a pin without an access point, also passed the four checks on the final
base; the retry was taken out before the run above, which repeated the
edit, the route and the four results of that run exactly.

7. Running the Rehearsal
========================

The targets and settings of ``flow/metal_eco.mk`` are listed below. The
rehearsal of a later base is ``make metal-eco-signoff`` once ``make all`` has
built it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target or setting
     - Use
   * - ``make metal-eco``
     - copies ``METAL_ECO_START`` (the main build's ``13_eco.odb``) into
       ``METAL_ECO_DIR`` (``build/wfu_metal_eco``), runs the stage and
       streams the GDS
   * - ``make metal-eco-signoff``
     - runs ``frozen``, ``routing``, ``lvs`` and ``slack`` into
       ``METAL_ECO_OUT`` at ``METAL_ECO_CORES`` (4), with
       ``METAL_ECO_START_DEF`` (the main build's final DEF) as the start
   * - ``METAL_ECO_NET``
     - the net to take, or empty for the stage's choice of section 2
   * - ``METAL_ECO_LOADS``
     - ``all`` (default) or ``one``, the load nearest the cluster

8. Not Checked
==============

Only the four checks ran on the rehearsal layout. DRC, antennas,
electrical limits, the clock figures, power, IR drop, structure and
equivalence were not run on it. The function is kept by construction, a
NAND with one input tied high followed by an inverter, and was not proved.
``METAL_ECO_NET`` and ``METAL_ECO_LOADS=one``
were run through the stage on the development database only, without
sign-off. The base was the build of run 24 in the working tree of release
2.1, not a release run from a clean clone; its final DEF equals that of the
recording run 27 byte for byte.
