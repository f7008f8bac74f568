signoff-9: release 1.1 from a clean checkout
============================================

``make signoff`` in a clean clone of e00f5ec, with ``build/`` a fresh link to
an empty folder, at twelve threads, 02:03 to 05:25 in one run. The commit
holds the flow of 88b7ebf and the views that signoff-8 built. Nothing was
resumed or edited during the run.

``make signoff`` exited 0. Sign-off gave ``SIGNOFF PASS`` with 29 checks
passed, ``rebuilt`` among them, and every own check passed, the clock report
included. ``runs/signoff.csv`` was written again with ``--record`` and came
out equal to the committed file.

Stages
------

Each database, the synthesized netlist and the final netlist were compared
with signoff-8's by checksum, and every one is equal.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - against signoff-8
   * - synthesis to placement
     - 02:18
     - placed database equal
   * - tree
     - 02:25
     - equal
   * - global route
     - 02:33
     - equal
   * - detailed route
     - 03:24
     - equal
   * - shift-mode hold round, functional round
     - 03:35
     - equal
   * - ECO route
     - 04:06
     - equal, no DRT-1231; the route ended at one marker
   * - marker repair, finish
     - 04:28
     - final database equal; 4 split ends routed again, 0 markers
   * - GDS and views
     - 04:39
     - the six committed views equal to the ones built
   * - own checks and sign-off
     - 05:25
     - the same figures

Own checks
----------

Condensed from make's output::

    gated_share_pct 85.8 (gated 10711, free 1771), PASS
    RESET_SIM PASS: 330 cycles checked
    SCAN_SHIFT PASS                       16 chains, no mismatch
    func,  SS   clk_core insertion_ps   313.9  PASS,  skew_ps 58.0  PASS,  clk_fab offset 29.3  PASS
    func,  FF   clk_core insertion_ps   223.4  PASS,  skew_ps 46.7  PASS,  clk_fab offset 35.5  PASS
    shift, SS   clk_core insertion_ps   330.2  PASS,  skew_ps 58.0  PASS
    shift, FF   clk_core insertion_ps   233.9  PASS,  skew_ps 46.7  PASS
    enable slack per gate cell at SS: 501.4 to 606.3 ps, every gate PASS
    TIMING MODEL PASS                     SS and FF
    FINAL PASS                            57.2% of the L, SLVT 1405 of 88037 cells (1.6%)

Sign-off
--------

::

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        42 of 42 items passed
            setup/func/SS  0.012001 ns, active_last_col[3]$_DFFE_PP_/QN to scoreboard.release_ready[0]$_SDFF_PN0_/D
            hold/func/FF   0.007001 ns, banks[4].control.bank_data[20]$_SDFF_PP0_/QN to banks[4].control.memory.macro/wd_in[20]
            hold/shift/SS  0.017168 ns, scan_in[10] to beat[555]$_DFFE_PP_/SI
    PASS  ir           2 of 2 items passed     (VDD 1.1541 %, VSS 0.80329 %)
    PASS  power        5 of 5 items passed     (76.76 mW on the workload at TT)
    PASS  clocks       16 of 16 items passed   (clock slew 51.7 ps)
    SIGNOFF PASS bojnurd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release check
-------------

``signoff run signoff/bojnurd.toml --release -j 12 --out
build/signoff-release`` on the same build, 05:41 to 06:20, exit status 0::

    PASS  rebuilt      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/bojnurd.sv:145: gate_xbar_enable stuck at 1
    PASS  drc          3 of 3 items passed
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 18 of 46947 compare points rest on 20000 random cycles
    PASS  record       22 of 22 items passed
    SIGNOFF PASS bojnurd: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 is therefore commit e00f5ec, and the block is signed off at it.
The surviving mutant is the one named in signoff-7's and signoff-8's records:
the design's own bench sees only the ports, where an open gate changes
nothing, and the gate bench, which does not count at a release, catches it.

Not checked
-----------

Timing, power and IR figures rest on the SRAM's single typical view and are
estimates. The release run's DRC covered 75 of 374 windows, and its
register comparison left 18 compare points (``crossbar.buffer_rank``) to
random simulation rather than proof, as its notes above say; neither was run
further. The exit status of ``make signoff`` was read from make's own
output, which reports a failed recipe, and not captured separately.
