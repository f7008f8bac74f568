route-2: global and detailed routing of cts-3
=============================================

``make route`` on the cts-3 database at eight threads, with the global route
stage as changed after route-1 (no pin access step, no hold repair, no
antenna check).

Global route
------------

The global route and its repairs took about five minutes. The router wrote no
congestion report, so no edge was over capacity. Repair found 171 setup
endpoints and added 60 buffers::

    slow: setup WNS -1.0 ps, TNS -3.0 ps, hold WNS -7.1 ps, TNS -8.6 ps
    fast: setup WNS 202.5 ps, TNS 0.0 ps, hold WNS -13.3 ps, TNS -1707.8 ps

The slew report after repair named two kinds of net:

- One TIEHI at (93, 161) drove the D and SETN pins of all three reset
  synchronizers, at (12, 48), (25, 37) and (100, 162), over 38 fF of wire, with a
  slew of 461 ps against 320. Repair leaves constant nets alone. The ECO now
  runs ``repair_tie_fanout`` first.
- The trunk net, driven by the one BUFx24 beside the mux, reaches the taps at
  the east end of the south arm, (154, 24) and (207, 24), with 338 and 351 ps
  against 320. Its 57.7 fF of wire is over 200 um long on the estimate. A
  second trunk buffer for the east branch is the fix, in the clock tree stage.

Detailed route
--------------

The router took 84 minutes at eight threads, and its peak memory was 17 GB::

    [INFO DRT-0199]   Number of violations = 27586.   (pass 0)
    [INFO DRT-0199]   Number of violations = 5397.    (pass 1)
    [INFO DRT-0199]   Number of violations = 3784.    (pass 2)
    [INFO DRT-0199]   Number of violations = 147.     (pass 3)
    [INFO DRT-0199]   Number of violations = 24.      (pass 4)
    [INFO DRT-0199]   Number of violations = 15.      (passes 5 and 6)
    [INFO DRT-0199]   Number of violations = 0.       (pass 37)

Pass 0 took 19 minutes and passes 1 and 2 about 14 each. The last 15 markers
took 17 minutes, through pass 37. The ECO's routing is therefore held to 16
passes.

Timing of the routed database with its own extraction (``flow/extract.tcl``,
91,878 nets), read by the ECO stage before any change::

    slow: setup WNS 9.3 ps, TNS 0.0 ps, hold WNS -25.8 ps, TNS -125.4 ps
    fast: setup WNS 231.2 ps, TNS 0.0 ps, hold WNS -17.9 ps, TNS -1252.2 ps

Setup at the slow corner came out 10 ps better than at global route. Hold,
which global routing no longer repairs, misses at 943 endpoints.
