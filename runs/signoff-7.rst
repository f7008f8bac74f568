signoff-7: release 1.0 from a clean checkout
============================================

``make signoff`` in a clean clone of commit fb3e969, with ``build/`` a fresh
link, from 11:58 to 15:21, at twelve threads, uninterrupted. Sign-off gave
``SIGNOFF PASS`` with 29 checks passed. ``make signoff`` still exited with an
error, because the project's clock report fails on clock insertion at SS, so
the block is not signed off. Every other own check passed.

The flow, constraints and RTL are those that signoff-6 built, and the run
reproduced it: the routed database before the ECO is byte for byte equal to
signoff-5's, and the ECO databases, the final database and the final netlist
are equal to signoff-6's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 13 minutes
   * - tree, global route, detailed route
     - 6, 8 and 49 minutes, no overflow, no marker
   * - shift-mode hold round
     - 4 minutes. Before: -17.2 ps at FF; after: +10.0 ps at FF (estimate)
   * - functional round
     - 6 minutes, 529 hold buffers; after: setup +11.9 ps at SS, hold +10.0 ps at FF (estimate)
   * - route
     - 51 minutes in two sessions. The first stopped on DRT-1231 at
       ``projection[1].lane.scaled_col_sum[19]/SI``, as in signoff-5 and signoff-6; the second ended with no
       violation
   * - marker repair, finish, GDS, views
     - 12 minutes, no marker
   * - own checks and sign-off
     - 53 minutes side by side

Sign-off
--------

::

    PASS  rebuilt      the committed views equal the ones just built
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc, lvs, routing, grid, electrical, equiv, rtl, bench, gatesim, mutants, coverage and the rest
    figures: setup_slack_ns=0.003835 hold_slack_ns=0.002921 power_mw=76.878 cell_area_um2=13651
    SIGNOFF PASS bojnurd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures in ``runs/signoff.csv`` (``--record``) are the same as
signoff-6's, so the file did not change.

Own checks
----------

::

    gated_share: PASS
    RESET_SIM PASS: 330 cycles checked
    SCAN_SHIFT PASS                       16 chains, no mismatch
    func,  SS   clk_core insertion_ps   369.8  limit <=350  FAIL
                clk_core skew_ps         76.8  PASS,  clk_fab offset at crossings_ps 37.5  PASS
    func,  FF   clk_core insertion_ps   264.5  PASS,  skew_ps 71.3  PASS,  clk_fab offset 34.2  PASS
    shift, SS   clk_core insertion_ps   386.4  limit <=350  FAIL,  skew_ps 76.8  PASS
    shift, FF   clk_core insertion_ps   275.2  PASS,  skew_ps 71.3  PASS
    enable slack per gate at SS: every gate PASS
    TIMING MODEL PASS                     SS and FF
    FINAL PASS                            57.4% of the L, SLVT 1372 of 89023 cells (1.5%)

Release check
-------------

Since every check of sign-off passed, ``signoff run signoff/bojnurd.toml
--release -j 12`` was run next on the same build, from 15:23 to 16:07::

    PASS  record       22 of 22 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/bojnurd.sv:145: gate_xbar_enable stuck at 1
    SIGNOFF PASS bojnurd: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the gate bench does not count, so the mutant with
``gate_xbar``'s enable stuck at 1 survives the design's own bench, which sees
the block only at its ports, where an open gate changes nothing. The gate
bench catches it. The release verdict does not cover the project's own
checks, and clock insertion among them is still open.

Not done
--------

Clock insertion is missed by 19.8 ps at SS in functional mode and by
36.4 ps in shift mode, so ``make signoff`` fails and the block is not signed
off. The miss stays in ``signoff/pending`` after three different attempts
(signoff-1 to signoff-3) and the four runs since. The cause of the DRT-1231
stop, which costs one route session, is still not known.
