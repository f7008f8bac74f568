signoff-14: release 1.3
=======================

One ``make signoff`` of 66c6cd7 in a clean clone, with ``build/`` a link to a
new, empty folder, at twelve threads, 23:55 to 03:24 (3 h 28 min). The shell
captured make's exit status: 0. Sign-off gave ``SIGNOFF PASS`` with 29 checks
passed, and every own check passed. ``runs/signoff.csv`` was renewed by
``--record`` and is committed with this record.

The flow repeats exactly at a fixed thread count. Every stage's database from
synthesis to the final one is byte for byte equal to run signoff-13's (md5 of
``synth.v``, ``global_place.odb``, ``cts.odb``, ``global_route.odb``,
``route.odb`` and ``final.odb`` compared), and every view equals the one
committed from signoff-13, so ``rebuilt`` passed. The GDS differs only in
its header. ``make picture`` on this build drew ``doc/images/layout.png``
byte for byte as committed.

Sign-off
--------

::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  equiv        6 of 6 items passed, 896 s
    PASS  slack        42 of 42 items passed, 1108 s
    PASS  power        5 of 5 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1612 s
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1620 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  rtl          7 of 7 items passed, 1775 s
            note: not a full proof: 18 of 46955 compare points rest on 20000 random cycles ...
    PASS  ir           2 of 2 items passed, 1804 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bojnurd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks, from the same log::

    gated_share_pct 85.8 (gated 10711, free 1771)
    gated_share_with_spares_pct 85.8 (spare flops gated 85, free 12)
    RESET_SIM PASS: 330 cycles checked
    SCAN_SHIFT PASS
    CLOCK REPORT PASS   (four times: both modes, SS and FF)
    TIMING MODEL PASS   (SS and FF)
    FINAL placed cells 89390 with spares, 88040 without; utilization 0.579 with spares, 0.574 without
    FINAL spare cells 1350 (1.51% of placed cells, 159.8 um2)
    FINAL SLVT cells 1459 of 89390 (1.6%, limit 25%)
    FINAL PASS

Then ``signoff run signoff/bojnurd.toml --release -j 8 --out
build/signoff-release`` on the same build:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2301 s
    PASS  mutants      2 of 2 items passed, 2529 s
            note: survivor 3 (all): rtl/bojnurd.sv:145: gate_xbar_enable stuck at 1
            note: survivor 13 (all): rtl/clock_gate.sv:9: banks[0].control.memory_gate.test_enable stuck at 1 at pin SE of gate_xbar.icg
    PASS  rtl          7 of 7 items passed, 2578 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bojnurd: 30 passed; not applicable: frozen, antenna, levels, faults

It ran 03:32 to 04:17, beside the metal-only trial's sign-off. The two
surviving mutants are the known ones, an open gate that changes nothing at
the ports; the gate bench catches both but does not count at a release.

Worst paths
-----------

From sign-off's slack items (extracted parasitics, 5% OCV):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (signoff-11)
     - release 1.3 (signoff-14)
   * - setup at SS, functional mode
     - +5.1 ps, ``fetch_core.job_col[6]`` to ``fetch_core.next[258]``
     - +5.7 ps, ``crossbar.read_select[6]`` to ``banks[7].control.wr_data[21]``
   * - setup at SS, shift mode
     - +7.07 ns, ``fab_rsp_valid`` to ``beat[1188]``
     - +7.07 ns, ``fab_rsp_valid`` to ``beat[764]``
   * - hold at FF, functional mode
     - +5.4 ps, ``scan_in[13]`` to ``beat[2158]/SI``
     - +6.0 ps, ``crossbar.result_col[9]`` to ``projection[1].lane.in_row_limit[0]/SI``
   * - hold at FF, shift mode
     - +2.5 ps, ``scan_in[13]`` to ``beat[2158]/SI``
     - +6.0 ps, ``crossbar.result_col[9]`` to ``projection[1].lane.in_row_limit[0]/SI``

Setup at SS held (+5.1 to +5.7 ps) and hold at FF gained (+2.5 to +6.0 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11 (release 1.2)
     - signoff-14 (release 1.3)
   * - ``clk_core`` insertion at SS, functional and shift mode
     - 310.0, 325.9 ps
     - 318.4, 334.2 ps
   * - ``clk_core`` skew at SS and FF
     - 67.3, 51.1 ps
     - 72.8, 58.6 ps
   * - ``clk_fab`` offset at SS and FF
     - 21.9, 21.9 ps
     - 24.8, 25.1 ps
   * - least enable slack at SS
     - 424.0 ps (``gate_fetch.icg_readout``)
     - 341.0 ps (``gate_fetch.icg_readout``)
   * - gated share without and with spare flops
     - 85.8%
     - 85.8% and 85.8%
   * - placed cells without and with spares
     - 88,068
     - 88,040 and 89,390
   * - utilization of the L without and with spares
     - 57.4%
     - 57.4% and 57.9%
   * - power at the workload (estimate)
     - 64.24 mW
     - 64.29 mW
   * - static IR drop, VDD and VSS
     - 1.22%, 0.86%
     - 0.96% (6.7 mV), 0.84% (5.9 mV)
   * - cell area, wire length
     - 13,637 um2, 540,538 um
     - 13,789 um2, 543,033 um

Run skew-1 traced the skew's growth to the routing of one ``gate_xbar``
subtree net, not to the spare flops.

Not checked: the DRC deck's other 299 windows, and proof of the 18 compare
points that rest on random cycles.
