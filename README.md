# Bojnurd-MVP

Bojnurd-MVP is the motion-vector projection synchronizer of a four-core, frame-parallel AV1 decoder. It tracks
each core's decoding progress, projects the saved motion fields of up to three source frames into a consumer's
64x64 region as soon as every source region within reach is finished, keeps the results in eight 256x34 SRAM banks
and answers the cores' reads of projected regions with a fixed latency of six cycles. It is one flat ASAP7 block,
`bojnurd`, clocked at 1.1 GHz on a gated clock trunk, with an L-shaped outline.

![Floorplan of bojnurd by clock region (run signoff-9)](doc/images/layout.png)

The picture is the finished layout of run signoff-9, drawn by `make picture`. A register is coloured by the clock
region that reaches its clock pin (one of the eight gate cells of the six regional gates, the free tree, `clk_fab` or
`clk_reg`), and a logic cell by the nearest register that it drives. The eight SRAMs stand under the notch, which is outlined and kept free.
The thick lines are the routed `clk_core` trunk from the west pin to the three trunk branch buffers, and the thin
lines each region's distribution from its gate to its branch buffers.

## Status

The block is signed off as release 1.1, commit e00f5ec. Run signoff-9 (record `runs/signoff-9.rst`) was one
`make signoff` of that commit from a clean checkout, with `build/` a fresh link, at twelve threads. It exited 0 with
`SIGNOFF PASS` (29 checks passed, the committed views equal to the ones built) and every own check passing, clock
insertion among them. `signoff run --release` on the same build then gave `SIGNOFF PASS` with 30 checks passed.
Every database of signoff-9 is byte for byte that of signoff-8, the run that first built the revised tree. The
figures below come from signoff-9.

| target | specification | measured | run |
|---|---|---|---|
| setup, functional mode | met at SS, TT and FF | +12.0 ps at SS (+3.8 ps in release 1.0); TT and FF met | signoff-9 |
| hold, functional mode | met at SS, TT and FF | met | signoff-9 |
| hold, shift mode | met | met | signoff-9 |
| output hold, shift mode | met | met | signoff-9 |
| cycles per pass, workload | at most 30 | 25.15 | signoff-9, bench `workload` |
| clk_core insertion | at most 350 ps | 313.9 ps at SS, 223.4 ps at FF; 330.2 ps at SS in shift mode (369.8 and 386.4 ps in release 1.0) | signoff-9, `make clock-report` |
| clk_core skew over registers and SRAMs | at most 80 ps | 58.0 ps at SS, 46.7 ps at FF | signoff-9, `make clock-report` |
| clk_fab against clk_core at crossing registers | within 40 ps | 29.3 ps at SS, 35.5 ps at FF | signoff-9, `make clock-report` |
| enable slack per gate cell | met | 501.4 to 606.3 ps at SS | signoff-9, `make clock-report` |
| clk_core registers behind regional gates | at least 85% | 85.8% | `make gated-share`, signoff-9 |
| utilization of the L | 52% at the start | 52.0% at the floorplan, 57.2% finished | signoff-9 |
| SLVT share | at most 25% of cells | 1.6% | signoff-9 |
| placed cells | about 52,000 | 88,037; the specification corrects the plan to about 92,000 | signoff-9 |
| global-route overflow, router markers | none | none | signoff-9 |
| scan shift simulation, 16 chains | no mismatch | no mismatch | signoff-9 |
| reset simulation, four-state | no control output unknown | none unknown in 330 cycles | signoff-9 |
| register-by-register comparison with the RTL | every register matched | 7 of 7 items pass | signoff-9 |
| static IR drop | at most 3% per rail | 1.15% on VDD (8.1 mV), 0.80% on VSS (5.6 mV) | signoff-9 |
| clock-pin slew at TT | at most 60 ps | up to 51.7 ps, at a `clk_reg` synchronizer | signoff-9 |
| power at the workload | | 76.8 mW (estimate) | signoff-9 |
| DRC, LVS, routing, electrical, grid, placement | clean | clean | signoff-9 |
| equivalence, structure | proved | proved | signoff-9 |
| crossings | every crossing by a listed scheme | every item passes | signoff-9 |
| bench on RTL and final netlist | passes | 18 of 18 bench items, 24 of 24 on the final netlist | signoff-9 |
| mutants caught, general and control draws | 26 of 30 and 14 of 20 | 96.7% and 100% | signoff-9 |
| coverage of lines and branches | at least 90% | 100% and 100% | signoff-9 |
| SS and FF timing models against the flat layout | within 2% or 2 ps | every port group agrees at SS and FF | signoff-9, `make check-timing-model` |

Timing and power figures rest on the SRAM's single typical view, so they are estimates. `signoff/pending` is empty:
no check is known to fail.

Closed: the interface note and the specification, the review tables (the plan, the clock trunk, the clock revision
after signoff-2 and the clock revision for release 1.1), the two Murphi models, the RTL and its freeze, the
self-checking testbench with resets at their minimum length from a random state and a gate-enable checker, coverage
and mutants, the flow from synthesis to GDS with ECO stages for shift-mode hold, functional repair, routing and
marker repair, register names through synthesis, the power grid, the scan order by leaf buffer, the `scan_clk` port
buffer, clock insertion, skew and the `clk_fab` offset in both modes at SS and FF, clock-pin slew at TT, functional
setup and hold at every corner, the crossings, the timing models, the integration notes, the hand-off views, and the
scan shift and reset simulations of the final netlist. The ECO's route no longer stops on DRT-1231: nets whose wire
the main route split on a gcell line at one of their own pins are routed again first (signoff-8 and signoff-9 ran
their ECO route in one session). Release 1.1 is signed off: one clean `make signoff` and `signoff run --release`.

Open: nothing. Known weaknesses:

- Narrow margins. The `clk_fab` offset at FF has 4.5 ps to spare, set by the pair from `core_reset_n` to the
  fabric's reset synchronizer. Setup at SS has 12.0 ps and hold at FF 7.0 ps.
- At a release, the design's own bench lets one mutant survive (`gate_xbar`'s enable stuck at 1), because an open
  gate changes nothing at the ports. The gate bench catches it but does not count at a release.
- Sign-off's notes: its DRC ran on 75 of the die's 374 windows, and its register comparison left 18 of 46,947
  compare points (`crossbar.buffer_rank`) to 20,000 random cycles rather than proof.

## Hand-off views

`make views` writes every view from the final database into `build/flow/views`. The small text views that the top
reads are committed in `views/`, and sign-off holds them equal to the ones just built. Run signoff-8 built them, and
signoff-9 built them again from a clean checkout, equal.

| view | file | corner or mode | make target | in `views/` |
|---|---|---|---|---|
| layout | `bojnurd.gds` | | `make gds`, copied by `make views` | no |
| abstract of the L, notch obstructed | `bojnurd.lef` | | `make abstract` | yes |
| pin order | `bojnurd_pins.csv` | | `make abstract` | yes |
| timing model | `bojnurd_ss.lib` | SS, functional mode | `make timing-models` | yes |
| timing model | `bojnurd_ff.lib` | FF, functional mode | `make timing-models` | yes |
| constraints | `bojnurd_func.sdc`, `bojnurd_shift.sdc` | functional and shift mode | `make view-constraints` | yes |
| netlist | `bojnurd.v` | | `make abstract` | no |
| parasitics | `bojnurd.spef` | every corner (one set of extraction rules) | `make spef` | no |

## Release notes

Version 1.1 is commit e00f5ec, signed off by run signoff-9: `make signoff` from a clean checkout, then
`signoff run --release`, both `SIGNOFF PASS`. It is the design of release 1.0 with a rebuilt clock tree (the flow of
88b7ebf, the views committed in 1045cac). The RTL, the ports and their order, the outline, the SRAM places and the
power grid are those of 1.0, and the placed database is byte for byte the same. Later commits change only the
run records and this README. What changed:

- `gate_fetch` and `gate_xbar` each have a second gate cell on the same enable register for their far area (the
  read-out band, the east bank controls). Branches of about 225 sinks, trunk branches of three roots on the direct
  path from the pin, SRAM pairs and enable registers on branches of their own, and `clk_fab` set against its pairs'
  differences (specification, section Clock gating; run records `runs/cts-7.rst`, `runs/signoff-8.rst` and `runs/signoff-9.rst`).
- `clk_core` insertion at SS fell from 369.8 to 313.9 ps (386.4 to 330.2 ps in shift mode), skew from 76.8 to
  58.0 ps. The top's clock budget changes with it (integration note, section Clocks: the model gives 229.2 to
  297.2 ps at SS, against 261.2 to 350.5 ps in 1.0). Hold buffers fell from 4,553 to 3,516.
- The committed views: `bojnurd.lef` and `bojnurd_pins.csv` are unchanged; `bojnurd_ss.lib`, `bojnurd_ff.lib`,
  `bojnurd_func.sdc` and `bojnurd_shift.sdc` changed (5,205 lines in each model, 2,168 and 2,174 lines in the
  constraints, where the reference register of each port's delay moved with the tree).
- The ECO's route takes up split wire ends before it routes, so it no longer stops on DRT-1231.

Version 1.0 is commit fb3e969, as run signoff-7 built it from a clean checkout, and stays buildable from that commit
with `make signoff`. It missed clock insertion (369.8 ps at SS) and was not signed off. Every timing and power figure
rests on the SRAM's single typical view and is an estimate.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module and numpy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` needs Debian's `rumur`. The project writes no sign-off check
of its own. Its scripts cover only what `signoff` does not measure:

| script | make target | what it holds |
|---|---|---|
| `scripts/gated_share.tcl` | `gated-share` | at least 85% of `clk_core` registers behind the regional gates |
| `scripts/clock_report.tcl` | `clock-report` | insertion and skew per region in functional and shift mode, enable slack per gate and `clk_fab` against `clk_core` at the crossing registers, at SS and FF, with the stages of each region's latest clock path |
| `scripts/check_timing_model.tcl` | `check-timing-model` | setup, hold and clock-to-output of every port in the SS and FF timing models against the flat timing of the final layout, within 2% or 2 ps |
| `scripts/check_final.tcl` | `check-final` | SLVT share of the finished layout, and its utilization of the L |
| `scripts/scan_shift_sim.sh` | `scan-sim` | a pattern flushed through all 16 chains of the final netlist |
| `scripts/reset_sim.sh` | `reset-sim` | no control output unknown after reset, four-state, in Icarus |
| `scripts/check_floorplan.tcl` | `check-floorplan` | utilization at placement, keep-outs, pin sides, macro orientation, chains, layers |

Each was seen failing on a bad input. The constraints set no clock-path slew limit, so no own slew check runs.
Flat timing across a hierarchy does not apply, since the block is flat.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/bojnurd.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement and scan stitching with its constraint and supply checks, the floorplan and scan check, the gated share,
and `signoff run --early` on the placed database. `make gds` builds the layout, `make views` the hand-off views
(GDS, LEF as the L, SS and FF Liberty, netlist, SPEF, SDC per mode, pin order) under `build/flow/views`, and
`make signoff` does both and runs the whole sign-off with the own checks. `make views-commit` copies the LEF, the
two timing models, the SDC of each mode and the pin order into `views/`, where sign-off holds them equal to the
next build. GDS, netlist and SPEF are built, never committed. `make model` runs the Murphi models.
Builds go to `build/`, and a stage runs again only when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with clocking, floorplan and budgets.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: notes for the top-level owner: clocks and their insertion, resets, port budgets, pins, supply and scan.
- `doc/design_review.rst`: the review table and the test or run behind each finding.
- `doc/models.rst`: the protocol models and what they found.
- `runs/`: a record of each run that decided something, and the table of runs.
