# WFU: early-depth ordering and warp formation unit

The WFU sits beside each shader core of a phone GPU. It takes two early-depth
tested quads a cycle from the rasterizer, holds quads whose early result may
be stale because a late-depth quad at the same position has not retired,
re-tests them on the depth unit once the position clears, and packs the quads
that pass into warps of eight for the shader core. A 16-bit configuration ring
on its own 100 MHz clock reaches its registers and event counters.

The block is one flat level, `wfu`, on ASAP7 at 1.25 ns (0.8 GHz). The
pending-quad buffer is rebanked onto eight `fakeram_256x64` macros after the
memory release withdrew `fakeram_256x128`; its capacity stays 131,072 bits.

![Routed WFU: logic band above the row of eight macros](doc/images/wfu_layout.png)

## Status

The block is **signed off** and released as version 1.2 (section below,
runs/18 and runs/19). Release 1.2 adds the intake and warp-bus stall
counters (indices 9 and 10) as an ECO on the signed-off 1.1 layout
(doc/specification.rst, section 13). One `make signoff` from a fresh clone
of commit `2bdabbe`, beside the lock and with an empty build folder,
rebuilt the 1.1 layout, showed it equal to release 1.1's by the digests in
`eco/`, applied the ECO and ended in `SIGNOFF PASS wfu_eco: 29 passed` for the ECO
configuration `signoff/wfu_eco.toml`, with every own check of the project
passing on the ECO layout (runs/18). Its figures are recorded in
`runs/signoff.csv`, and the figures below come from it unless a row names
another run. The release run of the release commit `69eb314` with
`--release` passed with the same layout and every recorded figure matched
(`SIGNOFF PASS wfu_eco: 30 passed`, runs/19).

Closed: the RTL of 1.1, frozen, and the stall counters as a patch of it
(`eco/rtl.patch`); the testbench of 1.1, equal to the lock, with its twelve
runs, coverage and mutants, and the patched bench (`eco/bench.patch`), which
checks counters 9 and 10 in every run, with saturation, a clear during a
stall and snapshots while counting, and kills every mutant of the new logic
in the sign-off's draw; the Murphi models; the 1.1 layout to GDS, rebuilt
and checked against the release run's digests; the ECO stages, GDS and
hand-off views of 1.2; every check of the sign-off command on the ECO
layout, among them the `[frozen]` table (no 1.1 cell moved or removed;
pins, pin order, outline and clock tree kept, the 36 new clock-tree cells
excepted with their reason), equivalence with the patched RTL's netlist,
the RTL proof, gate-level simulation, crossings, timing in both modes at
every corner, power, static IR drop, DRC and LVS; the project's own checks
on the ECO layout (final netlist proof against the patched RTL's netlist,
withdrawn macro, floorplan and scan, clock tree, scan shift through the 1.2
chains, four-state reset, timing model read-back, hold buffers, east-edge
pin table), each seen to fail once on a bad input
([tools/README.rst](tools/README.rst), sections 6 and 8); and the
integration notes, whose figures come from make targets on the ECO layout
and from the sign-off report of run 18.

Open: the shader-core owner's acceptance of the east-edge pin order
(doc/integration.rst, section 10), the one exit criterion that waits on the
owner and that the project cannot record. Release 1.2 leaves the pin order
of 1.1 and 1.0 unchanged, pin for pin, as `make eco-pins` shows.

Known weaknesses:

- The ECO moves the timing models at many more ports than the two inputs
  that the stall events read. The new clock sinks load the tree, so most
  clocked arcs move by up to 2 ps, and the outputs behind the core reset
  (`rast_ready`, `warp_valid`, `dep_retest_valid`) are 11 to 15 ps slower
  at 20 ps and 4 fF at SS, although every read 1.1 net feeds the ECO
  through a tap buffer. The cause of those 11 to 15 ps was not traced
  (doc/integration.rst, section 5.3; runs/17).
- `scripts/timing_model_changes.py` compares only the last arc of a kind at
  an output, and tests its 0.1 ps step in floating point; the notes state
  both limits.
- The new scan links are up to 81.9 um long, because balanced chains send
  most new flops to chains whose band lies away from the counters; 72 of
  the 83 new hold buffers pad them.
- The plan's clock tree, a placed trunk ending in a short H-tree with the
  tree builder below it, missed skew (187 ps, runs/03). The tree builder's
  own tree is used instead, and the plan's 120 ps trunk and 200 ps local
  split is not kept.
- About 1,180 of the 2,694 hold buffers serve the macro inputs, because the
  macro model asks for 50 ps of hold, and that figure rests on its
  typical-only view (runs/13). A smaller hold repair margin and the kit's
  delay cells were not tried.
- The SLVT share rose from 1.79% in 1.0 to 4.60% in 1.1 and is 4.70% in
  1.2. Run 16 traced the setup cost of the 1.1 chain order to long scan
  links on QN pins; the rest of the SLVT gap, from a sizing pass at global
  routing that 1.1 rejected, was not traced.
- The outline is 235.0 x 146.9 um, not the plan's 199 x 124 um, because the
  512-position scoreboard alone takes about 45,000 cells.
- The sign-off's DRC deck runs on a sample of 77 of the die's 384 windows.
- The RTL proof of the sign-off rests on 64 random runs of 20,000 cycles
  for 12,903 of its 39,904 compare points (runs/18). Equivalence of the
  final netlist with the synthesized one is a full proof.
- One control mutant of 1.1 logic survives the bench, as in 1.1: the
  inverted reset value of `retire_position_q` in `scoreboard.sv`.
- The new flops' scan-enable pins hang on the scan-enable branch of the
  nearest 1.1 flop, and the worst slew of the layout, 0.269 ns at SS
  against 0.32 ns, is now at one of them.
- Each new clock gate drives its 16 flops directly. Their clock pin slew is
  47.7 ps at TT, where the limit of 60 ps is held, but 63.6 ps at SS, where
  no check holds it (runs/18).
- The macro's timing, power and IR drop figures rest on its typical-only
  view and are estimates.
- The self-tests of the own checks are outside CI and sign-off and ran once
  (tools/README.rst, section 8).
- CI runs the function checks of both configurations side by side and took
  989 s on a clean clone of `69eb314`, within the 20 minutes aimed at but
  with little room; the ECO configuration's coverage and mutants take
  about 16 minutes of it.

## Release 1.2

Version 1.2 is commit `69eb314`. It keeps every source, script, constraint
and limit of 1.1, which `make` still builds, and adds the ECO:

- `eco/rtl.patch` and `eco/bench.patch`, applied by `make eco-copy` to a
  copy of the RTL, the bench and the reference model in
  `build/wfu_eco/src`; the patched RTL, synthesized whole with the 1.1
  settings, is the ECO's reference;
- `eco/patch_logic.sv`, the added logic alone on nets that the 1.1 netlist
  has, synthesized with the same settings;
- `eco/base_1.1.sha256`, the digests of the 1.1 release run's final DEF,
  netlist and chain list, against which the rebuilt base is checked before
  the ECO edits anything (`make selftest-eco-base` shows the check failing
  on a changed DEF);
- the ECO stages `flow/14_eco_insert.tcl` to `flow/16_eco_fix.tcl`
  (`flow/eco.mk`), which place the new cells in free sites with every 1.1
  cell locked, hang the event registers on leaves and the two clock gates,
  sized with their net, on free nets of the tree, splice the 34 new flops
  into the nearest links of the core chains (798 and 799 flops), tap every
  read 1.1 net through a buffer beside its driver, and route only new and
  touched nets;
- `signoff/wfu_eco.toml`, the ECO's sign-off configuration with the locked
  limits, a `[frozen]` table from the 1.1 final DEF and its own goals;
- `make signoff` now signs off 1.2; `make signoff-1.1` keeps the sign-off of
  the 1.1 layout, which the digests show to be the signed-off one.

It was signed off by two runs of `make signoff` from fresh clones beside the
lock, with empty build folders:

- runs/18, the recording run of commit `2bdabbe` with `--record`:
  `SIGNOFF PASS wfu_eco: 29 passed`, every own check passing, 126 minutes. It wrote the
  `wfu_eco` rows of `runs/signoff.csv`, which `69eb314` adds.
- runs/19, the release run of `69eb314` with `--release`:
  `SIGNOFF PASS wfu_eco: 30 passed`, the lock compared and every recorded
  figure matched, every own check passing, 128 minutes. Its final DEF,
  netlist and views equal those of run 18 byte for byte, the GDS's date
  stamps aside.

`69eb314` differs from `2bdabbe` by documents, run records, the picture, the
port-change and picture targets and `runs/signoff.csv`, none of which
changes what `make` builds. The commits after `69eb314` change documents,
tool notes and run records only.

The ECO layout compares with the 1.1 layout as below (runs/18; runs/14 for
1.1).

| Figure | 1.1 (runs/14) | 1.2 (runs/18) |
|---|---|---|
| Cells added, resized, moved, removed (sign-off `[frozen]`) | | 341, 0, 0, 0 |
| of the added: scan flops, clock gates, ECO logic, tap buffers, hold buffers, slew buffers | | 34, 2, 205, 15, 83, 2 |
| Nets routed again (sign-off `[frozen]`) | | 449 |
| Finished cells | 101,675 | 102,016 |
| Cell area, flow (sign-off) | 13,283.9 um2 (13,189.8) | 13,323.7 um2 (13,229.6) |
| Setup slack at SS, sign-off (flow) | +53.2 ps (+40.5) | +53.2 ps (+40.5) |
| Hold slack at FF, sign-off (flow) | +12.0 ps (+12.5) | +12.0 ps (+12.5) |
| Power at TT on the workload run | 59.18 mW | 59.13 mW |
| `clk` insertion delay and skew at SS, every sink | 271.3 ps, 26.9 ps | 271.5 ps, 27.0 ps |
| Hold buffers (`make layout-hold-report`, `make eco-hold-report`) | 2,611 | 2,694 |
| SLVT share of cells | 4.60% | 4.70% |
| `rast_valid` setup, SS, 20 ps and 4 fF | 299.5 ps | 297.1 ps |
| `warp_ready` setup, SS | 273.6 ps | 275.4 ps |
| `rast_ready` clock to output, latest, SS | 826.4 ps | 840.4 ps |
| `warp_valid`, `warp_data` clock to output, latest, SS | 809.6 ps | 824.3 ps |
| `dep_retest_valid`, `dep_retest_data` clock to output, latest, SS | 740.6 ps | 751.6 ps |
| `rst_n` setup, SS | 772.3 ps | 774.6 ps |

The timing-model figures come from `make doc-timing-figures` and
`make eco-timing-figures`; doc/integration.rst, section 5.3, lists every
changed port at each corner.

To rebuild a release from this repository, check its commit out beside the
project and build it there. `make` in a checkout of 1.2 builds the 1.1
layout and views, and `make eco-copy eco-all` the ECO layout and views on
it.

## Release 1.1

Version 1.1 is commit `878a980`. It keeps the RTL, the testbench, the
constraints, the locked limits, the outline, the macro places, the pins, the
power grid, the clock entry and the clock-tree settings of 1.0, and changes
the following:

- the clock-tree stage stitches the scan chains again from whole leaves of
  the tree, so that 12,342 of the 12,792 links join two flops on one leaf
  (runs/13); the chain list, the scan shift check and the floorplan and scan
  check follow the new order, and test patterns must be made from the 1.1
  chain list;
- the clock check measures `ring_clk` against the limits of `clk`, and
  counts each macro clock pin once;
- `make signoff` runs the floorplan and scan check on the final layout too;
- `make selftest` shows each own check failing on a bad copy of its input;
- the figures of the integration notes come from `make doc-layout-figures`,
  `make doc-timing-figures`, `make doc-pins` and the sign-off report of
  run 14.

It was signed off by two runs of `make signoff` from fresh clones beside the
lock, with empty build folders:

- runs/14, the recording run of commit `90e75d6` with `--record`:
  `SIGNOFF PASS wfu: 28 passed`, the lock compared, every own check
  passing, 101 minutes. It wrote `runs/signoff.csv`, which `878a980` adds.
- runs/15, the release run of `878a980` with `--release`:
  `SIGNOFF PASS wfu: 29 passed`, the lock compared and every recorded
  figure matched, every own check passing, 103 minutes. Its final DEF, netlist
  and views equal those of run 14 byte for byte, the GDS's date stamps
  aside.

`878a980` differs from `90e75d6` by the self-test targets, their scripts and
notes, and `runs/signoff.csv`, none of which changes what `make` builds: a
build of `b707925` gave the views of run 14 byte for byte, the GDS's date
stamps aside. The commits after `878a980` change documents and run records
only.

The layouts of 1.0 and 1.1 compare as below (runs/14, section 7, which also
gives the hold buffers by class and stage).

| Figure | 1.0 (runs/09, runs/10) | 1.1 (runs/14) |
|---|---|---|
| Hold buffers (`make layout-hold-report`) | 7,225 | 2,611 |
| of which on scan inputs | 5,173 | 526 |
| of which inserted by repair, global routing, ECO | 4,725, 1,123, 1,377 | 1,561, 426, 624 |
| Finished cells | 106,638 | 101,675 |
| Cell area, flow (sign-off) | 13,746.4 um2 (13,652.3) | 13,283.9 um2 (13,189.8) |
| Wire length | 737,880 um | 738,290 um |
| Setup slack at SS, sign-off (flow) | +41.4 ps (+31.8) | +53.2 ps (+40.5) |
| Hold slack at FF, sign-off (flow) | +10.4 ps (+10.5) | +12.0 ps (+12.5) |
| Power at TT on the workload run | 59.21 mW | 59.18 mW |
| `clk` insertion delay and skew at SS | 269.0 ps, 23.6 ps | 271.3 ps, 26.9 ps |
| `ring_clk` insertion delay and skew at SS | 130.8 ps, 5.7 ps (rebuild of `aad46e7`) | 130.8 ps, 5.6 ps |
| SLVT share of cells | 1.79% | 4.60% |

Estimates: every figure that rests on the typical-only view of
`fakeram_256x64`. These are the setup and hold of paths to and from the
macros (derated by 10% at sign-off), the timing models' minimum period, the
macro power (its Liberty power and 3 mW each), the total power of
59.18 mW, and the static IR drop.

## Release 1.0

Version 1.0 is commit `aad46e7`. It was signed off by two runs of
`make signoff` from fresh clones with empty build folders, whose layouts are
identical:

- runs/09, the closure run of commit `b1648b7` with `--record`:
  `SIGNOFF PASS wfu: 27 passed`, every own check passing, 102 minutes. It
  wrote `runs/signoff.csv`, which `aad46e7` adds.
- runs/12, the release run of `aad46e7` with `--release`:
  `SIGNOFF PASS wfu: 29 passed`, the lock compared and every recorded
  figure matched, every own check passing, 111 minutes.

The commits from `aad46e7` up to `c6be3c2` change documents and run records
only. Release 1.1 changes the layout from `e389d8e` on.

To rebuild release 1.0 from this repository, check its commit out beside
the project and build it there, with `make` for the layout and views or
`make signoff` for the whole sign-off:

```
git worktree add ../wfu-1.0 aad46e7
cd ../wfu-1.0 && make
```

Such a rebuild of `aad46e7` at four threads, made on this machine for the
1.0 column of runs/14, gave the ECO stage report of run 09 (106,638 cells,
+31.8 ps and +10.5 ps) and the clock figures of run 09.

Closed: the exit criteria that the project can meet. No netlist or layout
holds `fakeram_256x128` and the buffer keeps its 131,072 bits; the testbench
measures a replay latency of 3 cycles, 2.0 direct quads and 1.0 re-test a
cycle; every target is met at the slow corner with 5% OCV and hold at the
fast corner; and the hand-off views (GDS, LEF abstract, Liberty and SPEF
for each corner, final netlist, SDC for each mode, derived macro list) are
built by `make` and described in [doc/integration.rst](doc/integration.rst).

Open: the shader-core owner's acceptance of the east-edge pin order, the
table in section 10 of the integration notes, generated from the final
layout by `make doc-pins`.

Estimates: every figure that rests on the typical-only view of
`fakeram_256x64`. These are the setup and hold of paths to and from the
macros (derated by 10% at sign-off), the timing models' minimum period, the
macro power (its Liberty power and 3 mW each), the total power of
59.21 mW, and the static IR drop.

## RTL Freeze

The RTL was frozen at commit `b21f4c1`. Every later RTL change needs a reason
from a report, a review finding or a failing test. The frozen figures, and
the one later change, are listed below.

| Item | Value | Source |
|---|---|---|
| Freezing commit | `b21f4c1` | runs/06 |
| Synthesized cells | 88,347 (12,821 registers, 8 macros) | runs/06 |
| `OPEN_WARPS` | 2 | runs/01 |
| Core at 52% utilization and aspect 1.6 | 235.008 x 146.880 um, 34,518 um2, 51.98% used | floorplan stage, runs/06 |
| Die | 239.328 x 151.200 um, 36,186 um2 | floorplan stage, runs/06 |
| Macro row | 185.76 um of the 235.008 um core, 49.25 um spare | floorplan stage, runs/06 |
| Later change | `e057020`: the reset synchronizer's output uses its pin once, same function, because the timing model read three outputs up to 15.7 ps late (runs/11) | runs/09 |
| Synthesized cells after it | 87,747 (12,821 registers, 8 macros) | runs/09 |

## Targets and results

The targets of the requirements are set against the measured results below.
Figures name the run that gave them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns, slack >= 0 | +53.2 ps over 36 slack items; flow +40.5 ps | runs/18 |
| Hold at FF and SS, both modes | slack >= 0 | +12.0 ps at FF; flow +12.5 ps | runs/18 |
| Ring clock, scan shift | 10 ns | passes in both modes | runs/18 |
| Placed setup slack at SS, ideal clocks | >= -62 ps | +78.7 ps | runs/06 |
| Clock insertion delay over every sink, macros and new sinks included | <= 350 ps | `clk` 271.5 ps, `ring_clk` 130.9 ps at SS | `make eco-clock-check`, runs/18 |
| Clock skew over every sink | <= 80 ps | `clk` 27.0 ps, `ring_clk` 5.6 ps at SS | `make eco-clock-check`, runs/18 |
| Port register spread at SS | <= 62.5 ps | 10.8 ps over 1,242 port registers | runs/18 |
| Slew | <= 0.32 ns | 0.269 ns worst, 0 pins over | runs/18 |
| SLVT share of cells | <= 35% | 4.70% | flow report, runs/18 |
| Starting utilization | 52% | 51.98% at the floorplan, 54.87% finished | runs/06, runs/18 |
| Die area, fixed at RTL freeze | <= 36,190 um2 | 36,186 um2 | runs/18 |
| Static IR drop per rail, 3 mW per macro | <= 2% | 0.93% VDD, 0.84% VSS | runs/18 |
| Power at TT on the workload run | | 59.13 mW, of which 42.3 mW in the macros | runs/18 |
| Direct quads a cycle | >= 2.0 | 2.0 | bench, runs/18 |
| Re-tests a cycle | >= 1.0 | 1.0 | bench, runs/18 |
| Replay latency on an isolated clear | <= 5 cycles | 3 | bench, runs/18 |
| Cells | <= 100,000 | 89,094 synthesized (patched RTL), 102,016 finished | runs/18 |
| ECO cells added | <= 1,000 | 341 | sign-off `[frozen]`, runs/18 |
| 1.1 cells moved or removed by the ECO | 0 | 0 moved, 0 removed, 0 resized | sign-off `[frozen]`, runs/18 |
| Hold buffers in the final layout | <= 3,000 | 2,694, of which 83 added by the ECO | `make eco-hold-report`, runs/18 |
| Coverage | >= 90% of lines and branches | 99.9% lines, 99.7% branches | runs/18 |
| Mutants | >= 85% of all, 70% of control | 100% (30 of 30), 95% (19 of 20) | runs/18 |
| DRC | no marker in a judged rule | 0 markers on 77 of 384 windows | runs/18 |
| Withdrawn `fakeram_256x128` in any netlist or layout | none | none in 111 views and the macro list | `make check-macro`, runs/18 |
| Pending-buffer capacity | 131,072 bits | 8 x 256 x 64 = 131,072 bits | RTL |
| Timing model against the routed block, port slack | within 5 ps | within 1.17 ps on every interface | `make eco-timing-model`, runs/18 |
| East-edge pin order | unchanged from 1.1 | byte for byte | `make eco-pins`, runs/18 |

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
checks of the lock, the design, the bench, its coverage and its mutants for
both configurations, 1.1 on the frozen sources and 1.2 on the patched copy,
the 1.1 layout through global placement with its placement gate,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout, the floorplan and scan check on the detailed placement, and
the withdrawn-macro check.

| Target | What it builds or checks | Time on this machine |
|---|---|---|
| `make` | macro list, synthesis, the 1.1 layout to GDS and its hand-off views, at 4 threads | 15 minutes (runs/18) |
| `make eco-copy eco-all` | patched copy, reference synthesis, base check, ECO stages, ECO GDS and views in `build/wfu_eco/views/` | 8 minutes (runs/18) |
| `make ci` | the checks above, as CI runs them | 17 minutes (a clean clone of `69eb314`) |
| `make signoff` | `make`, the ECO, each own check on the ECO layout and the sign-off command on `signoff/wfu_eco.toml` at 12 cores, one result line each; `SIGNOFF_FLAGS` passes `--record` or `--release` | 126 minutes (runs/18) |
| `make signoff-1.1` | the same for the 1.1 layout and `signoff/wfu.toml` | 101 minutes (runs/14) |
| `make eco-equivalence`, `make eco-layout-check`, `make eco-clock-check`, `make eco-check-scan`, `make eco-check-reset-x`, `make eco-timing-model`, `make eco-hold-report`, `make eco-pins` | the own checks on the ECO layout | |
| `make eco-layout-figures`, `make eco-timing-figures`, `make eco-port-changes` | figures of the ECO layout for the integration notes | |
| `make model` | the two Murphi models of the ordering rules (outside CI) | |
| `make check-scan`, `make check-reset-x` | scan shift through all 17 chains, four-state reset check | |
| `make layout-check`, `make layout-clock-check` | floorplan and scan targets, insertion delay and skew over every sink of `clk` and `ring_clk` | |
| `make check-timing-model` | the slow timing model against the routed block at the ports | |
| `make doc-pins` | the east-edge pin table of the integration notes | |
| `make doc-layout-figures`, `make doc-timing-figures` | the layout, view and timing model figures of the integration notes | |
| `make layout-hold-report` | hold buffers by endpoint and stage | |
| `make eco-readme-picture` | the picture above, of the ECO layout | |
| `make selftest` | each own check on a bad copy of its input, which it must fail (outside CI) | 19 minutes |

`make signoff` writes its summary to
`build/wfu_eco/checks/signoff/summary.txt` (`make signoff-1.1` to
`build/wfu/checks/signoff/summary.txt`) and fails at the end if any step
failed or could not run. `runs/signoff.csv` holds the figures of the
recorded runs, as the sign-off command wrote them with `--record`. The
hand-off views of 1.2 land in `build/wfu_eco/views/`: GDS, LEF abstract,
Liberty and SPEF for the slow, typical and fast corners, the final netlist,
the SDC of each mode and the derived macro list.

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of the open flow in `$FLOW_HOME`, OpenROAD, KLayout, Verilator,
Debian's `rumur` for `make model`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification,
  with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, fields, ordering, ring and
  resets, enough to verify from
- [doc/integration.rst](doc/integration.rst): the integration notes, with
  the hand-off views, outline, clocks, port budgets, resets, scan, power and
  the east-edge pin order
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  run that covers each
- [doc/models.rst](doc/models.rst): the Murphi models and their findings
- [runs/runs.rst](runs/runs.rst): the layout runs and their records
- [signoff/](signoff/): the sign-off configurations of 1.1 (`wfu.toml`)
  and of the 1.2 ECO (`wfu_eco.toml`) and the locked limits;
  runs/signoff.csv holds the recorded figures
- [eco/](eco/): the patches, the ECO logic and the digests of the 1.1
  release run
