signoff-11: release 1.2 from a clean checkout
=============================================

One ``make signoff`` of 4631619 in a clean clone, with ``build/`` a fresh link
to an empty folder, at twelve threads, 13:20 to 16:40. The shell ran
``make signoff > log 2>&1; echo $? > status``, and the status file holds 0.
Every stage database and every view came out byte for byte as in run
signoff-10 (``cmp`` on the tree, route and final databases, the netlist and
the two timing models), so the figures below are signoff-10's, and the
committed views now equal the built ones.

Sign-off
--------

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        42 of 42 items passed, 707 s
    PASS  power        5 of 5 items passed, 1510 s
    PASS  ir           2 of 2 items passed, 1839 s
    PASS  clocks       16 of 16 items passed, 2295 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=64.241 period_ns=0.909 setup_slack_ns=0.005084 hold_slack_ns=0.002451 ...
    SIGNOFF PASS bojnurd: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv``, written again with ``--record``, came out unchanged.

The project's own checks, from the same log::

    gated_share_pct 85.8 (gated 10711, free 1771)
    chain 0 length 91 traced 91 polarity 1 compared 2054 mismatches 0 ok   (and 15 more chains)
    SCAN_SHIFT PASS
    clock report: build/flow/final.odb, func mode, slow corner
    clk_core insertion_ps                       310.0  limit <=350  PASS
    clk_core skew_ps                             67.3  limit <=80   PASS
    gate_fetch.icg_readout enable_slack_ps      424.0  limit >=0    PASS
    clk_fab offset at crossings_ps               21.9  limit <=40   PASS
    CLOCK REPORT PASS                           (four times: both modes, SS and FF)
    TIMING MODEL PASS                           (SS and FF)
    FINAL PASS

The reset simulation ran 330 cycles with no control output unknown.

Release check
-------------

``signoff run signoff/bojnurd.toml --release -j 12 --out
build/signoff-release`` on the same build, 16:43 to 17:20, exit status 0
(captured the same way)::

    PASS  rebuilt      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/bojnurd.sv:145: gate_xbar_enable stuck at 1
            note: survivor 13 (all): rtl/clock_gate.sv:9: banks[0].control.memory_gate.test_enable stuck at 1 at pin SE of gate_xbar.icg
    PASS  drc          3 of 3 items passed
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 18 of 46955 compare points rest on 20000 random cycles
    PASS  record       22 of 22 items passed
    SIGNOFF PASS bojnurd: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2 is therefore commit 4631619, and the block is signed off at it
with the workload's power at 64.24 mW against the goal of 69.0 mW (76.76 mW
in release 1.1).

A correction to signoff-10's record
-----------------------------------

Reading the clock report again for this record showed that signoff-10's
record and the README gave the enable slack at FF (631.6 to 732.9 ps) as the
figure at SS. At SS it is 424.0 to 615.6 ps, the bank gates 598.6 to
615.6 ps, against 501.4 to 606.3 ps in release 1.1. The least slack,
``gate_fetch.icg_readout``, fell by 78.2 ps with the new placement and still
leaves 424.0 ps. Both records and the README now give the SS figure. On the
tree database of this run (estimated parasitics) the bank gates read 610.9 ps
or more at SS; the review's 645.6 ps was read on the first trial's database.

Layout picture
--------------

``make picture`` on this build first stopped with ``layout picture: unknown
regions banks0_control_memory_gate, ...``, because the picture script took the
bank gates for regions of their own. A bank gate now passes its SRAM the region
of the clock above it, and the picture in the README is this run's.

Not checked
-----------

Timing, power and IR figures rest on the SRAM's single typical view and are
estimates. The release run's DRC covered 75 of 374 windows, and its register
comparison left 18 compare points (``crossbar.buffer_rank``) to random
simulation rather than proof, as its notes say. Neither was run further. At
the release the design's own bench left two gate-enable mutants alive
(93.3%, above the bar of 85%). Both only open a gate, which changes nothing
at the ports, and the gate bench, which does not count at a release, catches
them.
