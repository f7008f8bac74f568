ci-2: the CI check with coverage
================================

``bash .ci/run`` on a fresh clone of commit 28b8f80, with an empty HOME and a
bare PATH, took 25 minutes and ended with exit status 0. Later commits of this
session change documents and records only.

- ``signoff run --only lock,design,bench,mutants,coverage``: design, bench (16
  items), coverage (100% of lines and branches) and mutants passed; lock is not
  applicable outside the project's lock folder.
- The flow through global placement and scan stitching, ``ci-checks`` in both
  modes, the floorplan and scan check and the gated share (85.7%) passed.
- ``signoff run --early`` on the scan-stitched database: placement, exceptions,
  constrained and sdc passed, with 62,766 timed endpoints and 13 exceptions.
