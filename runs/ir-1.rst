ir-1: every rail fed from every M9 strap
=========================================

A trial of the new power grid on the routed database of run signoff-1: its
supply wiring was removed, the new grid built by the grid stage's commands,
and sign-off's ir and grid checks run on the result (four threads).

Cause
-----

Run signoff-1 failed static IR on both rails::

    drop/VDD  24.18 %  (at most 3)
    drop/VSS  24.19 %  (at most 3)

The drop was confined to the 20 M2 rails that lay under an M8 strap of their
own net (VDD rows at y 1.35, 12.15, 22.95 um and every 10.8 um on, VSS rows
from 6.48 um). The strap covered the rail, so the rail's M9 via stacks were
not built, and the M2 to M8 connection (at most four cut columns) fed it at a
few points only. Every other row dropped under 1%.

Fix
---

- M8 straps (0.12 um) run halfway between two rails and only tie the M9
  straps of a net together, so no rail is covered.
- Every rail takes a via stack at every M9 strap of its net (0.48 um straps at
  an 8 um pitch), and the M2 to M8 connection is gone.
- The grid stage checks after ``pdngen`` that every crossing of a rail and an
  M9 strap of its net has its stack. On signoff-1's grid the check reports 447
  crossings without one and stops.

The specification's Power grid section derives the figures: 21 mV per rail
(3% of 0.7 V at the power check's corner), 99.9 mA per rail (48.5 mA of it
the SRAMs at 2 mW each), stacks of 29.0 ohm (one cut on V5, as the kit's via
rule allows), and a pitch of at most 8.45 um so that each SRAM is crossed by a
strap of each net.

Results
-------

.. list-table::
   :header-rows: 1

   * - rail
     - signoff-1
     - ir-1
   * - VDD
     - 24.18%, 169 mV
     - 0.979%, 6.85 mV at ``clkbuf_leaf_90_clock_gate_xbar`` (124.4, 88.3)
   * - VSS
     - 24.19%, 169 mV
     - 0.642%, 4.49 mV at ``clkbuf_leaf_28_clock_gate_xbar`` (117.3, 78.3)

Both worst points lie in the pin channel between banks 0 and 1. Sign-off's
grid check passed (7 of 7). DRC on the trial failed with 293 markers, every
one within 0.3 um of a new stack where signoff-1's signal wires cross it; with
the signal wires removed the same windows pass (75 of the die's 374 windows
sampled). In the flow the grid is built before routing, so the router avoids
the stacks; the next whole run checks that.

Not checked here: routability of the flow with the 445 added stacks, and
current density (ASAP7 has no limits). M9 is thin (0.84 ohm per um), so the
top must feed each M9 pin at least every 20 um over the SRAM row and every
40 um elsewhere; the integration notes say so. The SRAM has a typical view
only, so these figures are estimates.
