cts-3: larger sink clusters and a later clk_fab
================================================

A trial of two changes to cts-2 on the same placed database (place-4), with
four threads in a scratch folder. The stage was then run again by ``make`` at
eight threads with both changes in ``flow/cts.tcl``.

Cause
-----

In cts-2 the tree builder formed clusters of at most 15 sinks, which gave the
two large subtrees six H-tree levels and a leaf, and the tree stage added 3,620
clock cells. The clock report of cts-2 (``scripts/clock_report.tcl``, clock
wires on M5) also showed ``clk_fab`` matched to ``clk_core`` at the slow corner
only::

    clk_fab offset at crossings (slow)     14.6  limit 40     PASS
    clk_fab offset at crossings (fast)     56.6  limit 40     FAIL

At the fast corner ``clk_fab`` arrived 29 to 57 ps before ``clk_core`` at the
crossing registers. Its tree is all cells, while the ``clk_core`` path holds
the trunk wire, whose delay does not shrink with the cells' at the fast corner.

Fix
---

- ``-sink_clustering_size 30`` for every tree.
- ``clk_fab`` is padded to about 20 ps after the ``clk_core`` mean at the slow
  corner, half the fast corner's difference, in place of equal means.

Results
-------

Slow corner, late arrivals, clock wires on M5, after padding and repair:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2
     - cts-3 trial
   * - ``gate_fetch`` (ps)
     - 403 to 464
     - 408 to 433
   * - ``gate_xbar`` (ps)
     - 419 to 482
     - 411 to 473
   * - ``clk_core`` insertion, largest (ps)
     - 481.8
     - 472.5
   * - ``clk_core`` spread (ps)
     - 78.6
     - 64.7
   * - ``clk_fab`` mean against ``clk_core`` mean (ps)
     - -2
     - +10
   * - clock cells added by the tree stage
     - 3,620
     - 820
   * - hold buffers
     - 7,880
     - 7,255
   * - cell area (um2)
     - 17,167
     - 16,690

Insertion still misses 350 ps by about 120 ps on this estimate. The latest
sinks are in ``gate_xbar``, whose spread (61.5 ps) is the largest of any
region. The fast corner was not read in the trial.

The clock report of the stage run by ``make`` (``make clock-report
CLOCK_DATABASE=build/flow/cts.odb CLOCK_SPEF=``, one corner per session,
clock wires on M5)::

    clock report: build/flow/cts.odb, slow corner
    clk_core insertion_ps                       472.5  limit <=350  FAIL
    clk_core skew_ps                             64.4  limit <=80   PASS
    gate_fetch.icg enable_slack_ps              355.6  limit >=0    PASS
    clk_fab offset at crossings_ps               23.5  limit <=40   PASS

    clock report: build/flow/cts.odb, fast corner
    clk_core insertion_ps                       326.2  limit <=350  PASS
    clk_core skew_ps                             86.5  limit <=80   FAIL
    clk_fab offset at crossings_ps               49.9  limit <=40   FAIL

So the padding, which is set at the slow corner, leaves 86.5 ps of spread and a
49.9 ps ``clk_fab`` offset at the fast corner. The regions reach their taps
over trunk wire of different lengths and carry different numbers of pad
buffers, and wire and cells scale differently between the corners. These
figures rest on the placement estimate; the routed figures are in the
sign-off record.
