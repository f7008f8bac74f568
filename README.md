# Bojnurd-MVP

Bojnurd-MVP is the motion-vector projection synchronizer of a four-core, frame-parallel AV1 decoder. It tracks
each core's decoding progress, projects the saved motion fields of up to three source frames into a consumer's
64x64 region as soon as every source region within reach is finished, keeps the results in eight 256x34 SRAM banks
and answers the cores' reads of projected regions with a fixed latency of six cycles. It is one flat ASAP7 block,
`bojnurd`, clocked at 1.1 GHz on a gated clock trunk, with an L-shaped outline.

![Floorplan of bojnurd by clock region (run signoff-3)](doc/images/layout.png)

The picture is the finished layout of run signoff-3, drawn by `make picture`. A register is coloured by the clock
region that reaches its clock pin (one of the six regional gates, the free tree, `clk_fab` or `clk_reg`), and a logic
cell by the nearest register that it drives. The eight SRAMs stand under the notch, which is outlined and kept free.
The thick lines are the routed `clk_core` trunk from the west pin to the three trunk branch buffers, and the thin
lines each region's distribution from its gate to its branch buffers.

## Status

The block is not signed off. The last run, signoff-3, built the layout from a clean clone of commit d321eff with a
fresh build link, and its sign-off ran at commit 6d3b031 on that build (record `runs/signoff-3.rst`, figures in
`runs/signoff.csv`). It was not one uninterrupted `make signoff`: the ECO left 112 router markers, a stage that routes
them again was added (commit 427cbf9), and make resumed in the same build with every earlier stage reused. Sign-off
ended `SIGNOFF FAIL` with 26 checks passing, electrical failing on the `scan_clk` port buffer, and slack and clock-pin
slew open by small margins. Of the project's own checks only clock insertion fails.

| target | specification | measured | run |
|---|---|---|---|
| setup, functional mode | met at SS, TT and FF | -1.8 ps at SS on 2 endpoints, `rd_req_region[10]` into the scoreboard (open); TT and FF met | signoff-3 |
| hold, functional mode | met at SS, TT and FF | -1.0 ps at FF on one scan input in the crossbar (open); SS and TT met | signoff-3 |
| hold, shift mode | met | -1.0 ps at FF on the same scan input (open); SS and TT met, the register handshake met | signoff-3 |
| output hold, shift mode | met | met | signoff-3 |
| cycles per pass, workload | at most 30 | 25.15 | signoff-3, bench `workload` |
| clk_core insertion | at most 350 ps | 358.3 ps at SS (open), 255.9 ps at FF; 359.3 ps at SS in shift mode (open) | signoff-3, `make clock-report` |
| clk_core skew over registers and SRAMs | at most 80 ps | 68.5 ps at SS, 65.7 ps at FF | signoff-3, `make clock-report` |
| clk_fab against clk_core at crossing registers | within 40 ps | 32.2 ps at SS, 30.6 ps at FF | signoff-3, `make clock-report` |
| enable slack per gate | met | 341.6 to 554.6 ps at SS | signoff-3, `make clock-report` |
| clk_core registers behind regional gates | at least 85% | 85.8% | `make gated-share`, signoff-3 |
| utilization of the L | 52% at the start | 52.0% at the floorplan, 57.2% finished | signoff-3 |
| SLVT share | at most 25% of cells | 1.6% | signoff-3 |
| placed cells | about 52,000 | 87,861 (92,038 in signoff-2); the specification corrects the plan to about 92,000 | signoff-3 |
| global-route overflow, router markers | none | none; the ECO's 112 markers routed away by the repair stage | signoff-3 |
| scan shift simulation, 16 chains | no mismatch | no mismatch | signoff-3 |
| reset simulation, four-state | no control output unknown | none unknown in 330 cycles | signoff-3 |
| register-by-register comparison with the RTL | every register matched | 7 of 7 items pass | signoff-3 |
| static IR drop | at most 3% per rail | 1.66% (11.6 mV), both rails pass | signoff-3 |
| clock-pin slew at TT | at most 60 ps | up to 66.8 ps at 51 of 15,411 pins, in an SRAM pin channel (open; 75.3 ps in signoff-2) | signoff-3 |
| power at the workload | | 76.7 mW (estimate) | signoff-3 |
| DRC, LVS, routing, electrical, grid, placement | clean, except electrical's port buffer on `scan_clk` (open) | signoff-3 |
| equivalence, structure | proved | proved | signoff-3 |
| crossings | every crossing by a listed scheme | every item passes | signoff-3 |
| bench on RTL and final netlist | passes | 18 of 18 bench items, 24 of 24 on the final netlist | signoff-3 |
| mutants caught, general and control draws | 26 of 30 and 14 of 20 | 100% of both draws | signoff-3 |
| coverage of lines and branches | at least 90% | 100% and 100% | signoff-3 |
| SS and FF timing models against the flat layout | within 2% or 2 ps | every port group agrees at SS and FF | signoff-3, `make check-timing-model` |

Timing and power figures rest on the SRAM's single typical view, so they are estimates. Open items with their
figures and causes are in `signoff/pending`. The hand-off views under `views/` are those of signoff-3's final database, after the marker repair.

Closed: the interface note and the specification, the review tables (the plan, the clock trunk, and the clock
revision after signoff-2), the two Murphi models, the RTL and its freeze, the self-checking testbench with resets at
their minimum length from a random state and a gate-enable checker, coverage and mutants, the flow from synthesis to
GDS with an ECO stage, register names through synthesis, the power grid, the scan order by leaf buffer, clock skew
and the `clk_fab` offset in both modes at SS and FF, shift-mode hold on the register handshake, the crossings, the
timing models' clock-to-output, the integration notes, and the scan shift and reset simulations of the final
netlist.

Open:

- Clock insertion, 358.3 ps at SS against 350, after three attempts (463.7, 366.5 and 358.3 ps in signoff-1 to
  signoff-3). `gate_fetch` spans the die, and its trunk and distribution stages carry 41 and 32 ps of wire.
- Setup -1.8 ps at two endpoints and hold -1.0 ps at one scan input, which the ECO's reroute leaves after a repair
  to zero setup margin.
- Clock-pin slew at TT, 66.8 ps at 51 pins on leaf nets in the SRAM pin channels.
- The `scan_clk` port, which now meets the three muxes with no buffer between (sign-off's port-buffer item).
- Release 1.0 and `signoff run --release`, which wait for a signed-off run.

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
