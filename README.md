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

The block is **signed off**: the whole sign-off run with its figures
recorded (runs/08) ended in `SIGNOFF PASS wfu: 28 passed`, in both modes at
the slow, typical and fast corners. Its layout was built from the RTL of
commit `b21f4c1` and the flow of commit `a2190ca`, with the configuration of
commit `fea4ab9`; the figures below come from that run unless a row names
another. The bench's hazards run gained a check during that run, so its
mutants check read the bench of commit `572b484` and its bench and
gate-level checks the one before; a run of those two checks alone then
passed with the new bench (runs/08, section 2).

Closed: the full RTL with `OPEN_WARPS` = 2, frozen (section below); the
testbench with all twelve runs passing, coverage of 99.9% of lines and 99.3%
of branches, and mutants, all in CI; the Murphi models; the layout to GDS and
hand-off views with an ECO stage at its end; and in the whole sign-off
(runs/08): equivalence and the RTL proof, gate-level simulation, crossings,
timing in both modes at every corner, slew and load, the constraint audits,
power and static IR drop, DRC, LVS and the record of the figures. The
project's scan, floorplan, clock-tree and withdrawn-macro checks pass on the
final layout.

Open: the project's four-state reset check fails on the final netlist.
`scan_out[0]` stays unknown after the core reset, because core chain 0 now
ends on a prefetch entry flop, whose data has no reset since runs/06. Every
control output is known and at its reset value; the data outputs are known.
Ending each chain on a flop with a reset would close it, and has not been
done.

Known weaknesses:

- The plan's clock tree, a placed trunk ending in a short H-tree with the
  tree builder below it, missed skew (187 ps, runs/03). The tree builder's
  own tree from the south-west corner is used instead: 265.9 ps of
  insertion and 27.2 ps of skew at SS, but the plan's 120 ps trunk and
  200 ps local split is not kept (the trunk takes 162.5 ps at FF).
- The flow inserted 6,562 hold buffers (4,337 after the clock tree, 867 at
  global route and 1,358 in the ECO stage) against the plan's 1,800.
- The outline is 235.0 x 146.9 um, not the plan's 199 x 124 um, because the
  512-position scoreboard alone takes about 45,000 cells.
- The sign-off's DRC deck runs on a sample of windows: two draws covered 77
  windows each of the die's 384.
- The RTL proof of the sign-off rests on 20,000 random cycles for 12,872 of
  its 39,802 compare points; equivalence of the final netlist with the
  synthesized one is a full proof.

## RTL Freeze

The RTL is frozen at commit `b21f4c1`. Every later RTL change needs a reason
from a report, a review finding or a failing test. The frozen figures are
listed below.

| Item | Value | Source |
|---|---|---|
| Freezing commit | `b21f4c1` | runs/06 |
| Synthesized cells | 88,347 (12,821 registers, 8 macros) | runs/06 |
| `OPEN_WARPS` | 2 | runs/01 |
| Core at 52% utilization and aspect 1.6 | 235.008 x 146.880 um, 34,518 um2, 51.98% used | floorplan stage, runs/06 |
| Die | 239.328 x 151.200 um, 36,186 um2 | floorplan stage, runs/06 |
| Macro row | 185.76 um of the 235.008 um core, 49.25 um spare | floorplan stage, runs/06 |

## Targets and results

The targets of the requirements are set against the measured results below.
Figures name the run that gave them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns, slack >= 0 | +48.0 ps over 36 slack items; flow +29.7 ps | runs/08 |
| Hold at FF and SS, both modes | slack >= 0 | +10.9 ps at FF; flow +11.0 ps | runs/08 |
| Ring clock, scan shift | 10 ns | passes in both modes | runs/08 |
| Placed setup slack at SS, ideal clocks | >= -62 ps | +78.7 ps | runs/06 |
| Clock insertion delay over every sink, macros included | <= 350 ps | 265.9 ps at SS | clock check, runs/08 layout |
| Clock skew over every sink | <= 80 ps | 27.2 ps at SS | clock check, runs/08 layout |
| Slew | <= 0.32 ns | 0.245 ns worst, 0 pins over | runs/08 |
| SLVT share of cells | <= 35% | 2.4% | flow report, runs/08 layout |
| Starting utilization | 52% | 51.98% at the floorplan, 55.5% finished | runs/06, runs/08 |
| Static IR drop per rail, 3 mW per macro | <= 2% | 0.93% VDD, 0.84% VSS | runs/08 |
| Power at TT on the workload run | | 59.09 mW, of which 42.3 mW in the macros | runs/08 |
| Direct quads a cycle | >= 2.0 | 2.0 | bench, runs/08 |
| Re-tests a cycle | >= 1.0 | 1.0 | bench, runs/08 |
| Replay latency on an isolated clear | <= 5 cycles | 3 | bench, runs/08 |
| Cells | <= 100,000 | 88,347 synthesized, 106,493 finished | runs/06, runs/08 |
| Coverage | >= 90% of lines and branches | 99.9% lines, 99.3% branches | runs/08 |
| DRC | no marker in a judged rule | 0 markers on 77 of 384 windows, and on 77 more of a second draw | runs/08 |
| Withdrawn `fakeram_256x128` in any netlist or layout | none | none | `make check-macro` |
| Pending-buffer capacity | 131,072 bits | 8 x 256 x 64 = 131,072 bits | RTL |

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
checks of the lock, the design, the bench, its coverage and its mutants, the
layout through global placement with its placement gate, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the
floorplan and scan check on the detailed placement, and the withdrawn-macro
check.

| Target | What it builds or checks |
|---|---|
| `make` | macro list, synthesis, layout to GDS and the hand-off views |
| `make ci` | the checks above, as CI runs them |
| `make signoff` | everything from a clean checkout, then the whole sign-off and the own checks |
| `make model` | the two Murphi models of the ordering rules (outside CI) |
| `make check-scan`, `make check-reset-x` | scan shift through all 17 chains, four-state reset check |
| `make layout-clock-check` | insertion delay and skew over every sink, macro pins included |
| `make readme-picture` | the picture above |

`runs/signoff.csv` holds the figures of the recorded run, as the sign-off
command wrote them with `--record`. The hand-off views land in
`build/wfu/views/`: GDS, LEF abstract, Liberty and SPEF for the slow, typical
and fast corners, the final netlist, the SDC of each mode and the derived
macro list.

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
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  run that covers each
- [doc/models.rst](doc/models.rst): the Murphi models and their findings
- [runs/runs.rst](runs/runs.rst): the layout runs and their records
- [signoff/](signoff/): the sign-off configuration and the locked limits;
  runs/signoff.csv holds the recorded figures
