# Bojnurd-MVP

Bojnurd-MVP is the motion-vector projection synchronizer of a four-core, frame-parallel AV1 decoder. It tracks
each core's decoding progress, projects the saved motion fields of up to three source frames into a consumer's
64x64 region as soon as every source region within reach is finished, keeps the results in eight 256x34 SRAM banks
and answers the cores' reads of projected regions with a fixed latency of six cycles. It is one flat ASAP7 block,
`bojnurd`, clocked at 1.1 GHz on a gated clock trunk, with an L-shaped outline.

![Floorplan of bojnurd by clock region (run signoff-1)](doc/images/layout.png)

The picture is the finished layout of run signoff-1, drawn by `make picture`. A register is coloured by the clock
region that reaches its clock pin (one of the six regional gates, the free tree, `clk_fab` or `clk_reg`), and a logic
cell by the nearest register that it drives. The eight SRAMs stand under the notch, which is outlined and kept free.
The black lines are the routed `clk_core` trunk, east from the west pin to the inner corner, then north to three of
the lane gates and south and east along the south strip. Its buffers and the regional gates are marked.

## Status

The block is not signed off. The whole flow runs from RTL to GDS and the hand-off views, and `make signoff` runs
the sign-off command and the project's own checks on the result. The last whole run, signoff-1, ended
`SIGNOFF FAIL` with 24 checks passing and rtl, ir, slack and clocks failing. The RTL is frozen at commit 5fda4f3.

| target | specification | measured | run |
|---|---|---|---|
| setup, functional mode, SS, TT and FF | met | +11.0 ps at SS, +162 ps at TT, +228 ps at FF | signoff-1 |
| hold, functional mode | met at SS and FF | 2 scan-input endpoints miss, -0.4 ps at TT and -5.9 ps at FF (open) | signoff-1 |
| hold, shift mode | met | up to -224 ps at 133 endpoints, `clk_reg` to `clk_core` (open) | signoff-1 |
| cycles per pass, workload | at most 30 | 25.15 | signoff-1, bench `workload` |
| clk_core insertion | at most 350 ps | 463.7 ps at SS (open), 326.8 ps at FF | signoff-1, `make clock-report` |
| clk_core skew over registers and SRAMs | at most 80 ps | 73.3 ps at SS, 92.0 ps at FF (open) | signoff-1, `make clock-report` |
| clk_fab against clk_core at crossing registers | within 40 ps | 25.1 ps at SS, 54.4 ps at FF (open) | signoff-1, `make clock-report` |
| enable slack per gate | met | 320.9 to 594.9 ps at SS | signoff-1, `make clock-report` |
| clk_core registers behind regional gates | at least 85% | 85.7% | `make gated-share` |
| utilization of the L | 52% at the start | 54.8% after placement, 57.4% finished | place-4, signoff-1 |
| SLVT share | at most 25% of cells | 0.8% | signoff-1 |
| placed cells | about 52,000 | 92,036 (open) | signoff-1 |
| global-route overflow, router markers | none | none, none | route-2, signoff-1 |
| scan shift simulation, 16 chains | no mismatch | no mismatch | signoff-1 |
| reset simulation, four-state | no control output unknown | none unknown in 330 cycles | signoff-1 |
| mutants caught, general and control draws | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff-1 |
| coverage of lines and branches | at least 90% | 100% and 100% | signoff-1 |
| static IR drop | at most 3% per rail | 24.2% on VDD and VSS, on the rails under the M8 straps; other rows under 1% (open) | signoff-1 |
| register-by-register comparison with the RTL | every register matched | 432 of 15,479 unmatched after synthesis renamed or merged them (open) | signoff-1 |
| clock-pin slew at TT | at most 60 ps | up to 88.6 ps at 224 of 15,340 pins (open) | signoff-1 |
| power at the workload | | 69.95 mW (estimate) | signoff-1 |
| DRC, LVS, routing, electrical, grid, placement | clean | clean | signoff-1 |
| equivalence with the synthesized netlist, crossings, structure | proved | proved | signoff-1 |
| bench on the final netlist | passes | 20 of 20 items | signoff-1 |
| SS and FF timing models against the flat layout | within 2% or 2 ps | up to 47.4 ps optimistic at SS and 29.0 ps at FF, the derates left out of the models (open) | signoff-1 views, `make check-timing-model` |

Figures of runs signoff-1, route-2 and place-4 come from the scripts of commit e3963f7 and the RTL of commit 5fda4f3,
with the clock report's figures read by the script of commit 7909575. Timing figures rest on the SRAM's single typical
timing view, so they are estimates. The record of each run is in `runs/`,
and the open items with their figures and causes are in `signoff/pending`.

Closed: the interface note and the specification, the review table, the two Murphi models, the RTL of every unit
and its freeze, the self-checking testbench and its coverage, the flow from synthesis to GDS with an ECO stage, the
hand-off views, the scan shift and reset simulations of the final netlist, and functional setup at every corner.
Open: the cell count over the plan, the clock tree's insertion at SS, its skew and the `clk_fab` offset at FF,
clock-pin slew at TT, hold in shift mode, two functional hold endpoints, the IR drop on the rails under the M8
straps, the register-by-register comparison with the RTL, and the timing models' missing derates. Each is in the
table above, marked open. The hand-off views are not committed yet.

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
