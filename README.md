# Bojnurd-MVP

Bojnurd-MVP is the motion-vector projection synchronizer of a four-core, frame-parallel AV1 decoder. It tracks
each core's decoding progress, projects the saved motion fields of up to three source frames into a consumer's
64x64 region as soon as every source region within reach is finished, keeps the results in eight 256x34 SRAM banks
and answers the cores' reads of projected regions with a fixed latency of six cycles. It is one flat ASAP7 block,
`bojnurd`, clocked at 1.1 GHz on a gated clock trunk, with an L-shaped outline.

![Placement of bojnurd (run place-3)](doc/images/placement.png)

The picture is the detailed placement of run place-3: the L with its north-east notch kept free, the eight SRAMs
in back-to-back pairs under the notch, and the logic in the west arm and the south strip.

## Status

The block is not signed off. The RTL, the testbench, the protocol models and the flow through detailed placement
are in place. A first clock-tree stage (run cts-1) builds the trunk, the gated subtrees and the padding, but misses
the insertion and skew limits. Routing, finishing, the hand-off views and a whole `signoff run` are not written yet,
so `make signoff` stops at the routing stage.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, placed | WNS no worse than -45 ps | -2.4 ps (TNS -23 ps) after detailed placement | place-3 |
| clk_core setup at SS, global placement | | +10.5 ps | CI check of b3d167c |
| clk_fab and clk_reg setup at SS, placed | met | +298 ps and +616 ps | place-3 |
| cycles per pass, workload | at most 30 | 25.15 | bench `workload` |
| utilization of the L | 52% at the start | 54.6% after taps and repair | place-3 |
| SLVT share | at most 25% of cells | 0.3% | place-3 |
| clk_core registers behind regional gates | at least 85% | 85.7% | `make gated-share`, CI check of b3d167c |
| placed cells | about 52,000 | about 77,000 (open) | place-3 |
| mutants caught, general and control draws | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `signoff run --only bench,mutants` |
| clk_core insertion at SS | at most 350 ps | 457 to 556 ps (open) | cts-1 |
| clk_core skew at SS | at most 80 ps | 99 ps (open) | cts-1 |
| enable slack per gate at SS | met | 326 to 482 ps | cts-1 |
| hold after the tree, SS and FF | met | +2.7 ps and +3.2 ps | cts-1 |
| IR, DRC, LVS, routed timing | see the specification | not measured yet | |

Figures from place-3 come from the RTL of commit e674c64, and the CI check ran on a clean checkout of commit
b3d167c. Timing figures rest on the SRAM's single typical timing view, so they are estimates. The bench figure
comes from commit a88e176 and the mutant counts from commit 1453fbc. One mutant survives and is a listed
miss: the crossbar gate's enable stuck at 1, which changes only power and shows at no port. The record of each run is in `runs/`.

Closed: the interface note and the specification, the review table, the two Murphi models, the RTL of every
unit, the self-checking testbench (ten runs, all passing), placed setup timing within 5% of the period, the floorplan
and scan targets in CI. Open: the cell count over the plan, the clock tree's insertion and skew, and everything
from routing on. The open items and their figures are in `signoff/pending`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` needs Debian's `rumur`. The project writes no sign-off check of
its own. Its scripts cover only what `signoff` does not measure: the gated-register share (`make gated-share`), a
four-state reset simulation of the synthesized netlist in Icarus (`make reset-sim`), and the floorplan and scan
targets (`make check-floorplan`). Flat timing across a hierarchy does not apply, since the block is flat.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/bojnurd.toml --only lock,design,bench,mutants`, the flow through global placement
and scan stitching with its constraint and supply checks, the floorplan and scan check, the gated share, and
`signoff run --early` on the placed database. `make place` builds through detailed placement, `make model` runs the
Murphi models, and `make signoff` is the whole rebuild and sign-off once the later stages exist. Builds go to
`build/`.

## Documents

- `doc/spec.rst`: the specification, with clocking, floorplan and budgets.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review table and the test or run behind each finding.
- `doc/models.rst`: the protocol models and what they found.
