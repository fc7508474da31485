# WFU: early-depth ordering and warp formation unit

The WFU sits beside each shader core of a phone GPU. It takes two early-depth
tested quads a cycle from the rasterizer, holds quads whose early result may
be stale because a late-depth quad at the same position has not retired,
re-tests them on the depth unit once the position clears, and packs the quads
that pass into warps of eight for the shader core. A 16-bit configuration ring
on its own 100 MHz clock reaches its registers and event counters.

The block is one flat level, `wfu`, on ASAP7. Release 2.1.1 on this main
line is the 900 MHz speed grade (`clk` at 1.111 ns) with spare cells for
metal-only ECOs and with the held words of its clock-domain crossing kept
through either reset, a drop-in for releases 2.1, 2.0 and 1.2; release 1.2
stays the 0.8 GHz grade (1.25 ns). The pending-quad buffer is rebanked onto eight
`fakeram_256x64` macros after the memory release withdrew
`fakeram_256x128`; its capacity stays 131,072 bits.

![Routed WFU: logic band above the row of eight macros](doc/images/wfu_layout.png)

## Status

Release 2.1.1 is signed off and released as commit `402c62b`. Its
recording sign-off, one `make signoff` from a fresh clone of commit
`cf8d824`, beside the lock and with an empty build folder, built the
layout, ran every own check of the project and ended in
`SIGNOFF PASS wfu_900mhz: 29 passed` for `signoff/wfu_900mhz.toml`, every
own check passing (runs/30). Its figures are recorded in
`runs/signoff.csv`, and the figures below come from it unless a row names
another run. The release run, `make signoff` with `--release` from a fresh
clone of the release commit `402c62b`, ended in
`SIGNOFF PASS wfu_900mhz: 30 passed`, every own check passing, the lock
compared and all 19 recorded figures equal; its final DEF, netlist and
views equal those of run 30 byte for byte, and its GDS differs only in its
record dates (runs/31). Commits after `402c62b` change run records,
documents and the tools notes only.

Release 2.1 stays signed off and released as commit `dbbf68a` (runs/27 and
runs/28), release 2.0 as commit `ffff8f6` (runs/22 and runs/23), and
release 1.2 as the 0.8 GHz grade (commit `69eb314`, runs/18 and runs/19).

Closed for 2.1.1: the held words of the ring crossing, which no reset
changes while the other domain samples them, and the core side of both
handshakes on the ring reset through a synchronizer of its own (runs/29);
the crossing reset bench `make check-reset-handshake`, in `make ci` and
`make signoff`, which passes 488 cases and fails 661 times on the 2.1
crossing (`make selftest-reset-handshake`); the least low time of the
reset pins in the documents and in the reason of the sign-off's reset
crossing entry; the ten facts of the interface that the documents stated
wrongly or left open; the layout to GDS and the hand-off views at 1.111 ns
with every target of 2.1 met; the pins, pin order, outline and M9 straps
against the 1.2 pin table; every check of the sign-off command, whose
proof against the RTL now settles every register; every own check; and
the metal-only rehearsal on the 2.1.1 layout (runs/29).

Open: the shader-core owner's acceptance of the east-edge pin order
(doc/integration.rst, section 10), the one exit criterion that waits on the
owner and that the project cannot record. Release 2.1.1 keeps the pin
order, pins, outline and M9 straps of 1.2, 2.0 and 2.1, as
`make check-east-edge-pins` and `make check-pins` show.

Known weaknesses:

- The surviving control mutant of the sign-off's draw, the reset value of
  `late_flag` in `pending_buffer.sv` stuck at 1, is equivalent by the
  argument of runs/26, but the equivalence checker did not decide it, so
  `make prove-late-flag-mutant` fails on it and is a listed miss. The bench
  is locked and was not edited.
- The crossing reset bench runs on the RTL only and applies one reset pin
  at a time; both resets together, the held counter index and a held clear
  request were not swept, and no test drives a reset pulse shorter than
  the stated least low time (runs/29).
- `rast_valid` is buffered by one cell 61 um from its pin, so its pin
  capacitance in the slow timing model rose from 3.7 fF in 2.1 to 6.8 fF.
  Every port but 42 has a changed timing model against 2.1
  (`doc/port_changes/2.1.1/`), and `ring_rst_n` gains a check against
  `clk`. The comparison keeps one range for each port and related pin, so
  a change inside the range of setup and hold arcs is not listed, tied
  arcs are matched by their order, and only the `capacitance` attribute of
  a pin is compared.
- Synthesis gave 1,345 more cells for a change of about twenty in the RTL,
  and the proof against the RTL at sign-off went from 19 registers to all
  12,858; neither cause was traced (runs/29, runs/30).
- The scan chains are stitched again, so test patterns must be made from
  the 2.1.1 chain list.
- The clock pin slew reaches 63.7 ps at SS, where no limit applies; the
  limit of 60 ps holds at TT, where it is 46.7 ps in the clock check and
  44.0 ps at sign-off.
- The metal-only rehearsal ran only `frozen`, `routing`, `lvs` and `slack`
  on its layout; its function is kept by construction and was not proved
  (runs/25, runs/29).
- The sign-off's DRC deck runs on a sample of 77 of 384 windows.
- The macro's timing, power and IR drop figures rest on its typical-only
  view and are estimates.
- The self-tests of the own checks are outside CI and sign-off; on 2.1.1
  `make selftest` ran once, on the release run's build, and all ten cases
  passed (runs/31).
- The same test and seed of the bench run 8,787 cycles at 1.25 ns and 7,747
  cycles at 1.112 ns, because the bench times its ring traffic in ns, so
  the power of 1.2 and 2.x is compared by the energy a cycle.

## Release 2.1.1

Release 2.1.1 is release 2.1 with the held words of the ring crossing kept
through either reset. In 2.1 a core reset reloaded the held snapshot word
while the ring side could be capturing it into `SNAP_DATA`, so the 16 flops
could take part old value and part zero. The fix (`ffd1339`) loads each
held word only when its handshake loads it, with no reset and behind a
clock gate that does not open on reset, and resets the core side's request
synchronizers and acknowledges with the ring reset through a `reset_sync`
of their own on `clk` (WFU Block Specification, sections 5 and 6). A
snapshot under way at a core reset reads the counter before the reset or
the cleared counter. The documents also state the least low time of the
reset pins and the other facts of the interface that the block already had
(WFU Interface Specification, sections 3.1, 4.1, 7.3, 7.4, 8, 9.2, 9.3 and
10).

The block is laid out afresh from synthesis with the layout scripts of 2.1,
so it is a drop-in for 2.1, 2.0 and 1.2 at the pins but every mask of its
area changes (doc/integration.rst, section 12). The recording sign-off of
commit `cf8d824` passed (runs/30), and so did the release run of the
release commit `402c62b` (runs/31). The metal-only ECO rehearsal of 2.1,
`make metal-eco` and `make metal-eco-signoff`, stays in the tree outside
the build and CI; it ran on the 2.1 layout at commit `48666e7` (runs/25)
and again on the 2.1.1 layout at commit `cf8d824` (runs/29).

The 2.1.1 layout compares with 2.1 as below, each on the same workload run
of the locked bench.

| Figure | 2.1 (runs/27) | 2.1.1 (runs/30) |
|---|---|---|
| Setup WNS at SS, sign-off (flow); TNS | +37.8 ps (+26.2); 0 | +39.5 ps (+28.5); 0 |
| Hold slack, sign-off (flow) | +11.8 ps (+12.4) | +11.9 ps (+12.4) |
| Output setup at SS, worst output, sign-off | +120.7 ps, `rst_n` to `dep_retest_valid` | +176.8 ps, `rst_n` to `rast_ready` |
| Synthesized cells | 88,131 | 89,476 |
| Hold buffers: macro, scan, data inputs, behind logic | 2,505: 483, 706, 1,050, 266 | 2,650: 590, 653, 983, 424 |
| Finished cells, of them spares | 102,471, 1,053 | 103,931, 1,040 |
| Cell area, utilization, sign-off | 13,365.0 um2, 55.27% | 13,533.7 um2, 55.76% |
| SLVT share of cells | 2.15% | 3.08% |
| Power and leakage at TT, energy a cycle | 67.03 mW, 1.20 mW, 74.5 pJ | 67.36 mW, 1.21 mW, 74.9 pJ |
| Static IR drop, VDD and VSS, 3.375 mW a macro | 1.04%, 0.94% | 1.04%, 0.94% |
| `clk` insertion and skew at SS, every sink | 266.7 ps, 23.9 ps over 12,945 | 274.0 ps, 27.5 ps over 12,943 |
| `ring_clk` insertion and skew at SS | 129.6 ps, 6.7 ps over 83 | 108.9 ps, 8.0 ps over 83 |
| Clock pin slew at TT (SS, reported only) | 44.0 ps (59.7 ps) | 46.7 ps (63.7 ps) |
| Spare cells, clusters, reach of control and all registers | 1,053, 81, 17.8 and 32.0 um | 1,040, 80, 17.6 and 32.2 um |
| Sign-off proof against the RTL | 19 of 12,858 registers, the rest by random runs | 12,858 of 12,858 registers |

## Release 2.1

Release 2.1 is the 2.0 block with spare cells in its layout, so that a fix
found late, or on silicon, can be made in metal and vias only
(doc/specification.rst, section 15). The RTL is that of the 2.0 freeze
(`3cc7d56`), and the function, outline, signal pins, pin order, M9 straps,
macros, configuration and locked limits are those of 2.0. The recording
sign-off of commit `48666e7` passed (runs/27), and so did the release run
of the release commit `dbbf68a` (runs/28).

The work went as follows:

- Spare stage `flow/6_1_spares.tcl` (runs/24), after global placement: the
  registers are found by query and classed by unit, the core is cut into
  tiles of at most 38 um, tiles of the control units into four, and a
  cluster of 13 cells (NAND, NOR, two inverters, buffer, AND-OR, OR-AND,
  XOR, two scan flops, the kit's RVT delay cell and a tie cell of each
  polarity) stands at the centre of each tile's registers, fixed, with
  clusters added for registers still out of reach. Inputs are tied, spare
  flops clocked from `clk` (or `ring_clk` in the two clusters beside the
  ring node) and taken by the tree builder as sinks; don't-touch is set
  after the tree. A first attempt left 13 control-unit registers 21 to
  26 um from a cluster and was changed.
- Own checks: the floorplan and scan check takes spare flops as a class of
  their own and still fails on a functional flop left off a chain
  (`make selftest-floorplan-chain`); the clock check lists the spare flop
  sinks; `make layout-spare-report` gives the spares by kind, the clusters,
  the reach of every unit and the spares' power, and is a step of
  `make signoff`.
- Metal-only rehearsal (runs/25): `make metal-eco` put a spare NAND and
  inverter in front of one load of a replay-unit net on a copy of the final
  database and rerouted 5 nets; `make metal-eco-signoff` passed `frozen`
  (keeping `base_layers`, `pins`, `pin_order`, `outline` and the layers V7,
  M8, V8 and M9), `routing`, `lvs` and `slack` with
  `signoff/wfu_900mhz_rehearsal.toml`. The rehearsal is not released; its
  script and configuration stay for the next ECO.
- The late flag control mutant (runs/26), the chain grouping of
  `layout_figures.txt`, and the port change lists, which now give both arcs
  of every output that moves.

The 2.1 layout compares with 2.0 as below, each on the same workload run
of the locked bench.

| Figure | 2.0 (runs/22) | 2.1 (runs/27) |
|---|---|---|
| Setup WNS at SS, sign-off (flow); TNS | +39.7 ps (+28.1); 0 | +37.8 ps (+26.2); 0 |
| Hold slack, sign-off (flow) | +11.1 ps (+12.4) | +11.8 ps (+12.4) |
| Output setup at SS, worst output, sign-off | +104.8 ps, `rst_n` to `dep_retest_valid` | +120.7 ps, `rst_n` to `dep_retest_valid` |
| Hold buffers: macro, scan, data inputs, behind logic | 2,891: 623, 737, 1,269, 262 | 2,505: 483, 706, 1,050, 266 |
| Finished cells, of them spares | 102,162, none | 102,471, 1,053 |
| Cell area, utilization, sign-off | 13,293.6 um2, 55.06% | 13,365.0 um2, 55.27% |
| SLVT share of cells | 2.35% | 2.15% |
| Power and leakage at TT, energy a cycle | 66.92 mW, 1.20 mW, 74.4 pJ | 67.03 mW, 1.20 mW, 74.5 pJ |
| Static IR drop, VDD and VSS, 3.375 mW a macro | 1.04%, 0.94% | 1.04%, 0.94% |
| `clk` insertion and skew at SS, every sink | 285.0 ps, 31.7 ps over 12,787 | 266.7 ps, 23.9 ps over 12,945 |
| `ring_clk` insertion and skew at SS | 113.4 ps, 13.7 ps over 79 | 129.6 ps, 6.7 ps over 83 |
| Clock pin slew at TT (SS, reported only) | 46.0 ps (63.2 ps) | 44.0 ps (59.7 ps) |
| Spare cells by kind | none | 81 each of NAND2x1, NOR2x1, BUFx2, AO21x1, OA21x2, XOR2x1, HB1xp67 (RVT), TIEHIx1, TIELOx1; 162 INVx1; 162 SDFHx1 |
| Spare flops' clock pin power, spares' leakage at TT | none | 0.183 mW, 0.0011 mW (`make layout-spare-report`) |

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
+6.5 ps (runs/21), within 5% of the period. Release 2.1 keeps that RTL
unchanged. Release 2.1.1 changes `ring_sync` and its instance in `wfu`
(`ffd1339`), for the failures of the crossing reset bench on the 2.1
crossing (runs/29). Every later RTL change needs a reason from a report, a
review finding or a failing test.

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
| Change after the 2.0 freeze | `ffd1339`: held crossing words through either reset, the core side of the handshakes on the ring reset | runs/29 |
| Synthesized cells of 2.1.1 | 89,476 and 8 macros (12,858 registers) | runs/30 |

## Targets and results

The targets of the requirements, at the 900 MHz grade, are set against the
measured results of release 2.1.1 below. Figures name the run that gave
them. Run 30 built the layout of run 29 again, byte for byte.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns, slack >= 0 | +39.5 ps over 36 slack items; flow +28.5 ps | runs/30 |
| Hold at FF and SS, both modes | slack >= 0 | +11.9 ps; flow +12.4 ps | runs/30 |
| Ring clock, scan shift | 10 ns | passes in both modes | runs/30 |
| Placed setup slack at SS, ideal clocks | >= -55.6 ps (5% of the period) | +38.1 ps | runs/29 |
| Clock insertion delay over every sink, macros and spare flops included | <= 350 ps | `clk` 274.0 ps, `ring_clk` 108.9 ps at SS | `make layout-clock-check`, runs/30 |
| Clock skew over every sink | <= 80 ps | `clk` 27.5 ps over 12,943 sinks, `ring_clk` 8.0 ps over 83 at SS | `make layout-clock-check`, runs/30 |
| Clock pin slew | <= 60 ps at TT | 46.7 ps at TT; 63.7 ps at SS, reported only | `make layout-clock-check`, runs/30 |
| Port register spread at SS | <= 55.6 ps in `func` | 8.4 ps over 1,244 port registers | runs/30 |
| Slew | <= 0.32 ns | 0.240 ns worst at SS, 0 pins over | runs/30 |
| SLVT share of cells | <= 35% | 3.08% finished, 14.65% at detailed placement | flow reports, runs/29 |
| Starting utilization | 52% | 52.39% at the floorplan of the fixed outline, 55.76% finished | runs/21, runs/30 |
| Die area, fixed at the 1.0 RTL freeze | <= 36,190 um2 | 36,186 um2 | runs/30 |
| Pins, pin order, outline, M9 straps | equal to 1.2 | equal: 1,195 pins, 22 straps | `make check-pins`, sign-off `[frozen]`, runs/30 |
| Static IR drop per rail, 3.375 mW per macro | <= 2% | 1.04% (7.30 mV) on VDD, 0.94% (6.58 mV) on VSS, at the bank 3 macros | runs/30 |
| Power at TT on the workload run | | 67.36 mW over 8,614 ns, of which 47.4 mW in the macros and 1.21 mW leakage | runs/30 |
| Direct quads a cycle | >= 2.0 | 2.0 | bench, runs/30 |
| Re-tests a cycle | >= 1.0 | 1.0 | bench, runs/30 |
| Replay latency on an isolated clear | <= 5 cycles | 3 | bench, runs/30 |
| Cells | <= 100,000 | 89,476 synthesized, 103,931 finished with 1,040 spares | runs/30 |
| Hold buffers in the final layout | <= 3,000 | 2,650 | `make layout-hold-report`, runs/30 |
| Spare cells | about 1% of the cells, at most 1.5% of the cell area | 1,040 cells, 0.93% of the cell area, 80 clusters | `make layout-spare-report`, runs/30 |
| Spare reach | control units within about 20 um, every register within about 40 um | 17.6 um, 32.2 um | `make layout-spare-report`, runs/30 |
| Coverage | >= 90% of lines and branches | 99.9% lines, 99.7% branches | runs/30 |
| Mutants | >= 85% of all, 70% of control | 100%, 95% of control | runs/30 |
| DRC | no marker in a judged rule | 0 markers on 77 of 384 windows | runs/30 |
| Held crossing words under either reset | no change while the other domain samples | 488 cases pass; the 2.1 crossing fails 661 times | `make check-reset-handshake`, runs/29, runs/30 |
| Metal-only rehearsal | `frozen`, `routing`, `lvs`, `slack` pass | pass; 0 cells changed, 5 nets rerouted | `make metal-eco-signoff`, runs/29 |
| Withdrawn `fakeram_256x128` in any netlist or layout | none | none in the views and the macro list | `make check-macro`, runs/30 |
| Pending-buffer capacity | 131,072 bits | 8 x 256 x 64 = 131,072 bits | RTL |
| Timing model against the routed block, port slack | within 5 ps | within 0.83 ps on every interface | `make check-timing-model`, runs/30 |
| East-edge pin order | unchanged from 1.2 | byte for byte | `make check-east-edge-pins`, runs/30 |

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
checks of the lock, the design, the bench, its coverage and its mutants, the
layout through global placement and the spare stage with its placement
gate, equivalence of that netlist with the RTL, the early sign-off on its
DEF, the floorplan and scan check on the detailed placement, the
withdrawn-macro check, and the crossing reset bench.

| Target | What it builds or checks | Time on this machine |
|---|---|---|
| `make` | macro list, synthesis, the layout to GDS, its hand-off views in `build/wfu/views/` and the start DEF of the pin table, at 4 threads | 5 minutes (runs/30) |
| `make ci` | the checks above, as CI runs them | 6 minutes (`.ci/run` on a clean clone of `402c62b`, runs/31) |
| `make signoff` | `make`, each own check on the final layout and the sign-off command on `signoff/wfu_900mhz.toml` at 12 cores, one result line each; `SIGNOFF_FLAGS` passes `--record` or `--release` | 44 minutes (runs/30) |
| `make equivalence EQUIV_STAGE=final EQUIV_NETLIST=build/wfu/final/wfu_final.v` | proof of the final netlist against the RTL | |
| `make check-scan`, `make check-reset-x` | scan shift through all 17 chains, four-state reset check | |
| `make check-reset-handshake` | the held words of the ring crossing under either reset, on the RTL | 3 seconds (runs/29) |
| `make layout-check`, `make layout-clock-check` | floorplan and scan targets; insertion delay, skew and clock pin slew over every sink of `clk` and `ring_clk` | |
| `make check-timing-model` | the slow timing model against the routed block at the ports | |
| `make layout-hold-report` | hold buffers by endpoint and stage, against the limit of 3,000 | |
| `make layout-spare-report` | spare cells by kind and cluster, the reach of every unit's registers, ties, clocks and status, and the spares' power at TT | |
| `make metal-eco`, `make metal-eco-signoff` | the metal-only ECO rehearsal on a copy of the final layout in `build/wfu_metal_eco`, and its sign-off checks `frozen`, `routing`, `lvs`, `slack` with `signoff/wfu_900mhz_rehearsal.toml` (`METAL_ECO_NET` picks the net) | 1 minute, then 16 minutes at 3 cores (runs/29) |
| `make prove-late-flag-mutant` | proof of the synthesized netlist against the RTL with the late flag mutant applied (undecided, a listed miss) | 27 minutes (runs/26) |
| `make check-pins` | pins, pin order, outline and M9 straps against the 1.2 pin table | |
| `make check-east-edge-pins` | the east-edge pin table of the final layout against `doc/east_edge_pins.rst` | |
| `make pin-table PIN_SOURCE_DEF=...` | the 1.2 pin table, from the final DEF of a 1.2 release build | |
| `make doc-port-changes BEFORE_VIEW_DIR=...` | the lists in `doc/port_changes/2.1.1/` of every port whose timing model changes against the 2.1 views (those of 2.1 against 2.0 and of 2.0 against 1.2 stand in `doc/port_changes/2.1/` and `doc/port_changes/2.0/`) | |
| `make doc-pins`, `make doc-layout-figures`, `make doc-timing-figures` | the east-edge pin table and the figures of the integration notes | |
| `make readme-picture` | the picture above | |
| `make model` | the two Murphi models of the ordering rules (outside CI) | |
| `make selftest` | each own check on a bad copy of its input, which it must fail (outside CI) | |

`make signoff` writes its summary to `build/wfu/checks/signoff/summary.txt`
and fails at the end if any step failed or could not run.
`runs/signoff.csv` holds the figures of the recorded runs, as the sign-off
command wrote them with `--record`: the `wfu` and `wfu_eco` rows of 1.1 and
1.2 and the `wfu_900mhz` rows of 2.1.1 (those of 2.1 and 2.0 stand in
`dbbf68a` and `ffff8f6`). The layout scripts are described in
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
  the 900 MHz grade and section 15 the spare cells and metal-only ECOs
- [doc/interface.rst](doc/interface.rst): ports, fields, ordering, ring and
  resets, enough to verify from
- [doc/integration.rst](doc/integration.rst): the integration notes, with
  the hand-off views, outline, clocks, port budgets, the timing model
  changes against 1.2, resets, scan, power, the east-edge pin order, and in
  section 11 the spare cells, the metal-only ECO method and the timing
  model changes against 2.0, and in section 12 release 2.1.1 and its
  timing model changes against 2.1
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  run that covers each, S1 to S4 for release 2.0 and T1 to T7 for 2.1
- [doc/models.rst](doc/models.rst): the Murphi models and their findings
- [runs/runs.rst](runs/runs.rst): the layout runs and their records
- [signoff/](signoff/): the sign-off configuration of the 900 MHz grade,
  the metal-only rehearsal's configuration and the locked limits of both
  grades; runs/signoff.csv holds the recorded figures
