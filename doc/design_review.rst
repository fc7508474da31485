.. ==========================================================================
.. design_review.rst: failing cases found in the plan and their fixes
.. ==========================================================================

=================
WFU Design Review
=================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Only faults shown by a
failing case were kept, and no requirement was eased. Rows R1 to R16 come from
the review of the plan. Rows S1 to S5 come from a second review of the changed
plan, whose fixes are part of the WFU Interface Specification and the WFU Block
Specification. The table below gives each failing case, its severity, the fix
or the reason for none, and the run or check that covers it. Bench runs are
named by their ``test`` argument, and synthesis and layout runs by the number
of their run record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Late quad A at a position goes to a warp, early quad B there is held,
       and late quad F there waits because P is above zero. A's retire was
       withheld until F had crossed the intake, so the intake hung. A full
       FIFO, a count at its limit or slot reuse closed the same loop.
     - high
     - Retires are applied at once. Sequence numbers on quads and retires mark
       quads made stale in transit (now by the per-position bound of S4). A
       late quad behind held quads is queued in the FIFO and released in order
       without a re-test. No intake stall waits for a quad behind the intake.
     - message model, ``hazards``, ``model_cases``
   * - R2
     - With tiles of four to six quads, a tile's last warp waited for the
       32-cycle flush before its slot could drain, and the intake ran at 0.25
       to 0.6 quads a cycle.
     - high
     - A slot's warps close as soon as its tile has ended, its FIFO is empty
       and its P counts are zero (slot reuse changed further by S5).
     - ``workload``, ``stream``, ``tiles``
   * - R3
     - A survivor placed at a position and a new quad held there in the same
       cycle made two P updates, of which one was lost. P then fell to zero
       early, letting a later quad overtake, or stuck and hung the slot.
     - high
     - Everything from the replay side passes one in-order stage that makes at
       most one P decrement a cycle, merged with the intake increments and
       forwarded into the intake decision. The decrement is made one cycle
       after placement, which only makes P conservative.
     - pipeline model, ``hazards``
   * - R4
     - Two quads held at one position were re-tested in consecutive cycles.
       The second result came back first, its quad took an older warp, and the
       shader saw the two out of order.
     - high
     - A head is not issued while an earlier quad at its position is out for
       re-test.
     - message model, ``results``, ``replay``, ``model_cases``
   * - R5
     - With bank writes winning, a burst of held quads into the slot being
       replayed kept its head out of the prefetch register for up to 256
       cycles, and replay fell to 0.6 to 0.75 a cycle.
     - medium
     - The prefetch read wins while its slot's prefetch has room. The losing
       write stays in its bank's write buffer for the next cycle, and the
       intake waits for it.
     - ``replay``, ``workload``
   * - R6
     - Credits returned while the core reset was still being synchronized were
       lost for good. A retire of a quad from before a reset drove L from 0 to
       15.
     - high
     - ``rst_n`` is the partition reset shared with the neighbours. The credit
       count resets to ``RETEST_CREDITS``. A retire at L = 0 and a result
       without a matching waiting entry are dropped, counted and flagged.
     - ``core_reset``, ``results``, ``ring``
   * - R7
     - ``rast_ready`` stayed high on the edge after ``rst_n`` fell, because its
       flop resets synchronously, and the beat taken on that edge was lost.
     - medium
     - ``rast_ready``, ``warp_valid`` and ``dep_retest_valid`` are ANDed after
       their flops with the synchronized reset, which falls with the pin.
     - ``core_reset``, ``hazards``, ``random``
   * - R8
     - The in-flight table's valid bits sat behind a clock gate that no write
       opened during reset. From an all-ones start the table stayed full and
       replay hung.
     - medium
     - Every clock gate wrapper ORs its domain's synchronized reset into the
       enable, but for the gates of the held crossing words, which have no
       reset.
     - ``core_reset`` and every run's first reset, on RTL and on the
       netlists at sign-off
   * - R9
     - A repeated result matched a freed entry that still held its sequence
       number, so the survivor was placed twice and P wrapped.
     - medium
     - A result is accepted only by an entry that waits for it with the same
       sequence number, and is otherwise dropped, counted and flagged. A lost
       result is not recovered except by reset, because the depth unit must
       never lose one and a reissue path would add a second ordering hazard.
     - ``results``, ``replay``, ``backpressure``
   * - R10
     - Eight errors in eight core cycles advanced a ring-domain counter by one,
       because each crossing took about 18 core cycles.
     - medium
     - Events are counted in the core domain with saturating counters, and a
       value crosses as held data on a snapshot handshake.
     - ``ring``
   * - R11
     - Measured from the clearing retire, a burst of two retires a cycle queued
       heads behind one another, so the latency figure grew with the burst
       although the path itself takes three cycles.
     - medium
     - The figure is measured on isolated clears, with the head at the front,
       a credit and tag free and no other head waiting. Queueing delay is
       reported separately.
     - ``workload``, ``replay``
   * - R12
     - The outline was sized before the scan flops were swapped in. About
       9,000 flops growing by 0.073 um2 each would start placement at about
       55% against 52%.
     - medium
     - The outline is sized from the synthesized netlist with every flop
       counted as ``SDFHx1``. The first estimate was 199 x 124 um, and the
       real cell area gives a core of about 236 x 147 um.
     - floorplan check (utilization), run 02
   * - R13
     - With 8 um channels the macro row needed 25 + 8 x 16.72 + 4 x 8 + 3 x 1 =
       193.76 um in a 193 um core.
     - medium
     - Channels of 6 um (384 tracks for 278 pins), a row of 186 um, and a
       check that the core is at least 5 um wider. The 236 um core leaves
       about 50 um, and slot 1 stands against the east edge.
     - floorplan check (macro placement), run 02
   * - R14
     - Tapping the macro clock 40 ps early used half the 80 ps skew target and
       left 40 ps for every register, where a comparable tree on this kit has
       measured 84 ps.
     - high
     - The macro clock pins join the tree at the registers' latency, and hold
       is repaired in both modes. Run 04 needed about 6,200 hold buffers,
       mostly on scan links, and measured 26.1 ps of skew.
     - clock tree check, run 04
   * - R15
     - From the south-west root, a 179 um LVT trunk in three stages (about
       108 ps) and four buffer levels with a clock gate below it (about
       235 ps) gave about 361 ps with derating, against 350 ps.
     - high
     - SLVT clock buffers and gates, clock wires estimated at the resistance
       of M5, and root nets at double width and spacing. The planned trunk
       and H-tree gave 498 ps and was replaced by the tree builder's own tree
       from the corner, which gave 268.5 ps in run 04.
     - clock tree check, runs 03 and 04
   * - R16
     - (1,250 - 30) x 0.95 = 1,159 ps of logic left out the 100 to 120 ps of
       the scan flop, so the scoreboard's 21 levels (about 940 ps) keep only
       about 100 ps.
     - medium
     - The logic budget is 1,040 ps. Quad 1's candidate counts are computed in
       parallel with quad 0's read, write enables are gated at the
       predecoder, and the scoreboard is the first user of SLVT.
     - placed timing at SS, runs 02 and 04
   * - S1
     - Re-test requests did not say which tile they belong to. A depth unit
       already testing tile 9 in slot 0 re-tested a held quad of tile 7
       against the depths of tile 9.
     - high
     - Request bits 127:116 carry the slot's tile index in place of primitive
       bits 19:8. The in-flight table keeps the full primitive index for the
       survivor.
     - ``tiles``
   * - S2
     - The depth write of a passing re-test did not make quads in transit
       stale. A later quad at that position, early-tested before the write,
       went direct and overwrote a nearer surface.
     - high
     - New port ``dep_result_sequence``. An accepted result with a non-zero
       mask sets the position's stale bound, no later than its P decrement.
     - pipeline model, ``hazards``
   * - S3
     - Releasing queued late quads could wrap the 4-bit L count after sixteen
       releases at one position, and an early quad then passed late quads that
       had not retired.
     - high
     - A late head is released only while L, counting releases on their way,
       is below 15.
     - ``hazards``, ``model_cases``
   * - S4
     - A few late quads filled the 16-entry retire window, whose overflow bound
       then marked every early quad stale, so replay limited the intake to one
       quad a cycle.
     - medium
     - A stale bound per position, stored as a 3-bit distance in blocks of
       256 sequence numbers ahead of the intake's block, with 0 for expired.
       Every distance falls by one as the intake's block steps, and two bounds
       at one position in one cycle combine by bitwise OR, which is never
       below the later one. The throughput run adds late quads at other
       positions.
     - ``workload``, ``hazards``
   * - S5
     - The slot reuse rule stalled three-quad tiles that alternate between the
       slots, so 2.0 quads a cycle could not be sustained.
     - medium
     - The tile index travels with each quad into the packer and is stored per
       warp, and warps are matched by tile. A slot's next tile starts once the
       slot holds no quad of the previous tile, without waiting for its warps
       to leave.
     - ``workload``, ``stream``, ``tiles``

2. Not Adopted
==============

An output budget counted from the ideal clock edge was raised, but sign-off
counts port budgets from the mean clock arrival at the registers, so the launch
latency cancels and the 700 ps budget stands. For R1, widening P to the FIFO
depth and holding the rasterizer before its early test were proposed, and are
not needed once no intake stall waits for a retire. For R9, a timeout that
reissues a lost re-test was proposed, and is not adopted for the reason given
there.

3. Release 1.2
==============

The plan of release 1.2, which adds two stall counters as an ECO on the 1.1
layout, was reviewed in the same way against the requirements and the
released design. Rows E1 to E4 are the faults shown, and their fixes are part
of WFU Block Specification, section 13. Saturation, ``CLEAR`` against an
increment in one cycle, the core reset and the ring reset, a snapshot racing
an increment, the index decode, the shift-mode constraints, the cell budget
and the hold-buffer headroom were also worked through and showed no fault.
The table below gives each failing case in the format of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - A new clock gate on an existing leaf net driving 16 scan flops adds
       59 to 62 ps at SS, so its flops arrive at about 305 to 335 ps against
       the 241 ps mean of the port registers. Without event registers the
       counter flops read ``rast_valid`` and ``warp_ready`` directly and
       become port registers 64 to 94 ps off the mean (limit 62.5 ps), and
       skew reaches about 87 ps.
     - high
     - The stall events are registered in plain flops on an existing leaf.
       Each new gate hangs on the ungated clock net whose arrival plus the
       gate delay brings its flops nearest the mean. Insertion, skew and port
       register spread are measured with the new sinks before routing.
     - clock tree check on the ECO layout with the new sinks listed
       (``make eco-clock-check``), clock figures of the ECO configuration's
       recorded sign-off run
   * - E2
     - Stitching the new flops by the 1.1 leaf rule put whole new leaves of
       16 flops on one chain (chain lengths 16 to 32 apart against 1), and
       running the rule again moved every cut point and deleted idle
       repeaters, which are 1.1 cells.
     - high
     - The new flops are spliced into the nearest links of the core chains,
       with lengths within one of each other and no 1.1 cell removed. The
       buffers on the new scan links count against the hold-buffer bound.
     - floorplan and scan check (``make eco-layout-check``) and scan shift
       check (``make eco-check-scan``) on the ECO layout, placement item of
       the ECO sign-off's ``[frozen]`` table
   * - E3
     - The plan edited the frozen design and added ``[frozen]`` to the 1.1
       sign-off configuration. Its RTL check then compared the ECO netlist
       with the 1.1 RTL and failed at counters 9 and 10, and an edited
       testbench failed the bench run of continuous integration on the 1.1
       RTL.
     - medium
     - RTL and testbench changes are patches in ``eco/``, applied to a copy.
       The ECO has its own configuration, which includes the locked limits,
       names the patched copy as its design and the patched RTL's netlist as
       its synthesized reference. The 1.1 testbench is not edited.
     - function checks of both configurations in continuous integration
       (``make ci-function``), the ECO configuration's own sign-off run
   * - E4
     - No 1.1 layout may be committed, so a comparison of the start layout
       with the release run's layout had nothing to read from a clean
       checkout and failed.
     - medium
     - Digests of the final DEF, netlist and chain list of the 1.1 release
       run are kept in ``eco/`` and compared before the ECO edits anything.
     - the ECO's base check, which stops on a digest mismatch and failed
       once on a base whose final DEF gained one comment line
       (``make selftest-eco-base``), and passed on the rebuilt base in
       runs 18 and 19

4. Release 2.0
==============

The plan of release 2.0, a new implementation of the block at 900 MHz that is
a drop-in for release 1.2, was reviewed in the same way against the
requirements and the whole plan, with its budgets recomputed at 1.111 ns. The
internal, port and macro read budgets hold. Rows S1 to S4 of this section are
the faults shown, and they are distinct from rows S1 to S5 of section 1. Their
fixes are part of WFU Block Specification, section 14. The ring clock domain,
scan shift timing, insertion delay and skew at the shorter period, the SLVT
share and the hold-buffer bound were also worked through and showed no fault.
The east-edge pin order, which release 2.0 keeps, still awaits the shader-core
owner's acceptance and is not counted as a fault. The table below gives each
failing case in the format of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - The path from ``core_reset.stage_one`` to ``rast_ready`` has
       +143.6 ps at 1.25 ns, so about +4.6 ps at 1.111 ns, which lies within
       the arrival spread by which a new clock tree can move the
       synchronizer. The gate already sits beside the pins, so moving it
       gains little. Moving the reset term ahead of the flop keeps
       ``rast_ready`` high through the next edge after ``rst_n`` falls
       between edges, and the rasterizer completes a beat into logic in
       reset. ``warp_valid`` and ``dep_retest_valid`` fail in the same way.
     - high
     - The gate stays after the flop. The release path is fixed at its
       cause, which the trial traced to the reset tree of the core's
       registers that the path ran through (WFU Layout Runs, run 20): each
       pin group gets its own copy of the synchronizer's last stage and its
       own gate beside its pins, with the same cycle behaviour. No
       multicycle path is used.
     - ``core_reset`` of the unchanged testbench on RTL and netlist,
       four-state reset check (``make check-reset-x``) on the final netlist,
       output setup figures of the three ports in the recording sign-off of
       release 2.0 (WFU Layout Runs, run 22)
   * - S2
     - Splitting replay eligibility and issue into two registers lets head B
       at a position be checked against an in-flight table that does not yet
       hold head A at that position. B is then re-tested while A is out and
       can pass ahead of it in warp order. The new comparison would need the
       pipeline model run again and new testbench runs, and the testbench of
       release 1.2 is kept unchanged.
     - high
     - Every loop of the scoreboard, replay unit and packer and every port's
       cycle behaviour keeps its 1.2 cycle count. Paths are closed within the
       cycle by restructuring, register duplication, threshold voltage and
       placement, and no stage is added to the replay path.
     - the unchanged testbench passing on RTL and netlist with the figures
       of 1.2 (2.0 and 1.0 quads a cycle, replay latency at most 5 cycles),
       in the sign-off checks ``bench`` and ``gatesim``, and ``bench``,
       ``coverage`` and ``mutants`` in continuous integration
       (``make ci-function``)
   * - S3
     - Full access rate at 900 MHz is 12.5% more accesses per second, so
       each macro takes 3.375 mW and the eight in the south row take 27 mW,
       against the 24 mW of an analysis at 3 mW a macro. The plan's
       acceptance covered the signal pins and the outline, but not the M9
       straps, which are the block's supply pins.
     - medium
     - The limits of the 900 MHz grade hold 3.375 mW a macro. IR drop is
       analysed on the placed design before routing, and any grid change
       stays below M9. The pin table of release 1.2 includes the M9 straps.
     - IR check of sign-off with the macro power of the locked limits, IR
       drop on the placed trial (WFU Layout Runs, run 20), pin check
       (``make check-pins``) against ``tests/cases/pin_table_1.2.txt``
       with the M9 straps
   * - S4
     - Once the testbench of release 1.2 (the 1.1 testbench with its 1.2
       patch) is in the lock, the 1.2 commit fails the lock check, so the
       0.8 GHz grade cannot pass sign-off again beside the lock of release
       2.0. The lock holds one testbench for the work in
       hand, so this cannot be avoided.
     - medium
     - The 0.8 GHz configuration and the ECO flow of release 1.2 leave the
       main line when the 1.2 patches are folded into its sources, and are
       kept in commit ``69eb314``, so that no configuration on the main
       line signs off a layout that nobody builds. The 0.8 GHz grade is built and signed off from that commit
       under the lock of its time, and later work on it gets a lock of its
       own.
     - the README's release sections and continuous integration on the
       main line

5. Release 2.1
==============

The plan of release 2.1, which places spare cells in the layout of release
2.0 for metal-only ECOs, was reviewed in the same way against the
requirements, the whole plan, the sign-off command's description of its
checks and the released design. The flow with spares was worked through in
normal operation, at scan shift, reset and gate-level starts, in the
structure, equivalence and frozen comparisons, in the clock tree and in ECO
routing. Its budgets were recomputed and hold. About 77 clusters of 13
cells give about 1,000 cells and 121 um2, 0.9% of the cell area, and
utilization rises from 55.06% to about 55.4%. About 150 spare flops on the
tree move skew, insertion delay, power and IR drop by well under 1%. Rows
T1 to T7 are the faults shown, and their fixes are part of WFU Block
Specification, section 15. The table below gives each failing case in the
format of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - With the spares fixed and don't-touch before detailed placement, the
       tree builder must disconnect and reconnect each spare flop's clock
       pin, which the database refuses on a don't-touch instance. Hanging
       the flops on a leaf after the tree is refused in the same way,
       leaving them on the root net fails the clock tree check, and the
       supply connection skips don't-touch cells.
     - high
     - The supplies are joined in the spare stage, and the tree is built
       with the spare flops as sinks before don't-touch is set. An ECO
       script clears don't-touch only on the cells that it uses.
     - the clock tree stage and the clock tree check
       (``make layout-clock-check``) of the 2.1 layout, with the spare
       flops among the sinks
   * - T2
     - The floorplan and scan check counts every flop with a scan input as
       a chain member and requires ``scan_en`` on its scan enable, so about
       150 tied spare scan flops fail its items "every scan flop chained"
       and "scan enable", in continuous integration and at sign-off.
     - high
     - The check takes spare flops as a class of their own, off every
       chain, with data, scan input and scan enable tied and the clock on
       an ungated leaf, and reports their number.
     - the floorplan and scan check (``make layout-check``) on the placed
       and final 2.1 layouts, and its self-test
       (``make selftest-floorplan-chain``), which fails on a functional
       flop left off a chain
   * - T3
     - The structure check judges constant outputs and unread inputs at the
       block's ports only, so a ``spare_*`` name in ``[[allow]]`` matches
       nothing, and a name that matches nothing fails.
     - high
     - No ``[[allow]]`` entry is added for the spares.
     - the structure check of the 2.1 sign-off (WFU Layout Runs,
       runs 27 and 28)
   * - T4
     - ``frozen`` with ``base_layers``, ``pins``, ``pin_order`` and
       ``outline`` compares cells, places, pin shapes and the outline only.
       The planned rehearsal would therefore pass with an ECO route left
       open, left with router markers, or touching M8, M9 or the grid.
     - high
     - The rehearsal runs ``frozen``, ``routing``, ``lvs`` and ``slack``,
       and its ``[frozen]`` table also freezes the layers V7, M8, V8 and
       M9.
     - the run record of the metal-only rehearsal (WFU Layout Runs,
       run 25), ``make metal-eco`` and ``make metal-eco-signoff``
       with ``signoff/wfu_900mhz_rehearsal.toml``
   * - T5
     - The release configuration ``signoff/wfu_900mhz.toml`` already holds
       a ``[frozen]`` table against the pin table of release 1.2 and the
       main build's DEF, and ``keep`` cannot be set from the command line,
       so the rehearsal cannot use it.
     - low
     - The rehearsal has a small configuration of its own beside the
       locked limits, whose start is the 2.1 final DEF and whose DEF is the
       rehearsal's.
     - the run record of the metal-only rehearsal (WFU Layout Runs,
       run 25), ``make metal-eco`` and ``make metal-eco-signoff``
       with ``signoff/wfu_900mhz_rehearsal.toml``
   * - T6
     - With every spare flop on ``clk``, a ring fix that adds a state bit
       would need an unlisted crossing from ``clk`` to ``ring_clk`` or new
       clock wiring.
     - low
     - The two clusters nearest the ring node hold their flops on an
       ungated leaf of ``ring_clk``.
     - the ``ring_clk`` sinks of the clock tree check, and the spare
       report (``make layout-spare-report``)
   * - T7
     - A cluster of LVT cells alone cannot pad a hold fix. The block met
       hold only with the kit's RVT delay cells, about 35 to 38 ps each at
       FF against 12 to 14 ps for a small LVT buffer, and the worst hold
       path, +11.1 ps, ends at a macro's write enable with 50 ps of hold.
     - low
     - Each cluster holds one RVT delay cell, ``HB1xp67_ASAP7_75t_R``.
     - the spare report by kind (``make layout-spare-report``)
