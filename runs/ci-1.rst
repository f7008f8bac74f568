ci-1: the CI check on a clean checkout
======================================

``bash .ci/run`` on a fresh clone of commit b3d167c, with an empty HOME and
none of the kit's environment variables set, took about 30 minutes and ended
with exit status 0.

- ``signoff run --only lock,design,bench,mutants``: SIGNOFF PARTIAL. Lock,
  design and bench passed (16 of 16 bench items). Mutants caught 24 of 30 in
  the general draw, which was then an open item; the bench of commit c5258bc
  catches 28 of 30 and 20 of 20.
- The flow through global placement and scan stitching, with the RTL of
  fetch_core and the scoreboard after their timing rework::

      [INFO GPL-1014] Final placement area: 13985.60 (+2.28%)
      worst slack max 10.50
      tns max 0.00

  against -143 ps at the same stage in place-3. ``ci-checks`` passed in both
  modes, and the floorplan check passed with 16 chains, none mixing clock
  domains.
- The gated share on the synthesized netlist: 85.7% (10,640 of 12,411
  clk_core registers), from 86.4% before the scoreboard gained its match bits.
- ``signoff run --early`` on the scan-stitched database: SIGNOFF PARTIAL, with
  lock, placement (taps), exceptions, constrained and sdc passing.

Not run here: detailed placement, hold, the clock tree and everything after.
