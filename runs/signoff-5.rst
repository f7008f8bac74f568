signoff-5: ECO in stages of their own, a shift-mode hold round
==============================================================

``make signoff`` in a clean clone of commit 6db8f60, with ``build/`` a fresh
link, from 05:17 to 09:16, at twelve threads, uninterrupted. It ended
``SIGNOFF FAIL``: the hand-off views differed from the committed ones, the
pending row for setup was stale (setup now passes), and shift-mode hold
still failed on the register handshake. The views and the pending list were
then committed (014d04f). Sign-off was not run again on this build, because
the build went on to the next run.

Changes against signoff-4
-------------------------

- The ECO is four stages: a hold round with the shift constraints, the
  functional round, the route, and the marker repair. Each route runs in
  sessions that end on DRT-1231, and the next session starts again from the
  database written before the route. In signoff-4 a retry in the same session
  routed the whole design again.
- The route takes up the wires of every scan-enable net (254) before it
  starts, since every stop in signoff-3 and signoff-4 was at a scan-enable
  pin. From the second pin that stops it, every signal net is routed again,
  with the clock wires kept.
- Flow, constraints and RTL are otherwise those of signoff-4. Synthesis,
  placement, the tree and the main route came out byte for byte equal to
  signoff-4's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 19 minutes (a trial of the ECO shared the machine), equal to signoff-4
   * - tree, global route, detailed route
     - 8, 9 and 56 minutes, equal to signoff-4
   * - shift-mode hold round
     - 5 minutes. Shift hold before: -18.8 ps at FF, 2,863 endpoints below the 10 ps margin; 651 buffers
   * - functional round
     - 8 minutes. Before: setup +0.4 ps at SS, hold -17.2 ps at FF; 1,330 hold buffers and 9 tie cells;
       estimated after: setup +11.9 ps at SS, hold +10.0 ps at FF
   * - route
     - 68 minutes in two sessions. The first stopped in its second pass on DRT-1231 at
       ``projection[1].lane.scaled_col_sum[19]/SI`` (a net that had kept its wires); the second took up that
       net's wires and reached no violation after nine passes
   * - marker repair
     - under a minute, no marker to repair
   * - finish, GDS, views
     - 11 minutes
   * - own checks and sign-off
     - 55 minutes side by side

The route's stop moved from scan-enable pins to a scan-input pin once the
scan-enable nets were routed again, and both are pins of SDFHx1 on nets that
had kept their wires. A session without the whole-design fallback costs about
7 minutes of pin access before it routes. The cause of the lost access point
was not found.

Sign-off
--------

::

    SIGNOFF FAIL bojnurd (not signed off): 27 passed; failed: slack, rebuilt
    fail rebuilt: the Liberty and SDC views differ from those committed from signoff-4
    fail pending/setup/func/SS: nothing fails under the pending row
    fail hold/shift/FF: -9.1 ps, access_address[15] to configuration.captured_address[15]; 11 of 31,171 endpoints
    pass clocks: clock-pin slew at TT up to 55.8 ps (gate_lane[1].enable), port skew at every corner
    pass ir: 1.34% on VSS (9.4 mV), 0.93% on VDD (6.5 mV); power 77.1 mW at the workload (estimate)
    pass drc, lvs, routing, grid, crossings, equiv, rtl, bench (18), gatesim (24), mutants, coverage and the rest

Setup is +4.0 ps at SS (-0.3 ps in signoff-4). The worst shift-mode hold
path is the same as in signoff-4, and the shift-mode round did not see it.
The kit's clock gates pass the clock only ``when`` ENA or SE is 1, and
OpenSTA drops that arc once SE is held at a constant. In shift mode SE is
tied high through ``test_mode``, so in the round's timing every register
behind a regional gate had no clock, the handshake's capture registers among
them. Sign-off reads the kit's sequential libraries with that condition
removed, and the project's clock report makes a similar copy for shift mode.
With the kit's libraries the round counted 2,863 misses; with the copies it
counts 798 (below).

The fix (a1ee50a) reads the sequential libraries from copies without the
condition in that round. On this run's routed database the round then found
798 endpoints below the margin, worst -17.2 ps at FF, about what the
functional round sees. It added 1,198 buffers (BUFx2, counted in the
database; the repair's own summary says 9) and ended at +10.0 ps at FF in
its own timing, with a warning that some checks stayed within the margin
(RSZ-0064). No full run has been made with it.

Own checks: gated share 85.8%, reset simulation (330 cycles), scan shift
simulation (16 chains, no mismatch), ``check-final`` (57.7% of the L, SLVT
1.5%, 89,857 cells) and the timing models at SS and FF pass. The clock report
fails on insertion at SS in both modes, 369.9 ps in functional mode and 386.4
ps in shift mode, as in signoff-4; skew is 76.8 ps at SS and 71.3 ps at FF,
and ``clk_fab`` meets ``clk_core`` within 37.6 ps at SS and 34.3 ps at FF.

The routed database before the ECO already read 369.9 ps, and the ECO moved
no clock wire, so signoff-4's record was wrong to blame its whole-design
reroutes for the later clock (corrected there).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - setup at SS
     - -0.3 ps
     - +4.0 ps
   * - shift-mode hold at FF
     - -8.9 ps, 12 endpoints
     - -9.1 ps, 11 endpoints
   * - ECO hold buffers
     - 1,801
     - 1,981 (651 in the shift-mode round)
   * - ECO and marker repair
     - 127 minutes, two whole-design routes
     - 77 minutes, no whole-design route
   * - clk_core insertion at SS
     - 369.8 ps
     - 369.9 ps

Not done
--------

Sign-off was not run again with the committed views. The fixed shift-mode
round has not been through a full run. Clock insertion stays open.
