signoff-16: release 1.4
=======================

One ``make signoff`` of e6de95a in a clean clone, with ``build/`` a link to a
new, empty folder, at twelve threads, 20:59 to 22:59 (2 h 0 min). The shell
captured make's exit status: 0. Sign-off gave ``SIGNOFF PASS`` with 29 checks
passed, and every own check passed.

The clone, and with it the ``runs/signoff.csv`` that ``--record`` had written
into it, was lost when the machine was replaced; the build folder was kept.
A second ``make signoff`` ran at twelve threads in a clean clone of 09c87e7,
which differs from e6de95a only in documents and run records, with ``build/``
a link to the same folder, 03:49 to 04:19. Every stage from synthesis to the
views reported its inputs unchanged, so only the own checks and sign-off ran
again: exit status 0, ``SIGNOFF PASS`` with 29 checks passed, every own check
passed, and the same figures as the first run. Its ``runs/signoff.csv`` was
committed in cba7fd8.

The flow repeats exactly at a fixed thread count. ``synth.v``,
``global_place.odb``, ``cts.odb``, ``global_route.odb``, ``route.odb``,
``final.odb`` and ``final.v`` are byte for byte equal (md5) to those of the
trial build run15, and each of the seven committed views equals the one built
(``cmp``), so ``rebuilt`` passed. ``make picture`` on this build drew
``doc/images/layout.png``.

Sign-off
--------

An excerpt of the second run's log (the first run's last 60 lines give the same verdict and figures)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 364 s
    PASS  bench        18 of 18 items passed, 575 s
    PASS  slack        42 of 42 items passed, 686 s
    PASS  gatesim      24 of 24 items passed, 967 s
    PASS  drc          3 of 3 items passed, 1055 s
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
    PASS  power        5 of 5 items passed, 1107 s
    PASS  rtl          7 of 7 items passed, 1197 s
            note: not a full proof: 18 of 46964 compare points rest on 20000 random cycles ...
    PASS  ir           2 of 2 items passed, 1480 s
    PASS  clocks       16 of 16 items passed, 1800 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bojnurd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks, from the same log::

    gated_share_pct 85.8 (gated 10711, free 1774)                       synthesized netlist
    gated_share_with_spares_pct 85.8 (spare flops gated 86, free 10)    final netlist
    RESET_SIM PASS: 330 cycles checked
    SCAN_SHIFT PASS                                                     16 chains, 0 mismatches
    CLOCK REPORT PASS   (four times: both modes, SS and FF)
    TIMING MODEL PASS   (SS and FF, against the derated flat timing)
    FINAL placed cells 88908 with spares, 87558 without; utilization 0.577 with spares, 0.572 without
    FINAL spare cells 1350 (1.52% of placed cells, 159.8 um2)
    FINAL SLVT cells 1395 of 88908 (1.6%, limit 25%)
    FINAL PASS

Then ``signoff run signoff/bojnurd.toml --release -j 12 --out
build/signoff-release`` on the same build, in the clone at cba7fd8, which
commits that ``runs/signoff.csv``, 04:22 to 04:48:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  bench        18 of 18 items passed, 229 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  mutants      2 of 2 items passed, 1112 s
            note: survivor 3 (all): rtl/bojnurd.sv:152: gate_xbar_enable stuck at 1
            note: survivor 13 (all): rtl/clock_gate.sv:9: banks[0].control.memory_gate.test_enable stuck at 1 at pin SE of gate_xbar.icg
    PASS  rtl          7 of 7 items passed, 1117 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS bojnurd: 30 passed; not applicable: frozen, antenna, levels, faults

The shell captured its exit status: 0. Mutants: 28 of 30 of the general draw
and 20 of 20 of the control draw caught by the design's own bench (93.3% and
100%); lines and branches 100%. The two surviving mutants are the known ones,
an open gate that changes nothing at the ports; the gate bench catches both
but does not count at a release.

Worst paths
-----------

From sign-off's slack items (extracted parasitics, 5% OCV):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 (signoff-14)
     - release 1.4 (signoff-16)
   * - setup at SS, functional mode
     - +5.7 ps, ``crossbar.read_select[6]`` to ``banks[7].control.wr_data[21]``
     - +12.2 ps, ``configuration.captured_address[8]`` to ``access_rdata[5]``
   * - setup at SS, shift mode
     - +7.07 ns, ``fab_rsp_valid`` to ``beat[764]``
     - +7.10 ns, ``fab_rsp_valid`` to ``beat[2774]``; recovery +844.7 ps, ``rst_core_n`` to ``core_reset_n``
   * - hold at FF, functional mode
     - +6.0 ps, ``crossbar.result_col[9]`` to ``projection[1].lane.in_row_limit[0]/SI``
     - +1.7 ps, ``prog_sb[51]`` to ``scoreboard.reported_sb[51]``
   * - hold at FF, shift mode
     - +6.0 ps, ``crossbar.result_col[9]`` to ``projection[1].lane.in_row_limit[0]/SI``
     - +0.76 ps, ``prog_sb[51]`` to ``scoreboard.reported_sb[51]``

Setup at SS gained (+5.7 to +12.2 ps); hold at FF lost (+6.0 to +1.7 ps in
functional mode, +0.76 ps in shift mode), on an input path from a port.
Setup at TT and FF in functional mode: +141.7 and +201.3 ps. Hold at SS:
+13.3 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-14 (release 1.3)
     - signoff-16 (release 1.4)
   * - ``clk_core`` insertion at SS, functional and shift mode
     - 318.4, 334.2 ps
     - 327.6, 343.0 ps
   * - ``clk_core`` skew at SS and FF
     - 72.8, 58.6 ps
     - 67.5, 58.5 ps
   * - ``clk_fab`` offset at SS and FF
     - 24.8, 25.1 ps
     - 19.2, 20.6 ps
   * - least enable slack at SS
     - 341.0 ps (``gate_fetch.icg_readout``)
     - 191.2 ps (``gate_lane[3]``)
   * - gated share without and with spare flops
     - 85.8% and 85.8%
     - 85.8% and 85.8%
   * - placed cells without and with spares
     - 88,040 and 89,390
     - 87,558 and 88,908
   * - utilization of the L without and with spares
     - 57.4% and 57.9%
     - 57.2% and 57.7%
   * - power at the workload (estimate)
     - 64.29 mW
     - 63.56 mW
   * - static IR drop, VDD and VSS
     - 0.96% (6.7 mV), 0.84% (5.9 mV)
     - 0.61% (4.3 mV), 1.32% (9.2 mV, at ``clock_trunk_2``)
   * - cell area, wire length
     - 13,789 um2, 543,033 um
     - 13,735 um2, 538,121 um
   * - spare reach, registers beyond 25 um of a spare flop of their region
     - 16.8 um, 308
     - 16.8 um, 342

The spare reach and the registers beyond 25 um are from the spare list stage
(``make spares-view``) of this build: 185 of the 342 are under
``gate_fetch.icg``, up to 96.5 um, and the farthest is 102.7 um on the
ungated tree.

Not checked: the DRC deck's other 299 windows, and proof of the 18 compare
points that rest on random cycles.
