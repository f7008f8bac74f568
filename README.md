# Bojnurd-MVP

Bojnurd-MVP is the motion-vector projection synchronizer of a four-core, frame-parallel AV1 decoder. It tracks
each core's decoding progress, projects the saved motion fields of up to three source frames into a consumer's
64x64 region as soon as every source region within reach is finished, keeps the results in eight 256x34 SRAM banks
and answers the cores' reads of projected regions with a fixed latency of six cycles. It is one flat ASAP7 block,
`bojnurd`, clocked at 1.1 GHz on a gated clock trunk, with an L-shaped outline.

![Floorplan of bojnurd by clock region (run signoff-2)](doc/images/layout.png)

The picture is the finished layout of run signoff-2, drawn by `make picture`. A register is coloured by the clock
region that reaches its clock pin (one of the six regional gates, the free tree, `clk_fab` or `clk_reg`), and a logic
cell by the nearest register that it drives. The eight SRAMs stand under the notch, which is outlined and kept free.
The thick lines are the routed `clk_core` trunk from the west pin to the three trunk branch buffers, and the thin
lines each region's distribution from its gate to its branch buffers.

## Status

The block is not signed off. The last whole run, signoff-2, built the layout from a clean clone of commit bde85b6
with the two ECO fixes of commits 2531640 and cd08d8d, and sign-off ended `SIGNOFF FAIL`
with 25 checks passing and crossings, slack and clocks (clock-pin slew) failing. Compared with signoff-1, the
register comparison with the RTL and static IR drop now pass, clock insertion fell from 463.7 to 366.5 ps, clock-pin
slew from 88.6 to 75.3 ps, and shift-mode hold from -224 to -46 ps. The RTL is frozen at commit 5fda4f3. Main has moved on since bde85b6 (see Open below), and its layout has not been rebuilt.

| target | specification | measured | run |
|---|---|---|---|
| setup, functional mode | met at SS, TT and FF | -16.4 ps at SS on 80 endpoints in `fetch_core` (open); TT and FF met | signoff-2 |
| hold, functional mode | met at SS, TT and FF | -7.4 ps at FF on 12 scan inputs (open); SS and TT met | signoff-2 |
| hold, shift mode | met | -11.6 ps at SS, -25.5 ps at TT, -46.4 ps at FF on `clk_reg` to `clk_core` handshake paths (open) | signoff-2 |
| cycles per pass, workload | at most 30 | 25.15 | signoff-2, bench `workload` |
| clk_core insertion | at most 350 ps | 366.5 ps at SS (open), 264.5 ps at FF; 388.8 ps at SS in shift mode (open) | signoff-2, `make clock-report` |
| clk_core skew over registers and SRAMs | at most 80 ps | 83.9 ps at SS (open), 76.9 ps at FF | signoff-2, `make clock-report` |
| clk_fab against clk_core at crossing registers | within 40 ps | 87.9 ps at SS, 98.4 ps at FF (open) | signoff-2, `make clock-report` |
| enable slack per gate | met | 350.7 to 546.1 ps at SS | signoff-2, `make clock-report` |
| clk_core registers behind regional gates | at least 85% | 85.8% | `make gated-share`, signoff-2 |
| utilization of the L | 52% at the start | 52.0% at the floorplan, 58.2% finished | signoff-2 |
| SLVT share | at most 25% of cells | 1.4% | signoff-2 |
| placed cells | about 52,000 | 92,038; the specification corrects the plan to about 92,000 | signoff-2 |
| global-route overflow, router markers | none | none, none | signoff-2 |
| scan shift simulation, 16 chains | no mismatch | no mismatch | signoff-2 |
| reset simulation, four-state | no control output unknown | none unknown in 330 cycles | signoff-2 |
| register-by-register comparison with the RTL | every register matched | 7 of 7 items pass | signoff-2 |
| static IR drop | at most 3% per rail | 1.69% (11.9 mV), both rails pass | signoff-2 |
| clock-pin slew at TT | at most 60 ps | up to 75.3 ps at 56 of 15,411 pins (open) | signoff-2 |
| power at the workload | | 77.2 mW (estimate) | signoff-2 |
| DRC, LVS, routing, electrical, grid, placement | clean | clean (DRC 0 beyond the stock classes, LVS 7 of 7) | signoff-2 |
| equivalence, structure | proved | proved | signoff-2 |
| crossings | every crossing by a listed scheme | the reordered `clk_reg` chain ended on `access_wdata` (open, mended in d02b8e9) | signoff-2 |
| bench on RTL and final netlist | passes | 16 of 16 runs on RTL, 20 of 20 items on the final netlist | signoff-2 |
| mutants caught, general and control draws | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff-2 |
| coverage of lines and branches | at least 90% | 100% and 100% | signoff-2 |
| SS and FF timing models against the flat layout | within 2% or 2 ps | setup and hold agree; clock-to-output 2.0 to 3.0% high on 7 port groups (open) | signoff-2 views, `make check-timing-model` |

Figures of signoff-2 come from commit bde85b6 with the ECO of commits 2531640 and cd08d8d applied to the clone. Sign-off ran by hand with `--record`
(`runs/signoff.csv`) on the finished database while make built the views, and the own checks ran by their make
targets; the record `runs/signoff-2.rst` says what differs from one `make signoff`. Timing and power figures rest on
the SRAM's single typical view, so they are estimates. Open items with their figures and causes are in
`signoff/pending`.

Closed: the interface note and the specification, the review tables (the plan, and the new clock trunk), the two
Murphi models, the RTL and its freeze, the self-checking testbench with resets at their minimum length from a random
state and a gate-enable checker, coverage and mutants, the flow from synthesis to GDS with an ECO stage, register
names through synthesis, the power grid, the scan order by leaf buffer, the hand-off views (committed under
`views/`), the integration notes, and the scan shift and reset simulations of the final netlist.

Open: clock insertion, skew and the `clk_fab` offset, because the router laid the double-width clock nets on M4 and
M5 and the ECO could only route them again at single width on M6 and M7, after its timing repair; the setup and
hold misses that this late change of clock wires left; shift-mode hold on the register handshake, which the flow
does not repair; the timing models' clock-to-output; and the crossing of the `clk_reg` chain's end, mended in main
but not yet rebuilt. Main also holds the new bench runs (`register_resets`, `fetch_resets`, the gate bench) and the
corrected interface note on acknowledges during a core reset, which signoff-2 did not run.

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
