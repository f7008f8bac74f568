signoff-2: the new clock tree, grid and synthesis, to GDS and sign-off
=======================================================================

``make signoff`` at eight threads in a clean clone of commit bde85b6, with
``build/`` a fresh link. The ECO stage stopped twice and was mended in the
same build (commits 2531640 and cd08d8d, applied to the clone), after which
make went on from the ECO; every earlier stage is that of bde85b6.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 20 minutes; 52.0% of the L at the floorplan (12,400 um2 of cells, 3,000 um2 of SRAM); 15,405 scan flops
   * - tree
     - 6 minutes; SS insertion after padding 271.6 to 326.1 ps (skew 54.6 ps, estimate); 1,924 hold buffers (7,255
       in signoff-1); 1,553 clock cells; setup +2.2 ps at SS after repair; enable slack 381.7 ps or more
   * - global route
     - 8 minutes, no overflow; setup -27.6 ps at SS on the routed estimate, hold left to the ECO
   * - detailed route
     - 80 minutes, 14 passes, no marker
   * - ECO
     - before: setup -41.5 ps at SS, hold -67.2 ps at FF and -41.9 ps at TT (extracted); 5,649 hold buffers,
       then two stops in detailed routing, mended below; 16 passes, no marker
   * - finish, GDS, views
     - 92,038 placed cells (92,036 in signoff-1), 58.2% of the L, SLVT 1.4% (1,329 cells)

ECO stops
---------

The ECO's detailed route stopped 2.5 minutes in::

    [ERROR DRT-1231] Pin access_rdata\[1\]$_SDFFCE_PP0P_/SE does not have access point

next to the 5,649 new hold buffers (1,054 in signoff-1). The stage now captures
the router's log and, on DRT-1231, routes every net of the cell that it names
again, globally and in detail (commit 2531640). The second attempt passed.

Before that restart, the routed database showed where the clock nets lay::

    clock_trunk              M4 51.6 um, M5 2.0 um   (double-width rule)
    clock_region_gate_fetch  M4 95.6 um, M5 64.7 um  (double-width rule)
    clock_tap_1              M6 28.2 um, M7 77.9 um  (no rule)

The rule names M6 and M7 only, and the global router laid every net that
carries it on M4 and M5 at single width, while the clock nets without it went
up to the clock layers. The ECO now takes the rule off those 249 nets and
routes them again within the clock layers at single width (commit cd08d8d).
Its timing repair still ran on the extracted parasitics of the M4 wires, so the
clock arrivals moved after the repair.

Sign-off
--------

``signoff run signoff/bojnurd.toml -j 6 --record`` was started by hand on the
finished database while make built the views, and make was stopped before its
own sign-off run; the project's own checks were then run by their make targets
side by side. Nothing else differs from ``make signoff``.

Clock report
------------

``make clock-report`` on the finished database with the views' extraction
(one mode and corner per session)::

    func,  SS   clk_core insertion_ps   366.5  limit <=350  FAIL
                clk_core skew_ps         83.9  limit <=80   FAIL
                clk_fab offset at crossings_ps  87.9  limit <=40  FAIL
    func,  FF   clk_core insertion_ps   264.5  PASS,  skew_ps 76.9  PASS
                clk_fab offset at crossings_ps  98.4  limit <=40  FAIL
    shift, SS   clk_core insertion_ps   388.8  FAIL,  skew_ps 83.9  FAIL
    shift, FF   clk_core insertion_ps   278.4  PASS,  skew_ps 76.9  PASS
    enable slack per gate, SS: 350.7 to 546.1 ps, every gate PASS

The latest path, into ``gate_fetch``'s ``fetch_core.next[119]``, against the
stage budget at SS::

    stage         levels  delay_ps  budget_ps
    input_mux          1      26.3       35.0
    trunk              2     111.3       70.0   (48.5 ps of it wire)
    gate               1      28.7       25.0
    distribution       2      94.7       60.0   (32.3 ps of it wire)
    branch             1      20.6       20.0
    subtree            2      54.7       60.0
    leaf               1      30.2       35.0

The tree stage had estimated 326.1 ps with these wires at double width on M6.
At single width they take about twice the resistance, and the trunk and
distribution stages carry 81 ps of wire instead of about 35. Padding and the
``clk_fab`` and ``clk_reg`` roots were set on the estimate, so the late
``gate_fetch`` branches also widened the skew and left ``clk_fab`` 22 to 88 ps
ahead of ``fetch_core`` at the crossing registers.

Timing
------

::

    fail setup/func/SS: -16.4 ps, feed_parity to row_entry[141] in fetch_core; 80 endpoints
    fail hold/func/FF: -7.4 ps, crossbar.result_data[89] to buffer[2161]/SI; 12 endpoints
    fail hold/shift/SS: -11.6 ps, access_address[10] to configuration.captured_address[10]; 9 endpoints
    fail hold/shift/TT: -25.5 ps, access_wdata[14] to configuration.captured_wdata[14]; 44 endpoints
    fail hold/shift/FF: -46.4 ps, the same; 90 endpoints
    fail output_hold/shift/FF: -3.5 ps on reg_ack; 9 endpoints

The ECO repaired setup and hold at every corner with the parasitics of the M4
clock wires, then routed the clock nets again on M6 and M7, so the functional
misses are the arrivals that moved afterwards. The shift-mode misses are the
register handshake from ``clk_reg`` into ``clk_core``: ``clk_reg`` was padded to
``clk_core``'s estimated mean, ``clk_core`` came out later, and the flow
repairs hold in functional mode only. signoff-1 had -224 ps at 133 endpoints
there.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gated share (``make gated-share``)
     - 85.8%, pass
   * - reset simulation of the final netlist
     - pass, 330 cycles
   * - scan shift simulation, 16 chains
     - pass, no mismatch
   * - SLVT share and utilization of the L (``make check-final``)
     - 1.4% and 58.2%, pass
   * - timing models (``make check-timing-model``)
     - fail at SS: clock-to-output 11.1 to 17.8 ps (2.0 to 3.0%) above the flat timing on ``fab_req_addr``,
       ``rd_req_ready``, ``rd_rsp_*`` and ``scan_out``; every setup and hold arc agrees
   * - clock report
     - fail, above

Hold buffers: 1,924 at the tree stage (7,255 in signoff-1, the scan order by
leaf buffer) and 5,649 in the ECO (1,054), 7,573 in all (8,309). The ECO's
count grew because its hold repair met the clock arrivals of the routed M4
wires, not those that the tree stage had estimated.

Next
----

- Hold the double-width clock nets to M6 and M7 in the global route (the rule
  covering every layer the router may take, or the nets' layers fixed), so that
  the tree stage's estimate holds after routing and no clock net is routed
  again after the ECO's repair.
- Pad ``clk_fab`` to the ``clk_core`` registers at the crossings, and
  ``clk_reg`` to the handshake registers, on extracted figures, and repair hold
  in shift mode in the ECO.
- The ``clk_reg`` chain keeps its first stitch (commit d02b8e9), which mends
  the crossing check.

Verdict
-------

::

    SIGNOFF FAIL bojnurd (not signed off): 25 passed; failed: crossings, slack, clocks; open: rebuilt
    fail slew/func/TT: 75.322 ps (at most 60), fetch_core.enable$_DFF_P_/CLK; 56 of 15411 pins over
    PASS rtl 7 of 7, ir 2 of 2 (1.69%, 11.9 mV), drc 3 of 3, lvs 7 of 7, routing 6 of 6, gatesim 20 of 20,
         mutants 2 of 2 (96.7% and 100%), power 77.2 mW, goals 2 of 2 (25.15 cycles per pass, die 36,144 um2)

The figures of ``--record`` are in ``runs/signoff.csv``.
