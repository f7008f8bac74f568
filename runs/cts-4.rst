cts-4: a trunk of repeated stages and matched region distributions
==================================================================

Trials of a new clock structure on the placed database of run signoff-1
(``place.odb``), each at four threads in a scratch folder, judged by the
tree stage's own insertion table and by ``scripts/clock_report.tcl`` on the
tree stage's database with placement-estimated parasitics.

Cause
-----

In signoff-1 the one trunk buffer beside the mux drove the whole trunk net,
and the trunk was routed on M4 and M5 at single width (212 um on M4, 93 um on
M5, read from the routed database). The clock report of that run showed 105
to 125 ps of trunk stage against 60 budgeted, of which 79 to 99 ps was wire,
and ``gate_fetch`` and ``gate_xbar`` subtrees of five and six levels
(185 to 195 ps). Insertion was 463.7 ps at SS against 350, and the skew and
``clk_fab`` offset failed at FF, because the regions reached their taps through
different lengths of wire and different numbers of pad buffers.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - SS insertion after the tree, min / mean / max (ps)
   * - 1
     - trunk root, three trunk branch buffers, gates at their sinks' centre, each gate driving branch buffers of
       about 450 sinks directly
     - 248 / 342 / 415
   * - 2
     - a distribution buffer per four branches; gates beside their trunk branch
     - 272 / 323 / 370
   * - 3
     - every clock net above the leaves on M6 and M7 at double width, estimated so; leaf buffers BUFx16f
     - 233 / 295 / 338
   * - 4
     - no sink more than 40 um from its branch's centre, by raising the branch count
     - 223 / 303 / 404 (41 branches in ``gate_fetch``, a gate driving 11 distribution buffers)
   * - 5
     - wide branches cut in two until within 40 um; gates at their region's centre
     - 213 / 296 / 354
   * - 6
     - a BUFx24 beside each region root drives its distribution wires
     - 230 / 279 / 311
   * - 8
     - the same, with the scan reorder, BUFx12f clock input buffers and padding only of branches more than 45 ps
       ahead of the latest sink
     - 257 / 281 / 311 after padding (17 pad buffers)

Trial 1 showed the cost of a gate driving long wires itself (gate to far branch buffer about 100 ps). Trial 4
showed that more, smaller branches only move the problem up into the gate's net. Trial 6 put every long wire behind
a large buffer, and trial 8 stopped padding every branch up to the latest branch's mean, which in trial 7 had
raised the mean to 327 ps and the maximum to 339 ps.

Results of trial 8
------------------

The clock report on trial 8's tree-stage database, clock wires estimated as
M6 at double width (the tree stage's estimate)::

    func, SS   clk_core insertion_ps    311.1  limit <=350  PASS
               clk_core skew_ps          54.5  limit <=80   PASS
               clk_fab offset at crossings_ps  28.8  limit <=40  PASS
    func, FF   clk_core insertion_ps    210.0  limit <=350  PASS
               clk_core skew_ps          43.1  limit <=80   PASS
               clk_fab offset at crossings_ps  37.6  limit <=40  PASS

With the same database estimated with clock wires on M5 at single width, as
the report did before, insertion read 378.7 ps at SS and the ``clk_fab``
offset 88.3 ps at SS and 102.1 ps at FF. The result therefore rests on the
trunk and distribution wires being routed on M6 and M7 at double width, which
the routed database must show.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 tree stage
     - trial 8
   * - hold buffers inserted at the tree stage
     - 7,255
     - 1,781
   * - clock cells added
     - 820 tree cells and 103 pads
     - 1,469 (tree, trunk, distribution, 28 pads)
   * - setup WNS after repair, SS
     - -1.1 ps
     - +0.4 ps
   * - enable slack, worst gate, SS
     - 355.6 ps
     - 363.5 ps

Not checked here: routing, extraction and the shift-mode figures on the
routed database. The SRAM has a typical view only, so these figures are
estimates.
