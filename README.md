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

The block is **not signed off**. The figures below come from the first whole
sign-off run (runs/05), on the layout built from the RTL of commit `d8d349f`
and the flow of commit `748bf88`, with the configuration of commit `527125e`,
unless a row names another run.

Closed: the full RTL with `OPEN_WARPS` = 2, the testbench with all twelve runs
passing, coverage and mutants, the Murphi models, the layout to GDS and
hand-off views, equivalence, gate-level simulation, timing in both modes at
every corner, power and static IR drop, LVS, and the project's scan, reset,
floorplan and withdrawn-macro checks.

Open, each with its figure in [signoff/pending](signoff/pending): 178 DRC
markers in two rules, 10 pins over the slew limit, the RTL reference check,
which ran out of memory, and the clocks, sdc, constrained and exceptions checks,
whose shift-mode audit ran past its time-out (sign-off's own figures were
+48.5 ps setup and +2.8 ps hold). The reset crossing is listed with its reason and has
not been run again since. RTL freeze has not been declared, so the outline
still follows the synthesized cell area.

Known weakness: with `OPEN_WARPS` = 2, closed warps of one tile can wait
behind an open warp of the other tile, so the packer stalls for a flush
interval with `warp_ready` high. A bench seed outside the sign-off set
(`+test=workload +seed=55`) then measures 0.968 re-tests a cycle and fails.

## Targets and results

The targets of the requirements are set against the measured results below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns, slack >= 0 | 36 of 36 slack items pass; flow WNS +34 ps | runs/05 |
| Hold at FF and SS, both modes | slack >= 0 | passes; flow +4.9 ps | runs/05 |
| Ring clock, scan shift | 10 ns | passes in both modes | runs/05 |
| Clock insertion delay over every sink, macros included | <= 350 ps | 268.5 ps at SS | runs/04, clock check |
| Clock skew over every sink | <= 80 ps | 26.1 ps at SS | runs/04, clock check |
| SLVT share of cells | <= 35% | 2.8% | runs/05, flow report |
| Starting utilization | 52% | 51.8% at the floorplan, 55.7% finished | runs/02, runs/05 |
| Static IR drop per rail, 3 mW per macro | <= 2% | 0.71% VDD, 0.97% VSS | runs/05 |
| Direct quads a cycle | >= 2.0 | 2.0 | bench, runs/05 |
| Re-tests a cycle | >= 1.0 | 1.0 | bench, runs/05 |
| Replay latency on an isolated clear | <= 5 cycles | 3 | bench, runs/05 |
| Cells | <= 100,000 | 90,901 synthesized, 108,896 finished | runs/01, runs/05 |
| Withdrawn `fakeram_256x128` in any netlist or layout | none | none | `make check-macro` |
| Pending-buffer capacity | 131,072 bits | 8 x 256 x 64 = 131,072 bits | RTL |
| DRC, slew | no marker, no miss | 178 markers, 10 pins | open |

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
checks of the lock, the design, the bench and its mutants, the layout through
global placement with its placement gate, equivalence of the placed netlist
with the RTL, the early sign-off on the placed layout, the floorplan and scan
check, and the withdrawn-macro check.

| Target | What it builds or checks |
|---|---|
| `make` | macro list, synthesis, layout to GDS and the hand-off views |
| `make ci` | the checks above, as CI runs them |
| `make signoff` | everything from a clean checkout, then the whole sign-off and the own checks |
| `make model` | the two Murphi models of the ordering rules (outside CI) |
| `make check-scan`, `make check-reset-x` | scan shift through all 17 chains, four-state reset check |
| `make layout-clock-check` | insertion delay and skew over every sink, macro pins included |
| `make readme-picture` | the picture above |

The hand-off views land in `build/wfu/views/`: GDS, LEF abstract, Liberty and
SPEF for the slow, typical and fast corners, the final netlist, the SDC of
each mode and the derived macro list.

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
- [signoff/](signoff/): the sign-off configuration, the locked limits and the
  open items
