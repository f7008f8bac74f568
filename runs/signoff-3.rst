signoff-3: matched clock roots and single-width clock wires, to the ECO
=======================================================================

``make signoff`` at eight threads in a clean clone of commit d321eff, with
``build/`` a fresh link, started at 16:05. It reached the ECO, whose detailed
route settled at 112 router markers; the ECO stage wrote its database without
reading its report. Make was stopped while it built the views, and a stage
that routes the marked nets again was added (commits 796d15c and 427cbf9,
``make eco_drc``). ``make views`` then resumed in the same build from the
unchanged ECO database, with every earlier stage reused by its hash. The
marker stage stopped once on DRT-1231 at ``access_rdata[1]``, routed that
cell's five nets again, and ended its first round with no marker after 10
passes (62 minutes). The views were committed (commit 6d3b031), and
``make signoff`` was started again at that commit in the same build, so that
its own checks and sign-off read the final database with views equal to the
committed ones; it rebuilt nothing.

While the marker stage ran, the ECO's database with its 112 markers was
finished, extracted and written out as views in a copy of the build at commit
aa11fa1 (four threads), and sign-off ran there with
``--only slack,clocks,crossings``, with the clock report and the timing-model
check beside it. Figures below marked "ECO database" come from that copy.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 12 minutes; netlist and placement equal to signoff-2's (same ``synth.v`` and ``place.odb``)
   * - tree
     - 6 minutes; equal to trial 13 of run cts-5: SS insertion 340.1 ps, skew 52.5 ps (estimate), 55 pad buffers,
       setup +4.2 ps and hold +10.1 ps at SS after repair
   * - global route
     - 8 minutes, no overflow; setup +0.2 ps at SS (signoff-2: -27.6 ps), hold -12.6 ps at FF
   * - detailed route
     - 58 minutes, no marker
   * - ECO
     - before: setup +4.2 ps at SS, hold -18.4 ps at FF and -9.7 ps at TT (extracted; signoff-2: -41.5, -67.2
       and -41.9); 791 hold buffers (5,649 in signoff-2); one stop on DRT-1231 at ``crossbar.buffer[1256]``, then
       112 markers after 16 passes (78 shorts, 16 end-of-line keep-outs, 15 spacing, mostly M2 and M3)

Clock report
------------

On the routed database before the ECO, with its extraction (``make route_rc``), and on the ECO database::

                      before the ECO         ECO database
    func,  SS         insertion 358.9        358.3   (limit 350)   FAIL
                      skew 68.8              68.5    (limit 80)
                      clk_fab offset 32.9    32.2    (limit 40)
    func,  FF         insertion 256.3        255.9
                      skew 65.8              65.7
                      clk_fab offset 30.9    30.6
    shift, SS         insertion 359.8        359.3                 FAIL
    shift, FF         insertion 256.6, clk_fab mean +4.0, clk_reg mean -3.8 against clk_core

Against signoff-2 (366.5, 83.9, 87.9 and 98.4 ps), skew and the ``clk_fab``
offset now pass at both corners, and ``clk_reg`` sits within 4 ps of
``clk_core``'s mean under ``scan_clk``. Insertion misses by 8 to 9 ps. Its
latest path, into ``gate_fetch`` at SS::

    stage         levels  cell_ps  wire_ps  delay_ps  budget_ps
    input_mux          1     25.2      1.2      26.4       35.0
    trunk              2     60.7     41.1    101.8       70.0
    gate               1     27.3      2.2      29.5       25.0
    distribution       2     63.0     32.3      95.2       60.0
    branch             1     19.8      0.9      20.7       20.0
    subtree            2     45.6      7.3      52.9       60.0
    leaf               1     27.6      4.8      32.4       35.0

``gate_fetch`` holds the fetch strip on the west edge, the read-out strip
under the banks and ``config_regs`` at the north edge, so its five
distribution buffers stand from (44, 106) to (200, 30) um and its region net
is about 360 um. A trial with two or three region drives per big region, in
place of one, moved the tree-stage estimate by 2.7 ps only. The tree stage
still reads about 18 ps under the extraction (340.1 against 358.9 ps): the
routed trunk is longer than its Steiner tree, and the short subtree nets are
lifted to M6 and M7 through via stacks.

Timing
------

Sign-off on the ECO database (``--only slack,clocks,crossings``)::

    fail setup/func/SS: -1.8 ps, rd_req_region[10] to scoreboard.entry_match[4]; 2 of 31,171 endpoints
    fail hold/func/FF: -1.0 ps, crossbar.result_data[89] to crossbar.buffer[2161]/SI; 1 endpoint
    fail hold/shift/FF: -1.0 ps, the same path; 1 endpoint
    pass every other slack item (39 of 43), output hold in shift mode included
    pass crossings: every item; the clk_reg chain ends where the static scan_out crossing names it

signoff-2 missed by -16.4 ps (80 endpoints), -7.4 ps (12) and -46.4 ps (90)
there. The ECO repairs setup to 0 and hold to a 5 ps margin on the
extraction of the routed database before it, and the reroute of its own
changes leaves the last picoseconds; the same scan-input path misses in
both runs.

Timing models
-------------

Written without the outputs' loads (commit dbe303b), the SS model of the ECO
database agrees with the flat timing on every port group (worst -4.5 ps on
``reg_rdata`` against a 10.8 ps limit), where signoff-2's failed by 2.0 to
3.0% on seven groups.

Sign-off of the final database
------------------------------

``make signoff`` at commit 6d3b031 on the final database (after the marker
repair), with ``--record``::

    SIGNOFF FAIL bojnurd (not signed off): 26 passed; failed: electrical; open: slack, clocks
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    fail setup/func/SS: -1.8 ps, rd_req_region[10] to scoreboard.entry_match[4]; 2 of 31,171 endpoints
    fail hold/func/FF and hold/shift/FF: -1.0 ps, crossbar.result_data[89] to crossbar.buffer[2161]/SI
    fail slew/func/TT and slew/shift/TT: 66.8 ps (at most 60), banks[4].control.hold_addr[7]/CLK; 51 of 15,411 pins

drc, lvs, routing, ir (1.66%, 11.6 mV), power (76.7 mW, estimate), rtl,
equiv, structure, crossings, bench (18 of 18), gatesim (24 of 24), mutants,
coverage, rebuilt (the committed views equal the built ones) and the rest
pass. The marker repair moved no figure of the timing or clock checks from
the ECO database by more than 0.1 ps.

The ``scan_clk`` port buffer is a new miss of this run's clock change: the
input buffer was taken out so that ``scan_clk`` reaches all three muxes over
the same short net. One input buffer beside the muxes, driving all three,
keeps that and gives the port its buffer. The slew misses are leaf nets in
the channels between SRAM pairs (signoff-2's worst, the enable register on an
upper net, is gone).

Own checks of ``make signoff``: gated share, reset simulation (330 cycles),
scan shift simulation (16 chains, no mismatch), ``check-final`` (57.2% of
the L, SLVT 1.6%) and the timing models at SS and FF pass; the clock report
fails on insertion alone (358.3 ps at SS, 359.3 ps in shift mode).

Not done
--------

One uninterrupted ``make signoff`` from a clean checkout; release 1.0 and
``signoff run --release``, which need a signed-off run.
