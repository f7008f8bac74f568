# Bojnurd-MVP

Bojnurd-MVP is the motion-vector projection synchronizer of a four-core, frame-parallel AV1 decoder. It tracks
each core's decoding progress, projects the saved motion fields of up to three source frames into a consumer's
64x64 region as soon as every source region within reach is finished, keeps the results in eight 256x34 SRAM banks
and answers the cores' reads of projected regions with a fixed latency of six cycles. It is one flat ASAP7 block,
`bojnurd`, clocked at 1.1 GHz on a gated clock trunk, with an L-shaped outline.

![Floorplan of bojnurd by clock region (run signoff-7)](doc/images/layout.png)

The picture is the finished layout of run signoff-7, drawn by `make picture`. A register is coloured by the clock
region that reaches its clock pin (one of the six regional gates, the free tree, `clk_fab` or `clk_reg`), and a logic
cell by the nearest register that it drives. The eight SRAMs stand under the notch, which is outlined and kept free.
The thick lines are the routed `clk_core` trunk from the west pin to the three trunk branch buffers, and the thin
lines each region's distribution from its gate to its branch buffers.

## Status

The block is not signed off: clock insertion, one of the project's own checks, is open. Release 1.0 is commit
fb3e969. Run signoff-7 was one uninterrupted `make signoff` in a clean clone of it with a fresh build link (record
`runs/signoff-7.rst`, figures in `runs/signoff.csv`). Sign-off gave `SIGNOFF PASS` with 29 checks passed, and
every own check passed except the clock report, which fails on insertion at SS in both modes, so `make signoff`
exits with an error. The run reproduced signoff-6 exactly (the same final database and netlist). The figures below
come from signoff-7 unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| setup, functional mode | met at SS, TT and FF | +3.8 ps at SS (-0.3 ps in signoff-4); TT and FF met | signoff-7 |
| hold, functional mode | met at SS, TT and FF | met | signoff-7 |
| hold, shift mode | met | met (-9.1 ps at FF on the register handshake in signoff-5) | signoff-7 |
| output hold, shift mode | met | met | signoff-7 |
| cycles per pass, workload | at most 30 | 25.15 | signoff-7, bench `workload` |
| clk_core insertion | at most 350 ps | 369.8 ps at SS (open), 264.5 ps at FF; 386.4 ps at SS in shift mode (open); best 358.3 ps in signoff-3 | signoff-7, `make clock-report` |
| clk_core skew over registers and SRAMs | at most 80 ps | 76.8 ps at SS, 71.3 ps at FF | signoff-7, `make clock-report` |
| clk_fab against clk_core at crossing registers | within 40 ps | 37.5 ps at SS, 34.2 ps at FF | signoff-7, `make clock-report` |
| enable slack per gate | met | 350.0 to 550.8 ps at SS | signoff-7, `make clock-report` |
| clk_core registers behind regional gates | at least 85% | 85.8% | `make gated-share`, signoff-7 |
| utilization of the L | 52% at the start | 52.0% at the floorplan, 57.4% finished | signoff-7 |
| SLVT share | at most 25% of cells | 1.5% | signoff-7 |
| placed cells | about 52,000 | 89,023; the specification corrects the plan to about 92,000 | signoff-7 |
| global-route overflow, router markers | none | none | signoff-7 |
| scan shift simulation, 16 chains | no mismatch | no mismatch | signoff-7 |
| reset simulation, four-state | no control output unknown | none unknown in 330 cycles | signoff-7 |
| register-by-register comparison with the RTL | every register matched | 7 of 7 items pass | signoff-7 |
| static IR drop | at most 3% per rail | 1.34% on VSS (9.4 mV), 0.93% on VDD (6.5 mV) | signoff-7 |
| clock-pin slew at TT | at most 60 ps | up to 54.5 ps, at an enable register | signoff-7 |
| power at the workload | | 76.9 mW (estimate) | signoff-7 |
| DRC, LVS, routing, electrical, grid, placement | clean | clean | signoff-7 |
| equivalence, structure | proved | proved | signoff-7 |
| crossings | every crossing by a listed scheme | every item passes | signoff-7 |
| bench on RTL and final netlist | passes | 18 of 18 bench items, 24 of 24 on the final netlist | signoff-7 |
| mutants caught, general and control draws | 26 of 30 and 14 of 20 | 96.7% and 100% | signoff-7 |
| coverage of lines and branches | at least 90% | 100% and 100% | signoff-7 |
| SS and FF timing models against the flat layout | within 2% or 2 ps | every port group agrees at SS and FF | signoff-7, `make check-timing-model` |

Timing and power figures rest on the SRAM's single typical view, so they are estimates. Open items with their
figures and causes are in `signoff/pending`.

Closed: the interface note and the specification, the review tables (the plan, the clock trunk, and the clock
revision after signoff-2), the two Murphi models, the RTL and its freeze, the self-checking testbench with resets at
their minimum length from a random state and a gate-enable checker, coverage and mutants, the flow from synthesis to
GDS with ECO stages for shift-mode hold, functional repair, routing and marker repair, register names through
synthesis, the power grid, the scan order by leaf buffer, the `scan_clk` port buffer, clock-pin slew at TT,
functional setup and hold at every corner, clock skew and the `clk_fab` offset in both modes at SS and FF, the crossings, the timing models, the integration notes, the hand-off
views, and the scan shift and reset simulations of the final netlist.

Open:

- Clock insertion, 369.8 ps at SS against 350 in functional mode and 386.4 ps in shift mode (signoff-7), after
  three different attempts and seven runs (463.7, 366.5, 358.3, 369.8, 369.9, 369.8 and 369.8 ps in signoff-1 to
  signoff-7). `gate_fetch` spans the die, and its trunk and distribution stages carry 46 and 32 ps of wire. The tree
  stage reads 340.1 ps, and the main route of the tree since signoff-4 (moved leaf buffers, the `scan_clk` input
  buffer) makes it 11.5 ps later than in signoff-3. The ECO leaves it unchanged (369.9 ps before and after). A
  trial of a fourth tree on the same placement (record `runs/cts-6.rst`: branches of about 225 sinks, each drive
  buffer beside its gate, trunk groups chosen by the longest wire path) routed at 349.3 ps in functional mode and
  365.7 ps in shift mode, but left `clk_fab` 45.4 ps from its partners, so it is not in the flow.
- The ECO's router stops on DRT-1231 at a pin of a scan flop whose net kept its wires (once in each of signoff-5 to
  signoff-7). The route then starts a new session and takes up that net's wires; the stopped session costs about
  27 minutes. The cause of the lost access point is not known.

## Hand-off views

`make views` writes every view from the final database into `build/flow/views`. The small text views that the top
reads are committed in `views/`, and sign-off holds them equal to the ones just built. They come from run signoff-6,
and signoff-7 built the same files from a clean checkout.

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

Version 1.0 is commit fb3e969, as run signoff-7 built it from a clean checkout. The hand-off holds the views above
and the integration notes (`doc/integration.rst`). `make signoff` from a checkout of fb3e969 rebuilds the release.
On signoff-7's build, `signoff run` and `signoff run --release` both gave `SIGNOFF PASS` (29 and 30 checks
passed). The block is still not signed off, because the project's own clock report fails on insertion, as listed
above. Every timing and power figure rests on the SRAM's single typical view and is an estimate.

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
