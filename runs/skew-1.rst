skew-1: the spare flops and the skew of the release 1.3 trial
=============================================================

Run signoff-13 read 72.8 ps of ``clk_core`` skew at SS, against 67.3 ps in
release 1.2 (signoff-11). The latest sink was
``banks[5].control.wr_data[28]`` in an SRAM pin channel under
``gate_xbar.icg``, whose subtree stage took 18.9 ps of wire. Its record took
the channel's spare flops on the subtree's leaves as the likely cause. This
run tested that.

The tree stage (``flow/cts.tcl``, three threads) ran again on signoff-13's
placed database with its 108 spare flops deleted, in a scratch build folder.
``scripts/clock_report.tcl`` then read both tree databases and release 1.2's
at SS in functional mode, with parasitics estimated from placement (the
report's mode without a SPEF):

.. list-table::
   :header-rows: 1

   * - tree database
     - ``clk_core`` latest (ps)
     - ``clk_core`` skew (ps)
     - ``gate_xbar.icg`` latest (ps)
   * - signoff-11 (release 1.2)
     - 296.5
     - 54.8
     - 294.5
   * - signoff-13 (with spares)
     - 296.9
     - 54.4
     - 294.6
   * - signoff-13 without spare flops
     - 296.5
     - 54.0
     - 294.5

At the tree stage the spare flops move the latest sink by 0.4 ps, so they
are not the cause. The clock path of ``banks[5].control.wr_data[28]`` has the
same cells in the same places in both releases. Its routed wire, read from
the final DEF of each run, differs in one net:

::

    net                                         signoff-11      signoff-13
    clknet_leaf_6_clock_leaf_gate_xbar_7        20.9 um         20.0 um
    clknet_1_1__leaf_clock_leaf_gate_xbar_7     51.1 um         70.9 um   (M7 15.3 -> 30.1 um)
    clock_leaf_gate_xbar_7                      39.7 um         42.6 um
    clock_spread_gate_xbar_1                   167.2 um        154.3 um
    clock_trunk                                178.8 um        186.4 um

The router took a longer way on M6 and M7 for one subtree net of eight pins.
The skew grew in routing. The spare cells and the logic that legalization
moved around them change what the router meets, which is the likely reason
for the detour; no run separated it further. We changed nothing: the skew holds at 72.8 ps against
80 ps. Routing the clock nets ahead of the signal nets, or guiding them, would
be the fix if the margin were needed.
