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

Release 1.2 adds the intake and warp-bus stall counters (indices 9 and 10)
as an ECO on the 1.1 layout (doc/specification.rst, section 13; runs/17).
Its ECO layout is built and its own checks pass on it, and its recording
run (runs/18, `make signoff --record` from a fresh clone of `e4b27ed`) is
under way. Until that run and the release run pass, release 1.2 is **not
signed off**, and version 1.1 below is the signed-off release.

The block is **signed off** and released as version 1.1 (section below,
runs/14 and runs/15). One `make signoff` from a fresh clone of commit
`90e75d6`, beside the lock and with an empty build folder, ended in
`SIGNOFF PASS wfu: 28 passed` in both modes at the slow, typical and fast
corners, with the lock compared, and every own check of the project passed
in the same run (runs/14). Its figures are recorded in `runs/signoff.csv`
by that run, and the figures below come from it unless a row names another
run. The release run of the release commit `878a980` with `--release`
passed with the same layout and every recorded figure matched (runs/15).

Closed: the full RTL with `OPEN_WARPS` = 2, frozen, with one later change
(below); the testbench with all twelve runs passing, coverage and mutants;
the Murphi models; the layout to GDS and the hand-off views with an ECO
stage at its end; every check of the sign-off command, among them
equivalence and the RTL proof, gate-level simulation, crossings, timing in
both modes at every corner, slew and load, the constraint audits, power and
static IR drop, DRC, LVS and the die-area goal; the project's own checks
(final netlist equivalence, withdrawn macro, floorplan and scan on the
placed and the final layout, clock tree for `clk` and `ring_clk`, scan
shift, four-state reset, timing model read-back), each seen to fail once on
a bad input ([tools/README.rst](tools/README.rst), section 6); the hold
padding recovered to 2,611 buffers against the release target of at most
3,000; and the integration notes, whose figures come from make targets on
the 1.1 layout.

Open: the shader-core owner's acceptance of the east-edge pin order
(doc/integration.rst, section 10), the one exit criterion that waits on the
owner and that the project cannot record. Release 1.1 leaves the pin order
of 1.0 unchanged, pin for pin.

Known weaknesses:

- The plan's clock tree, a placed trunk ending in a short H-tree with the
  tree builder below it, missed skew (187 ps, runs/03). The tree builder's
  own tree from the south-west corner is used instead: 271.3 ps of
  insertion and 26.9 ps of skew at SS, but the plan's 120 ps trunk and
  200 ps local split is not kept.
- The final layout holds 2,611 hold buffers, within the release target of
  3,000 but above the plan's first budget of 1,800. About 1,180 of them
  serve the macro inputs, directly or behind the write-data and address
  logic, because the macro model asks for 50 ps of hold, and that figure
  rests on its typical-only view (runs/13). Two ideas were not tried: a
  smaller hold repair margin than 10 ps, and the kit's delay cells.
- The SLVT share rose from 1.79% to 4.60% with the new chain order, since
  setup after the clock-tree stage was worse and repair mended it with
  SLVT cells; why the order costs setup there was not traced (runs/14).
- The outline is 235.0 x 146.9 um, not the plan's 199 x 124 um, because the
  512-position scoreboard alone takes about 45,000 cells.
- The sign-off's DRC deck runs on a sample of 77 of the die's 384 windows.
- The RTL proof of the sign-off rests on 20,000 random cycles for 12,869 of
  its 39,802 compare points. Equivalence of the final netlist with the
  synthesized one is a full proof.
- The macro's timing, power and IR drop figures rest on its typical-only
  view and are estimates.
- The self-tests of the own checks are outside CI and sign-off, and ran
  once, on a build of `b707925` (tools/README.rst, section 8).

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
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns, slack >= 0 | +53.2 ps over 36 slack items; flow +40.5 ps | runs/14 |
| Hold at FF and SS, both modes | slack >= 0 | +12.0 ps at FF; flow +12.5 ps | runs/14 |
| Ring clock, scan shift | 10 ns | passes in both modes | runs/14 |
| Placed setup slack at SS, ideal clocks | >= -62 ps | +78.7 ps | runs/06 |
| Clock insertion delay over every sink, macros included | <= 350 ps | `clk` 271.3 ps, `ring_clk` 130.8 ps at SS | clock check, runs/14 |
| Clock skew over every sink | <= 80 ps | `clk` 26.9 ps, `ring_clk` 5.6 ps at SS | clock check, runs/14 |
| Slew | <= 0.32 ns | 0.240 ns worst, 0 pins over | runs/14 |
| SLVT share of cells | <= 35% | 4.60% | flow report, runs/14 |
| Starting utilization | 52% | 51.98% at the floorplan, 54.76% finished | runs/06, runs/14 |
| Die area, fixed at RTL freeze | <= 36,190 um2 | 36,186 um2 | runs/14 |
| Static IR drop per rail, 3 mW per macro | <= 2% | 0.93% VDD, 0.84% VSS | runs/14 |
| Power at TT on the workload run | | 59.18 mW, of which 42.3 mW in the macros | runs/14 |
| Direct quads a cycle | >= 2.0 | 2.0 | bench, runs/14 |
| Re-tests a cycle | >= 1.0 | 1.0 | bench, runs/14 |
| Replay latency on an isolated clear | <= 5 cycles | 3 | bench, runs/14 |
| Cells | <= 100,000 | 87,747 synthesized, 101,675 finished | runs/14 |
| Hold buffers in the final layout, release 1.1 | <= 3,000 | 2,611 | `make layout-hold-report`, runs/14 |
| Coverage | >= 90% of lines and branches | 99.9% lines, 99.7% branches | runs/14 |
| DRC | no marker in a judged rule | 0 markers on 77 of 384 windows | runs/14 |
| Withdrawn `fakeram_256x128` in any netlist or layout | none | none in 63 views and the macro list | `make check-macro`, runs/14 |
| Pending-buffer capacity | 131,072 bits | 8 x 256 x 64 = 131,072 bits | RTL |
| Timing model against the routed block, port slack | within 5 ps | within 1.17 ps on every interface | `make check-timing-model`, runs/14 |

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
checks of the lock, the design, the bench, its coverage and its mutants, the
layout through global placement with its placement gate, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the
floorplan and scan check on the detailed placement, and the withdrawn-macro
check.

| Target | What it builds or checks | Time on this machine |
|---|---|---|
| `make` | macro list, synthesis, layout to GDS and the hand-off views, at 4 threads | 12 minutes (runs/14) |
| `make ci` | the checks above, as CI runs them | 12 minutes (a clean clone of `de01236`) |
| `make signoff` | `make`, then each own check and the sign-off command at 12 cores, one result line each; `SIGNOFF_FLAGS` passes `--record` or `--release` | 101 minutes (runs/14) |
| `make model` | the two Murphi models of the ordering rules (outside CI) | |
| `make check-scan`, `make check-reset-x` | scan shift through all 17 chains, four-state reset check | |
| `make layout-check`, `make layout-clock-check` | floorplan and scan targets, insertion delay and skew over every sink of `clk` and `ring_clk` | |
| `make check-timing-model` | the slow timing model against the routed block at the ports | |
| `make doc-pins` | the east-edge pin table of the integration notes | |
| `make doc-layout-figures`, `make doc-timing-figures` | the layout, view and timing model figures of the integration notes | |
| `make layout-hold-report` | hold buffers by endpoint and stage | |
| `make readme-picture` | the picture above | |
| `make selftest` | each own check on a bad copy of its input, which it must fail (outside CI) | 19 minutes |

`make signoff` writes its summary to `build/wfu/checks/signoff/summary.txt`
and fails at the end if any step failed or could not run. `runs/signoff.csv`
holds the figures of the recorded run, as the sign-off command wrote them
with `--record`. The hand-off views land in `build/wfu/views/`: GDS, LEF
abstract, Liberty and SPEF for the slow, typical and fast corners, the final
netlist, the SDC of each mode and the derived macro list.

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
- [signoff/](signoff/): the sign-off configuration and the locked limits;
  runs/signoff.csv holds the recorded figures
