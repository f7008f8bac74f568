cts-6: smaller branches, the drive beside its gate, trunk groups by path length
===============================================================================

Trials on the placed database of run signoff-5 (``place.odb``, which
signoff-7 rebuilt byte for byte from a clean checkout of fb3e969), in a
scratch folder at three threads beside signoff-7. Each was judged by
``scripts/clock_report.tcl`` on the tree stage's database with
placement-estimated parasitics, and by a scratch copy of it that routes the
database globally, with the flow's layers and capacities, and estimates the
parasitics from that route. Trial 16 was then taken through the flow's global route and
detailed route, and the clock report read the extracted routed database.

Cause
-----

A scratch copy of the clock report that also prints the arrival at each
buffer above the leaves, on signoff-5's finished database and its extraction
(functional mode, SS), shows ``gate_fetch`` late from its top::

    input of gate_fetch's distribution buffers   217.7 to 227.5 ps
    input of gate_xbar's distribution buffers    187.7 to 193.1 ps
    input of the lane pairs' distribution buffers 152.3 to 187.4 ps

and its branches of more than about 400 sinks a stage deeper below that, with
105 ps from branch buffer to register against 82 to 88 ps in a lane pair's
branches of 110 to 210 sinks. The tree tool gives such a branch two levels of
subtree buffers instead of one. Three things add up on the latest path:

- Grouping the region roots on the three trunk branches by nearness put
  ``gate_fetch`` on the trunk branch at (123, 63), 125 um east of the mux,
  while its latest registers are in the fetch strip on the west edge. The
  path from the pin to them ran about 300 um of wire.
- The legalizer had moved ``gate_fetch``'s gate 12 um from its drive buffer.
  The router took that two-pin net up to M6 and M7 through via stacks
  (28 um routed), and the gate stage read 33.7 ps against 22 to 24 ps in the
  other regions.
- Branches of about 450 sinks (up to 578) under ``gate_fetch`` and
  ``gate_xbar`` got the second subtree level.

Changes
-------

- Branches of about 225 sinks, up to six of them on a distribution buffer
  (450 and four before). Every region keeps the same stages.
- After the legalizer, each drive buffer that stands more than 3 um from its
  root is placed again beside it, and the root is fixed.
- The regions are grouped on the three trunk branches by trying every
  grouping of the seven roots (3^7) and keeping the one whose longest wire
  path, from the mux through the trunk branch and the root to that region's
  farthest distribution buffer, is shortest.

Trial 15 took the first two changes alone. Its branches lost the second
level, but the nearness grouping then moved ``gate_xbar`` and ``gate_lane[0]``
to a trunk branch far from the mux, and the insertion did not improve
(339.8 ps at the tree stage, 415.6 ps on the global route's parasitics).
Trial 16 adds the grouping.

Results
-------

Insertion and skew of ``clk_core`` at SS, functional mode unless named:

.. list-table::
   :header-rows: 1

   * - parasitics
     - signoff-5 (main)
     - trial 15
     - trial 16
   * - placement estimate, tree stage
     - 340.1 ps, skew 54.5 ps
     - 339.8 ps, 54.3 ps
     - 321.6 ps, 55.0 ps
   * - global route estimate
     - 391.5 ps, skew 82.6 ps
     - 415.6 ps
     - 353.4 ps, 67.3 ps
   * - extracted after the detailed route
     - 369.9 ps, skew 76.8 ps
     - not routed
     - 349.3 ps, skew 69.1 ps
   * - extracted after the detailed route, shift mode
     - 386.4 ps
     - not routed
     - 365.7 ps

The global route estimate uses the platform's layer figures and reads 21.6 ps
above the extraction on signoff-5. At the tree stage trial 16 passes every
item of the clock report in both modes at SS and FF: skew 48.2 ps at FF,
``clk_fab`` within 26.6 ps of its partners at SS and 28.3 ps at FF, shift-mode
insertion 338.6 ps at SS and 241.5 ps at FF. The tree needed 19 pad buffers
(53 in signoff-5) and 1,670 clock cells (1,561). After the tree stage's
repair, setup was +0.4 ps at SS (+4.2 ps in signoff-5) and hold +0.2 ps at
FF, and after the global route's repair setup was met at SS (-5.9 ps in
signoff-5) and hold -7.7 ps at FF (-16.6 ps), which the ECO repairs.

The detailed route of trial 16 ended with no violation (the global route
wrote no congestion report). The clock report on its extracted database::

    func,  SS   clk_core insertion_ps   349.3  limit <=350  PASS
                clk_core skew_ps         69.1  PASS
                clk_fab offset at crossings_ps  45.4  limit <=40  FAIL
    func,  FF   clk_core insertion_ps   255.5  PASS,  skew_ps 59.3  PASS
                clk_fab offset at crossings_ps  47.6  limit <=40  FAIL
    shift, SS   clk_core insertion_ps   365.7  limit <=350  FAIL,  skew_ps 69.1  PASS
    shift, FF   clk_core insertion_ps   266.2  PASS,  skew_ps 59.3  PASS
    enable slack per gate at SS: 356.5 to 563.5 ps, every gate PASS

The latest path is now ``gate_xbar``'s, into the clock pin of
``banks[2]``, with 44.1 ps of trunk wire and 29.2 ps of wire in the SRAM's
own buffer stage. ``gate_fetch``'s spread grew from 54.6 to 64.7 ps, and
``clk_fab``, which is padded to the middle of its partners in ``gate_fetch``,
then leads ``fetch_core.current[268]`` by 45.4 ps. In shift mode the
``scan_clk`` input buffer adds 16.4 ps, as before.

The trial takes 20.5 ps off the insertion in functional mode and 20.7 ps in
shift mode, but it meets the functional limit with 0.7 ps to spare, misses
it by 15.7 ps in shift mode, and breaks the ``clk_fab`` offset, which main
meets. It was therefore not taken into the flow. A next attempt would start
from trial 16 and match ``clk_fab`` to the ``gate_fetch`` branches that hold
its partners rather than to the region's middle, and shorten the shift-mode
path at its input buffer or the SRAMs' buffer stage.

Not done
--------

The trial's global route and detailed route ran at three threads, where the
flow runs twelve, so the routed figures can differ slightly from what
``make`` builds. No ECO, sign-off or own check beyond the clock report has run
on this tree.
