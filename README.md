# Bojnurd-MVP

Bojnurd-MVP is the motion-vector projection synchronizer of a four-core, frame-parallel AV1 decoder. It tracks
each core's decoding progress, projects the saved motion fields of up to three source frames into a consumer's
64x64 region as soon as every source region within reach is finished, keeps the results in eight 256x34 SRAM banks
and answers the cores' reads of projected regions with a latency of six cycles, or seven behind a read pause. It is
one flat ASAP7 block, `bojnurd`, clocked at 1.1 GHz on a gated clock trunk, with an L-shaped outline.

![Floorplan of bojnurd by clock region (run signoff-16)](doc/images/layout.png)

The picture is the finished layout of release 1.4 (run signoff-16), drawn by `make picture`. A register is
coloured by the clock region that reaches its clock pin (one of the eight gate cells of the six regional gates, the
free tree, `clk_fab` or `clk_reg`), and a logic cell by the nearest register that it drives. A bank's own SRAM clock
gate is drawn as a clock gate, and its SRAM keeps the region above it. The eight SRAMs stand under the notch, which
is outlined and kept free. The thick lines are the routed `clk_core` trunk from the west pin to the three trunk
branch buffers, and the thin lines each region's distribution from its gate to its branch buffers. Each cross is a
group of spare cells.

## Status

The block is signed off as release 1.4, commit e6de95a, by run signoff-16 (record `runs/signoff-16.rst`): one
`make signoff` of that commit from a clean checkout with a fresh build folder, exit status 0 with `SIGNOFF PASS`
and every own check, then `signoff run --release` with `SIGNOFF PASS`. Release 1.4 mends two faults of the RTL (the
return registers at a power-up reset, and projection starved by reads in every cycle) and puts the block's on-chip
variation into the timing models. Releases 1.3 (66c6cd7, run signoff-14), 1.2 (4631619, run signoff-11) and 1.1
(e00f5ec, run signoff-9) were signed off before it.

The release 1.3 column comes from signoff-14, the release 1.4 column from signoff-16. Later commits than e6de95a
change only the documents, the run records, the layout picture and `runs/signoff.csv`.

| target | specification | release 1.3 (signoff-14) | release 1.4 (signoff-16) |
|---|---|---|---|
| setup, functional mode | met at SS, TT and FF | +5.7 ps at SS (`crossbar.read_select[6]` to `banks[7].control.wr_data[21]`); TT and FF met | +12.2 ps at SS (`configuration.captured_address[8]` to `access_rdata[5]`); +141.7 ps at TT, +201.3 ps at FF |
| setup, shift mode | met at SS, TT and FF | +7.07 ns at SS (`fab_rsp_valid` to `beat[764]`) | +7.10 ns at SS (`fab_rsp_valid` to `beat[2774]`); recovery of `rst_core_n` +845 ps |
| hold, functional mode | met at SS, TT and FF | +6.0 ps at FF (`crossbar.result_col[9]` to `projection[1].lane.in_row_limit[0]`) | +1.7 ps at FF (`prog_sb[51]` to `scoreboard.reported_sb[51]`) |
| hold, shift mode | met at SS, TT and FF | +6.0 ps at FF (the same path as in functional mode) | +0.76 ps at FF (the same path as in functional mode) |
| cycles per pass, workload | at most 30 | 25.15 | 25.15 |
| power at the workload | at most 69.0 mW | 64.29 mW (estimate) | 63.56 mW (estimate) |
| clk_core insertion | at most 350 ps | 318.4 ps at SS, 334.2 ps in shift mode | 327.6 ps at SS, 343.0 ps in shift mode |
| clk_core skew over registers and SRAMs | at most 80 ps | 72.8 ps at SS, 58.6 ps at FF, spare flops among the sinks | 67.5 ps at SS, 58.5 ps at FF, spare flops among the sinks |
| clk_fab against clk_core at crossing registers | within 40 ps | 24.8 ps at SS, 25.1 ps at FF | 19.2 ps at SS, 20.6 ps at FF |
| enable slack per gate cell | met | 341.0 to 611.7 ps at SS | 191.2 to 647.8 ps at SS |
| clk_core registers behind regional gates | at least 85% | 85.8% without spare flops, 85.8% with them | 85.8% without spare flops, 85.8% with them |
| utilization of the L | 52% at the start | 57.4% without spares, 57.9% with them | 57.2% without spares, 57.7% with them |
| SLVT share | at most 25% of cells | 1.6% | 1.6% |
| placed cells | about 52,000 | 88,040 without spares, 89,390 with them | 87,558 without spares, 88,908 with them |
| global-route overflow, router markers | none | none | none |
| scan shift simulation, 16 chains | no mismatch | no mismatch | no mismatch |
| reset simulation, four-state | no control output unknown | none unknown in 330 cycles | none unknown in 330 cycles |
| static IR drop | at most 3% per rail | 0.96% VDD, 0.84% VSS | 0.61% VDD, 1.32% VSS |
| DRC, LVS, routing, electrical, grid, placement | clean | clean | clean |
| equivalence, structure, crossings, register comparison with the RTL | pass | pass | pass |
| bench on RTL and final netlist | passes | 18 of 18, 24 of 24 | 18 of 18, 24 of 24 |
| mutants caught, general and control draws | 26 of 30 and 14 of 20 | 93.3% and 100% by the design's own bench | 93.3% and 100% by the design's own bench |
| coverage of lines and branches | at least 90% | 100% and 100% | 100% and 100% |
| SS and FF timing models against the flat layout with its OCV | within 2% or 2 ps | models without OCV, agreeing with flat timing without OCV | agree, OCV included |
| committed views equal to the built ones | equal | equal | equal |

Timing and power figures rest on the SRAM's single typical view, so they are estimates.

### Spare cells

| | release 1.4 (signoff-16) |
|---|---|
| groups | 54, on a 9 x 7 grid of 24.1 x 23.2 um, none in the notch, the SRAM halos or beside the clock pins |
| cells per group | 4 INVx1, 3 NAND2x1, 3 NOR2x1, 1 AOI21x1, 2 OAI21x1, 2 AO22x1, 1 XOR2x2, 2 XNOR2x2, 1 BUFx12f, 2 SDFHx1, 4 TIELOx1, all LVT |
| spare cells | 1,350 (1.52% of the placed cells, 159.8 um2) |
| farthest register or logic cell from a group | 16.8 um on the finished layout (limit of the stage 25 um) |
| spare flops | 108: 86 behind regional gates, 10 on the ungated tree, 11 on `clk_fab`, 1 on `clk_reg`; not on the scan chains |
| list | `views/bojnurd_spares.csv` (instance, cell, place, clock region), `make spares-view` |

Closed: the interface note and the specification, the review tables (the plan, the clock trunk, the clock revision
after signoff-2, the clock revision for release 1.1, the power revision for release 1.2, the spare cells for release
1.3 and the read pause and reset-opened gates for release 1.4), the two Murphi models, the RTL, the self-checking
testbench with resets at their minimum length from a random state judged from the first reset edge, a read flood
and a gate checker for the regional and bank gates, coverage and mutants, the flow from synthesis to GDS with the
spare stage and ECO stages, the power grid, clock insertion, skew and the `clk_fab` offset in both modes at SS and
FF, functional setup and hold at every corner, the crossings, the timing models with the block's OCV, the
integration notes, the hand-off views, the scan shift and reset simulations, the power breakdown, the release run
of release 1.4 and the metal-only ECO flow with its trial on release 1.3's database.

Open: nothing of the block's targets. No row stands in `signoff/pending`.

Known weaknesses:

- Narrow margins in release 1.4: hold at FF +1.7 ps in functional mode and +0.76 ps in shift mode (`prog_sb[51]`
  to `scoreboard.reported_sb[51]`), setup at SS +12.2 ps, and shift-mode insertion at SS 343.0 ps against 350 ps.
  The least enable slack at SS fell from 341.0 to 191.2 ps (`gate_lane[3]`): each gate's enable pin is now driven
  by the synchronized core reset through its own buffer tree as well as by its enable register.
- The design bench's two runs from a random start state do not start the regional gates closed, so on release
  1.3's RTL they pass. A second configuration of the same bench (`[[extra_bench]]`) repeats them from start states
  in which the gates' enable registers power up closed, and fails on release 1.3's RTL. Sign-off allows at most
  twelve runs of the bench and the design bench has twelve, so the repeat counts for coverage and mutants but does
  not bind at a release.
- Under a read flood, with cores reading at one per cycle, projection writes and scrubs get at most one cycle in
  five, the cycle after each run of four reads. The bench's flood run answers a read of a region released as the
  flood starts after 1,419 cycles with one flooding core and 1,508 with three (run signoff-16). The read pause
  bounds the wait; it does not keep projection's rate.
- The timing models' OCV is added by the same path search that the model check uses, so the check is not
  independent of it. The output arcs' OCV is interpolated between no load and the constraints' load, the inputs'
  with an ideal input slew, and both edges get the larger edge's difference.
- A spare flop is in the clock region of its group. 342 registers have no spare flop of their own region within
  25 um, up to 102.7 um on the ungated tree and 99.9 um under `gate_fetch.icg_readout` (spare list of run
  signoff-16). Spare flops are off the scan chains, so an ECO that uses one must also link it into a chain. The
  metal-only trial ran on release 1.3's database (commit 66c6cd7) only.
- At the release, the design's own bench lets two mutants survive (93.3%, above the bar), because an open gate
  changes nothing at the ports. The gate bench catches them but does not count at a release.
- Sign-off's notes: its DRC runs on a sample of the die's windows, and its register comparison leaves a few compare
  points to random cycles rather than proof (signoff-16: 75 of 374 windows, 18 of 46,964 points).
- The synchronized core reset asserts asynchronously, so it reaches each gate's enable pin at an instant unrelated
  to `clk_core`, and a gate may pass a short clock pulse at the assertion. Every register behind the gate sees its
  reset input change at the same instant and is reset at the following edges of the 50 ns reset (review table,
  finding V2). No check of the project measures that pulse.
- The early power estimate at the tree stage (`scripts/power_estimate.tcl`) read 0.4 mW under the routed figure on
  release 1.1 and signoff-10; it serves trials only.

## Hand-off views

`make views` writes every view from the final database into `build/flow/views`. The small text views that the top
reads are committed in `views/`, and sign-off holds them equal to the ones just built. The committed views are
release 1.4's; release 1.3's are in its commit, 66c6cd7, release 1.2's in 4631619 and release 1.1's in e00f5ec.

| view | file | corner or mode | make target | in `views/` |
|---|---|---|---|---|
| layout | `bojnurd.gds` | | `make gds`, copied by `make views` | no |
| abstract of the L, notch obstructed | `bojnurd.lef` | | `make abstract` | yes |
| pin order | `bojnurd_pins.csv` | | `make abstract` | yes |
| timing model | `bojnurd_ss.lib` | SS, functional mode, with the block's OCV | `make timing-models` | yes |
| timing model | `bojnurd_ff.lib` | FF, functional mode, with the block's OCV | `make timing-models` | yes |
| constraints | `bojnurd_func.sdc`, `bojnurd_shift.sdc` | functional and shift mode | `make view-constraints` | yes |
| spare cells | `bojnurd_spares.csv` | | `make spares-view` | yes |
| netlist | `bojnurd.v` | | `make abstract` | no |
| parasitics | `bojnurd.spef` | every corner (one set of extraction rules) | `make spef` | no |

## Release notes

Version 1.4 is commit e6de95a, signed off by run signoff-16: `make signoff` from a clean checkout
with a fresh build folder (exit status 0), then `signoff run --release`, both `SIGNOFF PASS`. It mends two faults of the RTL and
puts the block's on-chip variation into the timing models. What changed against 1.3, and why:

- Every regional gate opens from the first edge of a core reset: the synchronized core reset drives the gate's
  enable pin as well as its enable register (`rtl/bojnurd.sv`). An enable register that powered up at 0 blocked the
  first edge of a power-up reset, so the return registers behind `gate_fetch` kept random values, `rd_rsp_valid`
  through the first edge and `rd_rsp_core` and `rd_rsp_data` through the second, and a core could take a return
  that it never requested. The tree stage finds each enable register through the cell that now drives the enable
  pin (`flow/cts.tcl`). The reset reaches each enable pin through its own buffer tree, and the least enable slack
  at SS fell from 341.0 to 191.2 ps (`gate_lane[3]`).
- After four reads served in consecutive cycles, a waiting projection write or scrub gets the banks for one cycle
  (`rtl/scoreboard.sv`, `rtl/crossbar.sv`). Writes and scrubs used only cycles without a read, so cores reading in
  every cycle stopped projection, and every read of a region being projected waited for good. A read that meets no
  other core's read now returns in six cycles, or in seven behind such a cycle (interface note, section Reads).
- The SS and FF timing models carry the block's OCV: after `write_timing_model` the flow adds, to each setup, hold
  and clock-to-output arc, the difference between the flat timing with the constraints' derates and without them
  (`flow/timing_model.tcl`, integration note, section Timing models). The model check compares the models with
  the derated flat timing. The models of 1.3 and earlier agreed with the flat timing only without OCV, and were
  optimistic by up to 37.7 ps of setup (`fab_rsp_valid`) and 29.3 ps of clock-to-output at SS on this layout.
- The ECO's marker rounds move a cell whose pin lies under a via column of the grid clear of it
  (`flow/eco_drc.tcl`), since routing such a net again repeated the same spacing markers (run record run15).
- The bench checks a power-up reset from its first edge in its two random-start runs, a second configuration of
  the bench repeats those runs from two start states in which the gates power up closed, and the corner run ends
  with a read flood. The core model allows seven cycles only in the two port patterns of a read pause.
- The interface note corrects the reset edges (reports from the fourth edge after `rst_core_n` rises,
  `fab_rsp_ready` and `reg_ack` down by the fourth edge of their own clocks), the fetch rate (a round trip of 14
  `clk_fab` cycles), the frame size (8191 superblocks), and settles the open points of the ports.
- Not changed: the ports and their order, the outline, the SRAM places, the power grid, `LANES` = 8, the workload
  and the existing runs of the bench. `bojnurd.lef` and `bojnurd_pins.csv` are unchanged. `bojnurd_ss.lib` and
  `bojnurd_ff.lib` changed in 10,410 of 25,417 lines each (the OCV in every port arc, clock pin insertion and
  capacitance), `bojnurd_func.sdc` and `bojnurd_shift.sdc` in 4,336 and 4,348 changed lines, where the reference
  register of each port's delay moved with the tree, and `bojnurd_spares.csv` with the placement.
- Setup at SS went from +5.7 to +12.2 ps, and hold at FF from +6.0 to +1.7 ps in functional mode and to
  +0.76 ps in shift mode. `clk_core` insertion at SS rose from 318.4 to 327.6 ps (334.2 to 343.0 ps in shift
  mode), and skew fell from 72.8 to 67.5 ps. Power on the workload went from 64.29 to 63.56 mW (estimates).
- The metal-only trial of release 1.3 (`eco/spare_trial.tcl` with `make spare-eco` and `make spare-eco-signoff`)
  names nets of release 1.3's final database, so it runs at commit 66c6cd7 and not on this layout. It stays in the
  tree, outside the build and CI.

Version 1.3 is commit 66c6cd7, signed off by run signoff-14: `make signoff` from a clean checkout with a fresh build
folder (exit status 0), then `signoff run --release`, both `SIGNOFF PASS`. It adds spare cells, so that a functional
fix after tape-out needs new metal masks only, and a metal-only ECO flow that was tried on its final database. What
changed against 1.2, and why:

- A spare stage between global placement and scan (`flow/spares.tcl`, `make spares`) places 54 groups of 25 cells
  on a grid of about 25 um over the L, 1,350 cells or 1.51% of the placed cells (specification, section Spare
  cells). Gates, ties and tie nets are `dont_touch`. The 108 spare flops are clocked by the regions around their
  group and stay off the scan chains.
- The tree stage cuts `gate_fetch` and `gate_xbar` and clusters branches on the design's registers only, and hangs
  each spare flop on the nearest part (`flow/cts.tcl`), since the spare flops had moved the cuts and cost 43 ps of
  setup before repair (review finding Q1).
- Scan, the restitching after the tree, the ECO route and the floorplan check leave the spares alone, and the
  floorplan check holds their tie-off. The gated share is counted on the final netlist as well, with and without
  spare flops, and the final check reports cells and utilization both ways.
- The metal-only ECO flow (`flow/metal_eco.tcl`, `flow/metal_eco_route.tcl`, `scripts/gds_layer_diff.py`,
  `make spare-eco`, `make spare-eco-signoff`) and its sign-off configuration `signoff/bojnurd-spare-eco.toml`,
  which holds the base layers, pins, pin order, outline, clock tree and M8 and M9 to the start database.
- Not changed: the RTL, the ports and their order, the outline, the SRAM places, the power grid, `LANES` = 8, the
  workload and the design's own bench. `bojnurd.lef` and `bojnurd_pins.csv` are unchanged. `bojnurd_ss.lib` and
  `bojnurd_ff.lib` changed in 5,205 of 25,417 lines each (clock pin insertion and capacitance, and the port arcs),
  and `bojnurd_func.sdc` and `bojnurd_shift.sdc` in 2,168 of 3,334 and 2,174 of 3,302 lines, where the reference
  register of each port's delay moved with the tree. `bojnurd_spares.csv` is new (1,350 rows).
- Setup at SS went from +5.1 to +5.7 ps and hold at FF from +2.5 to +6.0 ps, while skew at SS rose from 67.3 to
  72.8 ps and the least enable slack fell from 424.0 to 341.0 ps. Power on the workload went from 64.24 to
  64.29 mW (estimates).

Version 1.2 is commit 4631619, signed off by run signoff-11: `make signoff` from a clean checkout (exit status 0),
then `signoff run --release`, both `SIGNOFF PASS`. It stays buildable from that commit with `make signoff`. Power on the workload fell from 76.76 to 64.24 mW (an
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
| `scripts/check_timing_model.tcl` | `check-timing-model` | setup, hold and clock-to-output of every port in the SS and FF timing models against the flat timing of the final layout with the constraints' derates, within 2% or 2 ps |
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
two timing models, the SDC of each mode, the pin order and the spare list into `views/`, where sign-off holds them
equal to the next build. GDS, netlist and SPEF are built, never committed. `make spare-eco` applies the metal-only
edits of `eco/spare_trial.tcl` (or `ECO_EDITS`) to the final database, and `make spare-eco-signoff` judges the
result with `signoff/bojnurd-spare-eco.toml`. The committed trial names nets of release 1.3's database and runs at
commit 66c6cd7. `make model` runs the Murphi models.
Builds go to `build/`, and a stage runs again only when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with clocking, floorplan and budgets.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: notes for the top-level owner: clocks and their insertion, resets, port budgets, pins, supply and scan.
- `doc/design_review.rst`: the review table and the test or run behind each finding.
- `doc/models.rst`: the protocol models and what they found.
- `runs/`: a record of each run that decided something, and the table of runs.
