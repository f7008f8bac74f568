signoff-1: the first finished layout and a whole sign-off run
=============================================================

The first build through every stage: the cts-3 tree, route-2, the ECO, fill and
streaming, then the hand-off views, the project's own checks and a whole
``signoff run signoff/bojnurd.toml --record``. Scripts of commit e3963f7, RTL of
commit 5fda4f3, eight threads.

ECO
---

The ECO stage read the routed database with its own extraction::

    slow: setup WNS 9.3 ps, TNS 0.0 ps, hold WNS -25.8 ps, TNS -125.4 ps
    fast: setup WNS 231.2 ps, TNS 0.0 ps, hold WNS -17.9 ps, TNS -1252.2 ps
    [INFO RSZ-0042] Inserted 9 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 943 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1054 hold buffers.
    ECO cells added or resized: 1064, nets routed again: 2075

The ECO's routing went from 1,268 markers after its first pass to none after
its sixth. The whole ECO took 36 minutes, most of it pin access and the first
pass of the detailed router over the full database.

Finish
------

The first filler step stopped::

    [ERROR DPL-0050] No fillers found for SLVTN.

since a gap beside an SLVT cell needs an SLVT filler. With both flavours the
stage placed 415,042 fillers. Fourteen nets shared a name with the clock buffer
that drives them, which Verilog and the SPEF reader both refuse; the finish
stage renames them. The finished layout has 92,036 placed cells (fill and taps
aside), 0.8% of them SLVT, and fills 57.4% of the L (``make check-final``).

Sign-off
--------

The whole run, ``signoff run signoff/bojnurd.toml -j 8 --record``:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, size, placement, macros, grid, routing, electrical, parasitics, corners
     - pass
   * - bench, coverage, gatesim, mutants
     - pass: 16 bench items, 100% of lines and branches, 20 gate-level items, 29 of 30 and 20 of 20 mutants
   * - structure, equiv, crossings
     - pass, after the 48 reserved bits of each fetched beat were listed as unread inputs
   * - lvs, drc
     - pass; the SRAMs are black boxes with no layout in the kit
   * - power
     - pass
   * - slack
     - fail: hold in shift mode at SS, TT and FF, output hold of the register port in shift mode, and two
       functional hold endpoints at TT and FF; functional setup passes at every corner
   * - ir
     - fail: 24.2% on each rail
   * - rtl
     - fail: 432 of 15,479 registers not matched to the RTL
   * - antenna, frozen, rebuilt
     - not applicable
   * - sdc, constrained, exceptions, goals
     - pass; the pass-cycles goal reads 25.15
   * - clocks
     - fail: clock-pin slew at TT up to 88.6 ps against 60 at 224 of 15,340 pins
   * - record
     - 18 figures written to ``runs/signoff.csv``

The lines of the failing checks::

    fail hold/func/TT: -0.000408 ns (at least 0), rd_rsp_data[152]$_SDFF_PN0_/QN to scoreboard.previous_valid[0]$_SDFF_PN0_/SI
    fail hold/func/FF: -0.005873 ns (at least 0), crossbar.result_data[184]$_DFF_P_/QN to crossbar.arrival[302]$_DFF_P_/SI
    fail hold/shift/SS: -0.2242 ns (at least 0), access_address[10]$_DFFE_PP_/QN to configuration.captured_address[10]$_DFFE_PP_/D; 133 of 31029 endpoints miss
    fail output_hold/shift/SS: -0.13855 ns (at least 0), reg_ack_register$_SDFFE_PN0P_/QN to reg_ack; 34 of 348 endpoints miss
    fail drop/VSS: 24.186 % (at most 3), 169 mV at fetch_core.push_addr[20]$_DFFE_PP_ (2.889, 38.88)
    fail drop/VDD: 24.175 % (at most 3), 169 mV at hold16827 (1.323, 33.75)
    fail registers: 432 of 15479 registers' next states differ from the RTL: banks[0].control.wr_addr[0], ...
    fail slew/func/TT: 88.573 ps (at most 60), banks[4].control.hold_addr[5]$_DFF_P_/CLK; 224 of 15340 pins over

The worst functional setup path at SS, +11.0 ps, runs inside the scoreboard,
from ``release_ready[0]`` through eleven cells and four repair buffers of
fanout 14 to 40 to ``slot_region[377]``. Its launch clock passes seven pad
buffers at the ``east_2`` tap, and the trunk wire to that tap takes about
120 ps::

     0.0531 ^ clock_trunk_root/Y (BUFx24_ASAP7_75t_SL)
     0.1991 ^ clock_pad_2812143/Y (BUFx2_ASAP7_75t_L)
     0.4249 ^ scoreboard.release_ready[0]$_SDFF_PN0_/CLK
     0.5633 ^ scoreboard.release_ready[0]$_SDFF_PN0_/QN
     1.2162 v scoreboard.slot_region[377]$_DFFE_PP_/D

Global routing wrote no congestion report, so no edge was over capacity; the
picture in the README is this layout with M3 to M7 shown.

The verdict::

    SIGNOFF FAIL bojnurd (not signed off): 24 passed; failed: rtl, ir, slack, clocks

Main figures: power 69.95 mW, wire length 541,100 um, die 36,144 um2, cell
area 13,650 um2, setup slack +11.0 ps, hold slack -224 ps (shift mode), 62,766
timed endpoints, 13 exceptions covering 197 endpoints. The run took 47 minutes
at eight threads, of which the timing audits of the SS sessions took the last
25.

The clock-pin slew misses sit on leaves in the SRAM channels. cts-3 raised the
cluster size from 15 to 30 sinks, which took a level out of the large subtrees
but left some leaf buffers with long wires; the tree stage is to bound the
leaf slew or the cluster diameter there.

The drop is confined to a few rows. Read from ``ir/VDD.voltage.csv``, the mean
cell voltage is 0.697 V of 0.700 V in every 10 um band, and the worst rows are
the VDD rails at y = 1.35, 12.15, 22.95 and 33.75 um and the VSS rails at 6.48,
17.28, 28.08 and 38.88 um: one every 10.8 um, the M8 strap pitch. These are the
rails under the M8 straps, whose M9 via stacks the strap blocks and whose M2 to
M8 connection feeds them at few points. The power grid stage is the fix.

The register comparison's unmatched points (``rtl/points.txt``) are the bank
write registers (``wr_data``, ``wr_addr``, ``wr_valid``, 280 points), 147
``entry_scale`` registers and 105 registers of the netlist that lost their
names in synthesis. Equivalence with the synthesized netlist passes, and the
bench passes on the final netlist, so this is a naming and matching problem of
synthesis, which is to keep register names for the next run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, final netlist
     - pass: 16 chains of 91 to 1,035 flops, 1,100 to 2,044 bits each, no mismatch
   * - reset simulation, final netlist
     - pass: 330 cycles, no control output unknown after reset
   * - gated share, synthesized netlist
     - pass: 85.7% (10,640 of 12,411)
   * - SLVT share and utilization of the L
     - pass: 0.8%, 57.4%
   * - clock report, SS
     - fail: insertion 463.7 ps; skew 73.3 ps, offset 25.1 ps and every enable pass
   * - clock report, FF
     - fail: skew 92.0 ps and ``clk_fab`` offset 54.4 ps; insertion 326.8 ps passes

The clock report read the views' extraction of the final database, one corner
per session::

    clock report: build/flow/final.odb, slow corner
    clk_core insertion_ps                       463.7  limit <=350  FAIL
    clk_core skew_ps                             73.3  limit <=80   PASS
    gate_xbar.icg skew_ps                        54.1  limit <=80   PASS
    gate_fetch.icg enable_slack_ps              320.9  limit >=0    PASS
    clk_fab offset at crossings_ps               25.1  limit <=40   PASS

    clock report: build/flow/final.odb, fast corner
    clk_core insertion_ps                       326.8  limit <=350  PASS
    clk_core skew_ps                             92.0  limit <=80   FAIL
    clk_fab offset at crossings_ps               54.4  limit <=40   FAIL

Causes
------

- Insertion: the trunk wire. In sign-off's slow-corner path the pad buffer at
  the ``gate_fetch`` tap switches 137 ps after the trunk buffer, most of it the
  wire from the one BUFx24 beside the mux. Then come the gate (34 ps), five tree
  levels (21 to 35 ps each) and the leaf (66 ps). A second trunk buffer for the
  east branch, or the gates' taps nearer the pin, is the next change.
- Skew and the ``clk_fab`` offset at the fast corner: padding is set at the slow
  corner, and the regions reach their taps through trunk wire of different
  lengths and different numbers of pad buffers, which scale differently.
- Shift-mode hold: in shift mode ``scan_clk`` drives all three trees, and the
  ``clk_reg`` tree (186 ps at SS) is 310 ps ahead of the ``clk_core`` leaves::

      0.1855 ^ access_address[10]$_DFFE_PP_/CLK
      0.4957 ^ configuration.captured_address[10]$_DFFE_PP_/CLK
     -0.2242   slack (VIOLATED)

  The same gap makes the register port's outputs change before the mean
  arrival that their output delay counts from. Padding the ``clk_reg`` root to
  the ``clk_core`` insertion mends both, and costs nothing in functional mode,
  where ``clk_reg`` is asynchronous.
- Functional hold: two endpoints, by 0.4 ps at TT and 5.9 ps at FF, both scan
  inputs. The ECO repaired hold at SS and FF with a 5 ps margin, and TT is not
  loaded in the flow.

Figures rest on the SRAM's single typical view, so they are estimates.
