# WFU: early-depth ordering and warp formation unit

The WFU sits beside each shader core of a phone GPU. It takes two early-depth
tested quads a cycle from the rasterizer, holds quads whose early result may
be stale because a late-depth quad at the same position has not retired,
re-tests them on the depth unit once the position clears, and packs the quads
that pass into warps of eight for the shader core. A 16-bit configuration ring
on its own 100 MHz clock reaches its registers and event counters.

The block is one flat level, `wfu`, on ASAP7. Release 2.0 on this main line
is the 900 MHz speed grade (`clk` at 1.111 ns), a drop-in for release 1.2,
which stays the 0.8 GHz grade (1.25 ns). The pending-quad buffer is rebanked
onto eight `fakeram_256x64` macros after the memory release withdrew
`fakeram_256x128`; its capacity stays 131,072 bits.

![Routed WFU: logic band above the row of eight macros](doc/images/wfu_layout.png)

## Status

Release 2.0, the 900 MHz grade, passed its recording sign-off: one
`make signoff` from a fresh clone of commit `02d295c`, beside the lock and
with an empty build folder, built the layout, ran every own check of the
project and ended in `SIGNOFF PASS wfu_900mhz: 29 passed` for `signoff/wfu_900mhz.toml`, every own
check passing (runs/22). Its figures are recorded in `runs/signoff.csv`, and
the figures below come from it unless a row names another run. The release run of the release
commit `ffff8f6` with `--release` passed with the same layout, byte for
byte, and every recorded figure matched (`SIGNOFF PASS wfu_900mhz: 30 passed`, runs/23),
so 2.0 is **signed off** and released as commit `ffff8f6`. The commits
after it change documents and run records only.

Release 1.2 stays signed off and released as the 0.8 GHz grade (commit
`69eb314`, runs/18 and runs/19).

Closed for 2.0: the fold of the 1.2 patches, equal to the copy that 1.2
built; the testbench of the lock, unchanged, with its twelve runs on the RTL
and on the synthesized and final netlists at 1.111 ns and the figures of
1.2 (2.0 and 1.0 quads a cycle, replay latency 3 cycles), coverage and
mutants; the reset-gated outputs' release off the reset tree; the layout to
GDS and the hand-off views; every check of the sign-off command, among them
the `[frozen]` pins, pin order and outline against the 1.2 pin table,
equivalence, the RTL proof, gate-level simulation, crossings, timing in both
modes at every corner, power, static IR drop at 3.375 mW a macro, DRC and
LVS; and the project's own checks (final netlist proof, withdrawn macro,
floorplan and scan, clock tree with the clock pin slew at SS, scan shift,
four-state reset, timing model read-back, hold buffers against 3,000,
east-edge pin table, pins, pin order, outline and M9 straps against the 1.2
pin table), each seen to fail once on a bad input
([tools/README.rst](tools/README.rst), sections 6 and 8).

Open: the shader-core owner's acceptance of the east-edge pin order
(doc/integration.rst, section 10), the one exit criterion that waits on the
owner and that the project cannot record. Release 2.0 keeps the pin order,
pins, outline and M9 straps of 1.2, as `make check-east-edge-pins` and
`make check-pins` show.

Known weaknesses:

- The final layout holds 2,891 hold buffers against the limit of 3,000
  (runs/21). LVT logic needs more padding than the RVT logic of 1.2, 1,269
  of them serve flop data inputs, and only the kit's RVT delay cells, which
  hold repair alone may use, brought the count under the limit; a smaller
  hold margin gave more, not fewer.
- The chain stitching of 1.1 could move the input of a repeater that the
  last flop's logic shares with its scan output. It did so on the first
  2.0 layout, which the workload on the final netlist and the netlist proof
  caught (runs/21), and it is fixed. The 1.1 and 1.2 layouts have no such
  case, as their netlist proofs show.
- The assertion paths from `rst_n` to the three reset-gated outputs are
  now the worst outputs of the layout, +104.8 ps at SS at sign-off to
  `dep_retest_valid`, since the pin feeds the synchronizer and the three
  group gates across the die; their arcs in the timing model grew by up to
  163 ps against 1.2.
- The clock pin slew reaches 63.2 ps at SS, where no limit applies;
  the limit of 60 ps holds at TT, where it is 46.0 ps in the clock check and 43.8 ps at sign-off.
- Every port's timing model changes against 1.2, since 2.0 is a new layout
  (`doc/port_changes/`). The comparison keeps one range for each port and
  related pin, so a change inside the range of setup and hold arcs is not
  listed, tied arcs are matched by their order, and only the `capacitance`
  attribute of a pin is compared.
- One control mutant in the sign-off's draw survives the bench:
  the reset value of `late_flag` in `pending_buffer.sv` stuck at 1. The
  sign-off draws its
  mutants from the RTL, so the draw differs from 1.2's. The bench is locked
  for 2.0 and was not edited.
- The sign-off's DRC deck runs on a sample of 77 of 384 windows. The
  sign-off's proof against the RTL settles 737 of 739 outputs, every clock
  and reset, 536 of 600 macro inputs but only 19 of 12,858 registers' next
  states, and the rest rests on 64 random runs of 20,000 cycles without a
  difference (1.2 left 12,903 of 39,904 points to them). Equivalence of the
  final netlist with the synthesized one is a full proof, in the sign-off
  and in the project's own check.
- The macro's timing, power and IR drop figures rest on its typical-only
  view and are estimates, and the trial's IR drop (runs/20) came from the
  router's grid analysis with placement estimates.
- The self-tests of the own checks are outside CI and sign-off and ran once
  on 2.0; the equivalence self-test was not run again, but the proof failed
  on the defective netlist of runs/21 (tools/README.rst, section 6).
- The same test and seed of the bench run 8,787 cycles at 1.25 ns and 7,747
  cycles at 1.112 ns, because the bench times its ring traffic in ns, so the
  power of the two releases is compared by the energy a cycle of each run
  (73.9 and 74.4 pJ), not over the same cycles.
- The plan's clock tree (a placed trunk with a 120 and 200 ps split) is not
  kept; the tree builder's own tree is used, as in 1.0 to 1.2.

## Release 2.0

Release 2.0 is a new implementation of the block for a 1.111 ns core clock
(doc/specification.rst, section 14). It has the function of 1.2, counters 9
and 10 included, and the same outline, signal pins, pin order, M9 supply
straps and eight macros. Its configuration is `signoff/wfu_900mhz.toml` on
the locked `signoff/wfu_900mhz.limits.toml`. Version 2.0 is commit `ffff8f6`. The recording sign-off of commit
`02d295c` passed (runs/22), and the release run of `ffff8f6` passed
(runs/23, 103 minutes); `ffff8f6` adds the recorded figures, run
records, the README and the picture, none of which changes what `make`
builds.

The work went as follows:

- Fold (`b7651dd`): the 1.2 patches are applied to `rtl/`, `model/` and
  `tb/`, which then equal the patched copy that the 1.2 release run built,
  and `tb/` equals the lock (runs/20). The 0.8 GHz configuration, the ECO
  configuration, `eco/` and the ECO stages left the main line
  (`f25cb6d`); they stay in `69eb314`.
- Trial at 1.111 ns with the settings of 1.1 (runs/20): placed WNS
  -51.3 ps on 37 endpoints, within 5% of the period; the reset-gated
  outputs ran through the core reset tree, about -13 ps at 1.111 ns on the
  1.2 layout; IR drop on the placed trial 1.21% and 1.14% at 3.375 mW a
  macro (the router's own grid analysis).
- RTL (`3cc7d56`, the RTL freeze of 2.0): each pin group of `rast_ready`,
  `dep_retest_valid` and `warp_valid` gets its own copy of the reset
  synchronizer's second stage and its own gate, off the reset tree. No
  cycle count changes.
- Layout (runs/21): LVT is the main flavour and RVT serves only hold
  repair, with the kit's RVT delay cells; the outline is the fixed one of
  1.0; the chain stitching no longer moves a repeater that the last flop's
  logic shares with the scan output, a defect from 1.1 that the workload at
  1.111 ns and the netlist proof found.
- Checks: `make check-pins` against the pin table of 1.2
  (`tests/cases/pin_table_1.2.txt`, written by `scripts/pin_table.tcl` from
  the 1.2 release build), the sign-off's `[frozen]` pins, pin order and
  outline against a DEF that the build writes from that table, the
  hold-buffer limit in `make layout-hold-report`, the east-edge pin table
  against the committed one, the clock pin slew at SS in the clock check,
  and `scripts/timing_model_changes.py`, which now keeps every arc and steps
  in exact decimals.

The 2.0 layout compares with 1.2 as below.

| Figure | 1.2 (runs/18) | 2.0 (runs/22) |
|---|---|---|
| Period of `clk` | 1.25 ns | 1.111 ns |
| Setup slack at SS, sign-off (flow) | +53.2 ps (+40.5) | +39.7 ps (+28.1) |
| Setup TNS, flow | 0 | 0 |
| Hold slack, sign-off (flow) | +12.0 ps (+12.5) | +11.1 ps (+12.4) |
| Output setup at SS, worst output, sign-off | +143.6 ps, `core_reset.stage_one` to `rast_ready` | +104.8 ps, `rst_n` to `dep_retest_valid` |
| `rast_ready`, `warp_valid`, `dep_retest_valid` setup from a register at SS, flow | +125.9, +142.5, +168.8 ps at 1.25 ns | +227.0, +194.1, +197.3 ps at 1.111 ns |
| SLVT share of cells | 4.70% | 2.35% |
| LVT, RVT, SLVT cells of the final netlist, taps and fillers aside | 24.1%, 71.0%, 4.9% | 94.7%, 2.8%, 2.4% (RVT only in hold cells) |
| Finished cells | 102,016 | 102,162 |
| Cell area, sign-off | 13,229.6 um2 | 13,293.6 um2 |
| Utilization of the core, sign-off | 54.87% | 55.06% |
| Power at TT on the workload run, and energy a cycle | 59.13 mW over 10,984 ns (8,787 cycles), 73.9 pJ | 66.92 mW over 8,614 ns (7,747 cycles at 1.112 ns), 74.4 pJ |
| Static IR drop, VDD and VSS | 0.93%, 0.84% at 3 mW a macro | 1.04%, 0.94% at 3.375 mW a macro |
| `clk` insertion delay and skew at SS, every sink | 271.5 ps, 27.0 ps | 285.0 ps, 31.7 ps |
| Clock pin slew at SS (TT) | 63.6 ps (47.7 ps) | 63.2 ps (46.0 ps) |
| Hold buffers | 2,694 | 2,891 |

## Releases 1.0 to 1.2 and the 0.8 GHz grade

The 0.8 GHz grade is the layout of release 1.2, built and signed off from its
own commit under the lock of its time. The earlier releases are listed below
with their commits and sign-off runs.

| Release | Commit | Sign-off runs | Content |
|---|---|---|---|
| 1.0 | `aad46e7` | runs/09 (`--record`, 27 passed), runs/12 (`--release`, 29 passed) | the rebanked block at 1.25 ns |
| 1.1 | `878a980` | runs/14 (`--record`, 28 passed), runs/15 (`--release`, 29 passed) | scan chains stitched by clock leaf, 2,611 hold buffers |
| 1.2 | `69eb314` | runs/18 (`--record`, 29 passed), runs/19 (`--release`, 30 passed) | stall counters 9 and 10 as an ECO on the 1.1 layout |

A release is rebuilt from its commit in a work tree of its own, beside the
project, with `make` for the layout and views or `make signoff` for the whole
sign-off, as below for 1.2. A checkout of 1.2 builds the 1.1 layout with
`make` and the ECO on it with `make eco-copy eco-all`.

```
git worktree add ../wfu-1.2 69eb314
cd ../wfu-1.2 && make && make eco-copy eco-all
```

Built beside the current lock, a 1.x commit fails the sign-off's lock check,
because its `tb/` is the 1.1 testbench and the lock now holds the 1.2
testbench that 2.0 uses; nothing else of its sign-off depends on the lock.
`signoff lock` in a work tree of `69eb314` beside the lock named three
files: `tb/wfu_runs_pkg.sv` and `tb/wfu_tb.sv`, and
`signoff/wfu_900mhz.limits.toml`, which no 1.x commit has. A whole sign-off
of a 1.x commit beside this lock was not run. A later job on the
0.8 GHz grade gets a lock of its own. The release notes of 1.0 to 1.2 stand
in the README of `69eb314`.

## RTL Freeze

The RTL of 1.0 was frozen at commit `b21f4c1`, and the outline with it.
Release 1.2 added the stall counters as a patch, which 2.0 folds in, and
release 2.0 froze its RTL at `3cc7d56`, where placed timing stood at
+6.5 ps (runs/21), within 5% of the period. Every later RTL change needs a
reason from a report, a review finding or a failing test.

| Item | Value | Source |
|---|---|---|
| Freezing commit of 1.0 | `b21f4c1` | runs/06 |
| `OPEN_WARPS` | 2 | runs/01 |
| Core, fixed at the 1.0 freeze | 544 rows of 4,352 sites, 235.008 x 146.880 um, 34,518 um2 | floorplan stage, runs/06 |
| Die | 239.328 x 151.200 um, 36,186 um2 | floorplan stage, runs/06 |
| Macro row | 185.76 um of the 235.008 um core, 49.25 um spare | floorplan stage, runs/06 |
| Change after the 1.0 freeze | `e057020`: the reset synchronizer's output uses its pin once, same function (runs/11) | runs/09 |
| Freezing commit of 2.0 | `3cc7d56`: the 1.2 patches folded, and each reset-gated output group with its own copy of the synchronizer's second stage (runs/20) | runs/21 |
| Synthesized cells of 2.0 | 88,131 and 8 macros (12,858 registers) | runs/22 |

## Targets and results

The targets of the requirements, at the 900 MHz grade, are set against the
measured results of release 2.0 below. Figures name the run that gave them.
Run 22 built the layout of run 21 again, byte for byte.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns, slack >= 0 | +39.7 ps over 36 slack items; flow +28.1 ps | runs/22 |
| Hold at FF and SS, both modes | slack >= 0 | +11.1 ps; flow +12.4 ps | runs/22 |
| Ring clock, scan shift | 10 ns | passes in both modes | runs/22 |
| Placed setup slack at SS, ideal clocks | >= -55.6 ps (5% of the period) | +6.5 ps | runs/21 |
| Clock insertion delay over every sink, macros included | <= 350 ps | `clk` 285.0 ps, `ring_clk` 113.4 ps at SS | `make layout-clock-check`, runs/22 |
| Clock skew over every sink | <= 80 ps | `clk` 31.7 ps over 12,787 sinks, `ring_clk` 13.7 ps at SS | `make layout-clock-check`, runs/22 |
| Clock pin slew | <= 60 ps at TT | 46.0 ps at TT; 63.2 ps at SS, reported only | `make layout-clock-check`, runs/22 |
| Port register spread at SS | <= 55.6 ps in `func` | 10.5 ps over 1,244 port registers (11.2 ps in `shift`) | runs/22 |
| Slew | <= 0.32 ns | 0.243 ns worst at SS, 0 pins over | runs/22 |
| SLVT share of cells | <= 35% | 2.35% finished, 12.09% at placement (every stage in runs/21) | flow reports, runs/21 |
| Starting utilization | 52% | 52.39% at the floorplan of the fixed outline, 55.06% finished | runs/21, runs/22 |
| Die area, fixed at the 1.0 RTL freeze | <= 36,190 um2 | 36,186 um2 | runs/22 |
| Pins, pin order, outline, M9 straps | equal to 1.2 | equal: 1,195 pins, 22 straps | `make check-pins`, sign-off `[frozen]`, runs/22 |
| Static IR drop per rail, 3.375 mW per macro | <= 2% | 1.04% (7.30 mV) on VDD, 0.94% (6.58 mV) on VSS, at the bank 3 macros | runs/22 |
| Power at TT on the workload run | | 66.92 mW over 8,614 ns, of which 47.4 mW in the macros | runs/22 |
| Direct quads a cycle | >= 2.0 | 2.0 | bench, runs/22 |
| Re-tests a cycle | >= 1.0 | 1.0 | bench, runs/22 |
| Replay latency on an isolated clear | <= 5 cycles | 3 | bench, runs/22 |
| Cells | <= 100,000 | 88,131 synthesized, 102,162 finished | runs/22 |
| Hold buffers in the final layout | <= 3,000 | 2,891 | `make layout-hold-report`, runs/22 |
| Coverage | >= 90% of lines and branches | 99.9% lines, 99.7% branches | runs/22 |
| Mutants | >= 85% of all, 70% of control | 100%, 95% of control | runs/22 |
| DRC | no marker in a judged rule | 0 markers on 77 of 384 windows | runs/22 |
| Withdrawn `fakeram_256x128` in any netlist or layout | none | none in the views and the macro list | `make check-macro`, runs/22 |
| Pending-buffer capacity | 131,072 bits | 8 x 256 x 64 = 131,072 bits | RTL |
| Timing model against the routed block, port slack | within 5 ps | within 0.88 ps on every interface | `make check-timing-model`, runs/22 |
| East-edge pin order | unchanged from 1.2 | byte for byte | `make check-east-edge-pins`, runs/22 |

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
checks of the lock, the design, the bench, its coverage and its mutants, the
layout through global placement with its placement gate, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the
floorplan and scan check on the detailed placement, and the withdrawn-macro
check.

| Target | What it builds or checks | Time on this machine |
|---|---|---|
| `make` | macro list, synthesis, the layout to GDS, its hand-off views in `build/wfu/views/` and the start DEF of the pin table, at 4 threads | 12 minutes (runs/22) |
| `make ci` | the checks above, as CI runs them | 12 minutes (`.ci/run` on a clean clone of `ffff8f6`) |
| `make signoff` | `make`, each own check on the final layout and the sign-off command on `signoff/wfu_900mhz.toml` at 12 cores, one result line each; `SIGNOFF_FLAGS` passes `--record` or `--release` | 117 minutes (runs/22) |
| `make equivalence EQUIV_STAGE=final EQUIV_NETLIST=build/wfu/final/wfu_final.v` | proof of the final netlist against the RTL | |
| `make check-scan`, `make check-reset-x` | scan shift through all 17 chains, four-state reset check | |
| `make layout-check`, `make layout-clock-check` | floorplan and scan targets; insertion delay, skew and clock pin slew over every sink of `clk` and `ring_clk` | |
| `make check-timing-model` | the slow timing model against the routed block at the ports | |
| `make layout-hold-report` | hold buffers by endpoint and stage, against the limit of 3,000 | |
| `make check-pins` | pins, pin order, outline and M9 straps against the 1.2 pin table | |
| `make check-east-edge-pins` | the east-edge pin table of the final layout against `doc/east_edge_pins.rst` | |
| `make pin-table PIN_SOURCE_DEF=...` | the 1.2 pin table, from the final DEF of a 1.2 release build | |
| `make doc-port-changes BEFORE_VIEW_DIR=...` | the lists in `doc/port_changes/` of every port whose timing model changes against the 1.2 views | |
| `make doc-pins`, `make doc-layout-figures`, `make doc-timing-figures` | the east-edge pin table and the figures of the integration notes | |
| `make readme-picture` | the picture above | |
| `make model` | the two Murphi models of the ordering rules (outside CI) | |
| `make selftest` | each own check on a bad copy of its input, which it must fail (outside CI) | |

`make signoff` writes its summary to `build/wfu/checks/signoff/summary.txt`
and fails at the end if any step failed or could not run.
`runs/signoff.csv` holds the figures of the recorded runs, as the sign-off
command wrote them with `--record`: the `wfu` and `wfu_eco` rows of 1.1 and
1.2 and the `wfu_900mhz` rows of 2.0. The layout scripts are described in
doc/specification.rst and [tools/README.rst](tools/README.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of the open flow in `$FLOW_HOME`, OpenROAD, KLayout, Verilator,
Debian's `rumur` for `make model`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification,
  with floorplan, clocking and the derived sizes and margins; section 14 is
  the 900 MHz grade
- [doc/interface.rst](doc/interface.rst): ports, fields, ordering, ring and
  resets, enough to verify from
- [doc/integration.rst](doc/integration.rst): the integration notes, with
  the hand-off views, outline, clocks, port budgets, the timing model
  changes against 1.2, resets, scan, power and the east-edge pin order
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  run that covers each, S1 to S4 for release 2.0
- [doc/models.rst](doc/models.rst): the Murphi models and their findings
- [runs/runs.rst](runs/runs.rst): the layout runs and their records
- [signoff/](signoff/): the sign-off configuration of 2.0 and the locked
  limits of both grades; runs/signoff.csv holds the recorded figures
