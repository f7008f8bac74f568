signoff-6: the shift-mode round with clocked gate registers
===========================================================

``make signoff`` at commit a1ee50a in the clone and build of signoff-5, from
09:18 to 11:28, at twelve threads. Synthesis to the main route and its
extraction were unchanged by content and were taken from signoff-5; the ECO
stages, finish, views, the own checks and sign-off ran again. This is not a
run from a clean checkout.

The only change against signoff-5 is the ECO's shift-mode round, which now
reads copies of the sequential libraries whose clock-gate arcs carry no
``when`` condition, so that the registers behind the regional gates are
clocked in shift mode (signoff-5's record gives the cause).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - shift-mode hold round
     - 6 minutes. Before: -17.2 ps at FF, 798 endpoints below the 10 ps margin. 1,198 buffers (the repair's
       summary prints 9), +10.0 ps at FF estimated, with RSZ-0064 (some checks left within the margin)
   * - functional round
     - 7 minutes. Before: setup +0.4 ps at SS, hold -15.2 ps at SS and -12.7 ps at FF (-17.2 ps at FF in
       signoff-5, where the shift round had not touched these paths). 529 hold buffers and 9 tie cells; estimated
       after: setup +11.9 ps at SS, hold +10.0 ps at FF
   * - route
     - 57 minutes in two sessions, DRT-1231 again at ``projection[1].lane.scaled_col_sum[19]/SI`` in the first,
       no violation after the second
   * - marker repair, finish, views
     - 8 minutes, no marker
   * - own checks and sign-off
     - 51 minutes side by side

The ECO added 1,727 hold buffers in all (1,981 in signoff-5, 1,801 in
signoff-4).

Sign-off
--------

::

    SIGNOFF FAIL bojnurd (not signed off): 27 passed; failed: slack, rebuilt
    fail rebuilt: the Liberty and SDC views differ from those committed from signoff-5
    fail pending/setup/func/SS, pending/hold/shift/*: nothing fails under these pending rows
    pass every other slack item: setup +3.8 ps at SS, hold +2.9 ps at the worst corner and mode
    pass clocks: clock-pin slew at TT up to 54.5 ps (gate_lane[1].enable), port skew at every corner
    pass ir: 1.34% on VSS (9.4 mV), 0.93% on VDD (6.5 mV); power 76.9 mW at the workload (estimate)
    pass drc, lvs, routing, grid, crossings, equiv, rtl, bench (18), gatesim (24), mutants, coverage and the rest

Every timing check now passes, in both modes at every corner. The two slack
failures are pending rows with nothing left under them (the setup row was
already out of the list at 014d04f, after this clone had been taken).

Own checks: gated share 85.8%, reset simulation (330 cycles), scan shift
simulation (16 chains, no mismatch), ``check-final`` and the timing models at
SS and FF pass. The clock report fails on insertion at SS alone, 369.8 ps in
functional mode and 386.4 ps in shift mode; skew is 76.8 ps at SS and 71.3 ps
at FF, ``clk_fab`` meets ``clk_core`` within 37.5 ps at SS and 34.2 ps at FF,
and enable slack is 350.0 to 550.8 ps at SS. ``check-final``: 57.4% of the
L, SLVT 1.5%, 89,023 cells.

The views were then committed with the pending list (f3745c3), and
``signoff run --only rebuilt,slack --out build/signoff-check`` at that commit
on the same build passed both::

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        42 of 42 items passed
    figures: setup_slack_ns=0.003835 hold_slack_ns=0.002921

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-5
     - signoff-6
   * - shift-mode hold at FF
     - -9.1 ps, 11 endpoints
     - met (worst hold over every mode and corner +2.9 ps)
   * - setup at SS
     - +4.0 ps
     - +3.8 ps
   * - ECO hold buffers
     - 1,981
     - 1,727
   * - clk_core insertion at SS
     - 369.9 ps
     - 369.8 ps

Not done
--------

This run reused signoff-5's stages up to the main route, so it does not meet
the closure's exit, one ``make signoff`` from a clean checkout, and no full
sign-off has run with the committed views. Clock insertion stays open, so
``make signoff`` fails on the clock report even where sign-off passes.
