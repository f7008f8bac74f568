# Bojnurd-MVP

Bojnurd-MVP is the motion-vector projection synchronizer of a four-core, frame-parallel AV1 decoder. It tracks
each core's decoding progress, projects the saved motion fields of up to three source frames into a consumer's
64x64 region as soon as every source region within reach is finished, keeps the results in eight 256x34 SRAM banks
and answers the cores' reads of projected regions with a fixed latency of six cycles. It is one flat ASAP7 block,
`bojnurd`, clocked at 1.1 GHz on a gated clock trunk, with an L-shaped outline.

![Floorplan of bojnurd by clock region (run signoff-11)](doc/images/layout.png)

The picture is the finished layout of release 1.2 (run signoff-11), drawn by `make picture`. A register is coloured
by the clock region that reaches its clock pin (one of the eight gate cells of the six regional gates, the free tree,
`clk_fab` or `clk_reg`), and a logic cell by the nearest register that it drives. A bank's own SRAM clock gate is
drawn as a clock gate, and its SRAM keeps the region above it. The eight SRAMs stand under the notch, which is outlined and kept free.
The thick lines are the routed `clk_core` trunk from the west pin to the three trunk branch buffers, and the thin
lines each region's distribution from its gate to its branch buffers.

## Status

The block is signed off as release 1.2, commit 4631619. Run signoff-11 (record `runs/signoff-11.rst`) was one
`make signoff` of that commit from a clean checkout, with `build/` a fresh link, at twelve threads. Make's exit
status, captured in a file by the shell, was 0, with `SIGNOFF PASS` (29 checks passed, the committed views equal to
the ones built, the power goal of 69.0 mW met at 64.24 mW) and every own check passing. `signoff run --release` on
the same build then gave `SIGNOFF PASS` with 30 checks passed. Release 1.2 gates each SRAM's clock by its chip
enable (specification, sections Clock gating and Power; run records `runs/power-1.rst`, `runs/signoff-10.rst` and
`runs/signoff-11.rst`). Release 1.1 (e00f5ec, run signoff-9) was signed off before it. Later commits change only
the run records, the documents, this README and the layout picture's script.

The release 1.1 column comes from signoff-9, the release 1.2 column from signoff-11, whose databases and views are
byte for byte those of signoff-10.

| target | specification | release 1.1 (signoff-9) | release 1.2 (signoff-11) |
|---|---|---|---|
| setup, functional mode | met at SS, TT and FF | +12.0 ps at SS; TT and FF met | +5.1 ps at SS; TT and FF met |
| hold, both modes | met at SS, TT and FF | +7.0 ps at FF | +2.5 ps at FF (shift mode), +5.4 ps functional |
| cycles per pass, workload | at most 30 | 25.15 | 25.15 |
| power at the workload | at most 69.0 mW (release 1.2 goal) | 76.76 mW (estimate) | 64.24 mW (estimate) |
| power by group: SRAM model, SRAM share added by the limits, clock tree cells, registers, logic, buffers | | 17.97, 16.00, 15.23, 16.80, 7.53, 3.24 mW | 4.79, 16.00, 15.88, 16.77, 7.50, 3.29 mW |
| clk_core insertion | at most 350 ps | 313.9 ps at SS, 330.2 ps in shift mode | 310.0 ps at SS, 325.9 ps in shift mode |
| clk_core skew over registers and SRAMs | at most 80 ps | 58.0 ps at SS, 46.7 ps at FF | 67.3 ps at SS, 51.1 ps at FF |
| clk_fab against clk_core at crossing registers | within 40 ps | 29.3 ps at SS, 35.5 ps at FF | 21.9 ps at SS and at FF |
| enable slack per gate cell | met | 501.4 to 606.3 ps at SS | 424.0 to 615.6 ps at SS, the eight bank gates included (598.6 to 615.6 ps) |
| clk_core registers behind regional gates | at least 85% | 85.8% | 85.8% |
| utilization of the L | 52% at the start | 57.2% finished | 57.4% finished |
| SLVT share | at most 25% of cells | 1.6% | 1.6% |
| placed cells | about 52,000 | 88,037; the specification corrects the plan to about 92,000 | 88,068 |
| global-route overflow, router markers | none | none | none |
| scan shift simulation, 16 chains | no mismatch | no mismatch | no mismatch |
| reset simulation, four-state | no control output unknown | none unknown in 330 cycles | none unknown in 330 cycles |
| static IR drop | at most 3% per rail | 1.15% VDD, 0.80% VSS | 1.22% VDD, 0.86% VSS |
| DRC, LVS, routing, electrical, grid, placement | clean | clean | clean |
| equivalence, structure, crossings, register comparison with the RTL | pass | pass | pass |
| bench on RTL and final netlist | passes | 18 of 18, 24 of 24 | 18 of 18, 24 of 24 |
| mutants caught, general and control draws | 26 of 30 and 14 of 20 | 96.7% and 100% by the design's own bench | 93.3% and 100% by the design's own bench (100% with the gate bench) |
| coverage of lines and branches | at least 90% | 100% and 100% | 100% and 100% |
| SS and FF timing models against the flat layout | within 2% or 2 ps | agree | agree |
| committed views equal to the built ones | equal | equal | equal |

Timing and power figures rest on the SRAM's single typical view, so they are estimates.

Closed: the interface note and the specification, the review tables (the plan, the clock trunk, the clock revision
after signoff-2, the clock revision for release 1.1 and the power revision for release 1.2), the two Murphi models,
the RTL and its freeze, the self-checking testbench with resets at their minimum length from a random state and a
gate checker for the regional and bank gates, coverage and mutants, the flow from synthesis to GDS with ECO stages,
the power grid, clock insertion, skew and the `clk_fab` offset in both modes at SS and FF, functional setup and
hold at every corner, the crossings, the timing models, the integration notes, the hand-off views, the scan shift
and reset simulations, and the power breakdown by unit, class and register group (`make power-breakdown`).

Open: nothing. No row stands in `signoff/pending`.

Known weaknesses:

- Narrow margins in release 1.2: setup at SS +5.1 ps and hold at FF +2.5 ps (+12.0 and +7.0 ps in release 1.1).
  The skew of 67.3 ps at SS is set by the SRAM pins, now the earliest sinks. The least enable slack at SS
  (`gate_fetch.icg_readout`) fell from 502.2 to 424.0 ps with the new placement. The `clk_fab` offset has 18 ps
  to spare (4.5 ps in release 1.1).
- At the release, the design's own bench let two mutants survive (93.3%, above the bar), because an open gate
  changes nothing at the ports. The gate bench catches them but does not count at a release.
- Sign-off's notes: its DRC runs on a sample of the die's windows, and its register comparison leaves a few compare
  points to random cycles rather than proof (signoff-11: 75 of 374 windows, 18 of 46,955 points).
- The early power estimate at the tree stage (`scripts/power_estimate.tcl`) read 0.4 mW under the routed figure on
  both release 1.1 and signoff-10; it serves trials only.

## Hand-off views

`make views` writes every view from the final database into `build/flow/views`. The small text views that the top
reads are committed in `views/`, and sign-off holds them equal to the ones just built. The committed views are
release 1.2's; release 1.1's are in its commit, e00f5ec.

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

Version 1.2 is commit 4631619, signed off by run signoff-11: `make signoff` from a clean checkout (exit status 0),
then `signoff run --release`, both `SIGNOFF PASS`. Power on the workload fell from 76.76 to 64.24 mW (an
estimate), below the goal of 69.0 mW that `signoff/bojnurd.toml` now holds. What changed against 1.1, and why:

- Each bank's SRAM clock passes a clock gate of its own below `gate_xbar`, enabled by the bank-end register that
  drives the SRAM's chip enable, with `scan_en` as its test enable (`rtl/bank_ctrl.sv`, `rtl/bojnurd.sv`,
  `rtl/clock_gate.sv`). It answers sign-off's power of run signoff-9, where the SRAMs' model drew 17.97 mW with their
  clock running at 71% of the cycles and their chip enable at 16% (run record `runs/power-1.rst`). The SRAMs' model
  fell from 17.97 to 4.79 mW, against 13.2 mW predicted. No other RTL file changed.
- The tree puts an ICGx8DC beside each SRAM clock pin in place of the BUFx12f, measures the SRAM branches at the
  pins, cuts any branch cluster with a sink more than 40 um from its centre, gives far registers a leaf buffer of
  their own, and sizes `clk_fab`'s last stage on the worse of SS and FF (`flow/cts.tcl`; review findings P1 to P5).
- The gate bench checks the eight bank gates, and the clock report counts a bank gate as its SRAM's leaf (review
  findings P4 and P5). `make power-breakdown` reports power by unit, class and register group, and
  `signoff/bojnurd.toml` holds `power_mw` at 69.0 mW or less as a goal of sign-off.
- Not changed: the ports and their order, the outline, the SRAM places, the power grid, `LANES` = 8, the workload
  and the design's own bench. `bojnurd.lef` and `bojnurd_pins.csv` are unchanged; `bojnurd_ss.lib` and
  `bojnurd_ff.lib` changed in 4,696 and 4,440 entries (clock pin insertion and capacitance, and the port arcs,
  25,417 lines each), and `bojnurd_func.sdc` and `bojnurd_shift.sdc` changed with the tree (3,334 and 3,302 lines).

Version 1.1 is commit e00f5ec, signed off by run signoff-9: `make signoff` from a clean checkout, then
`signoff run --release`, both `SIGNOFF PASS`. It stays buildable from that commit with `make signoff`. It is the design of release 1.0 with a rebuilt clock tree (the flow of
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
| `scripts/size_breakdown.tcl` | `size-breakdown`, `power-breakdown` | cells by unit and class; with sign-off's power of each instance, mW by unit, class and register group, and each group's clock and output activity (a report, not a check) |
| `scripts/power_estimate.tcl` | | power of a tree-stage trial with sign-off's workload activity and estimated parasitics (a report for trials, not a check) |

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
