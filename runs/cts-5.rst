cts-5: clock wires as extracted, matched roots for clk_fab and clk_reg
======================================================================

Trials on the placed database of run signoff-2 (``place.odb``, the same
netlist and placement that main builds), each at four threads in a scratch
folder, judged by the tree stage's tables and by ``scripts/clock_report.tcl``
on the tree stage's database with placement-estimated parasitics. Trial 13 is
the flow of commit d321eff.

Cause
-----

signoff-2's tree stage estimated the upper clock wires at double width on
M6 (5.9 ohm and 0.176 fF per um). Read from its routed databases:

::

    net                       routed                           R (ohm)   C (fF)
    clock_trunk               212 um, M6/M7 at single width      3175     25.1   after the ECO's reroute
    clock_trunk               214 um, 52 um of it on M4          4235     24.5   before, with the rule
    clock_region_gate_fetch   364 um, M6/M7 at single width      5701     45.3   after the ECO's reroute

That is 15.0 to 15.7 ohm and 0.118 to 0.125 fF per um with the vias. Before
the ECO's reroute, with the double-width rule, the clock report on the
routed database read 399.2 ps of insertion at SS and 99.9 ps of skew, worse
than the 366.5 and 83.9 ps after it. The rule was dropped and the estimate
set to the extracted figures.

The clock-slew miss of signoff-2 (75.3 ps at TT) was one net: the tree tool
had hung ``fetch_core.enable`` on ``clknet_1_1__leaf_clock_leaf_free_3``, an
upper net of 16 leaf buffers 40 um away, which then counted as a leaf and was
routed on M2 to M5 (164 um).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result at the tree stage, SS unless named
   * - 10
     - single-width estimate, no rule, lone registers behind their own buffer, ``clk_fab`` and ``clk_reg``
       padded to their partners' middle arrival
     - insertion 341.1 ps, skew 52.5 ps, ``clk_fab`` offset 34.4 ps; at FF 58.2 ps (fail); shift mode
       366.3 ps (fail)
   * - 11
     - a second buffer beside the ``scan_clk`` input buffer for the fabric and register muxes
     - shift mode 356.9 ps (fail); ``clk_reg`` 23 ps late in shift mode
   * - 12
     - ``clk_fab`` and ``clk_reg`` start with copies of the ``clk_core`` stages above their partners'
       distribution buffer; muxes beside their own pins
     - ``clk_reg`` 82 ps late in shift mode: its mux at the north pin, 100 um from the copied stages
   * - 13
     - the three muxes together beside the ``clk_core`` pin, fed directly by ``scan_clk``
     - every figure of the clock report passes in both modes at SS and FF (below)

Trial 10 padded ``clk_fab`` with eight delay cells from 154-171 ps up to its
partners at 299-341 ps. At FF those cells shrank to 0.59 of their SS delay
while the partners' wire-heavy path went to 0.69, so ``clk_fab`` came out
20 to 58 ps early. With the copied stages it needs one pad.

Results of trial 13
-------------------

::

    func,  SS   insertion 340.1  skew 52.5  clk_fab offset 26.6   (limits 350, 80, 40)
    func,  FF   insertion 239.8  skew 50.3  clk_fab offset 26.4
    shift, SS   insertion 341.5  skew 52.5  clk_fab mean +12.8, clk_reg mean +2.4 against clk_core
    shift, FF   insertion 240.3  skew 50.3  clk_fab mean +5.9,  clk_reg mean +0.5
    enable slack at SS 380.1 ps or more; setup +4.2 ps and hold +10.1 ps at SS after repair
    1,563 clock cells, 55 pad buffers, 2 lone-register buffers

Calibration
-----------

The same estimate on signoff-2's finished database reads 340.2 ps of insertion
at SS, where its extraction read 366.5 ps. The difference is mostly trunk wire
(34.1 ps estimated against 48.5 extracted, the routed trunk being longer than
its Steiner tree) and the short subtree nets, which the router lifts to M6 and
M7 through via stacks (4.5 against 10.8 ps). Insertion after extraction is
therefore expected near 365 ps unless the routed wires come out shorter; this
is not fixed here.
