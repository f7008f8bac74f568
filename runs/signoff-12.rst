signoff-12: first trial with spare cells, stopped in routing
============================================================

One ``make signoff`` of a475090 in a clean clone at twelve threads, started
18:39 and stopped at 19:16 during detailed routing, once the review of the
spare plan had shown that the spare flops moved the tree's cuts (review
table, section Spare cells for release 1.3, finding Q1).

The spare stage placed 54 groups and 1,350 cells, 1.62% of the 83,390 cells
placed at that point::

    spare groups: 54 on a 9 x 7 grid of 24.1 x 23.2 um, 11 moved off SRAMs and keep-outs, 0 dropped beside another group
    spare cells: 1350 in 54 groups, 1.62% of 83390 placed cells
    spare reach: 16.7 um at most, from _115935_ (limit 25.0 um)

Placement gave the same worst setup and hold slack as release 1.2 (5.86 and
-14.79 ps). The tree stage then cut ``gate_fetch`` and ``gate_xbar`` in two
with the 62 spare flops among their sinks, and both cuts fell into other local
optima of the clustering:

.. list-table::
   :header-rows: 1

   * - tree stage
     - signoff-11 (release 1.2)
     - signoff-12
   * - ``gate_fetch.icg`` / ``gate_fetch.icg_readout`` sinks
     - 2,689 / 1,735
     - 1,382 / 3,072
   * - ``gate_xbar.icg`` / ``gate_xbar.icg_banks`` sinks
     - 2,429 / 1,988
     - 3,324 / 1,125
   * - setup at SS before repair
     - -25.8 ps
     - -69.0 ps
   * - enable slack of ``gate_fetch.icg_readout``
     - 309.0 ps
     - 277.1 ps
   * - setup at SS after global routing and repair
     - -1.4 ps
     - -11.8 ps

The tree stage still met its targets (insertion at most 290.8 ps, skew
54.5 ps at SS), but the tree was no longer the one the specification
describes, and the worse setup at global routing came from the capture
clocks of the crossbar's skid buffer (``crossbar.buffer_last_round[3]``,
required time 1120.8 against 1125.7 ps).

Fix: the tree stage makes its cuts and branches on the design's registers
only and hangs each spare flop on the nearest part, and each group's two
flops take the two regions with most registers within 20 um (finding Q2).
Run signoff-13 follows.
