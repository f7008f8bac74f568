run15: release 1.4 trial build
==============================

One ``make views`` of 129e9e9 (the power-up gate fix and the read pause) in a
clean clone with ``build/`` a link to a new, empty folder, at twelve threads,
from 18:19. Its purpose was the views that the release run must find
committed, and an early look at the layout of the new RTL. Later commits were
pulled into the clone where a stage's script changed, so the stages from the
ECO marker rounds on ran the scripts of 8e4b4b3 and the model stages those of
7aa1e4c.

Tree and ECO
------------

The tree stage found every gate's enable register through the one cell that
now drives the enable pin from the register and the synchronized reset. The
reset path is now the longest enable path:

::

    corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps
    slow            4.7          0.0         17.2          0.0
    fast          225.7          0.0          4.2          0.0
    gate                     enable_slack_ps
    gate_fetch.icg                  264.7
    gate_lane\[3\].gate.icg         142.1
    gate_xbar.icg_banks             231.5
    clk_core                  12589    259.8    277.9    314.0     54.2

The ECO's own estimate after its last round was setup +7.3 ps at SS and hold
+10.0 ps at FF.

Markers at a grid via column
----------------------------

The ECO route left five M3 spacing markers between signal nets and VSS, and
the three marker rounds of ``flow/eco_drc.tcl`` routed the named nets again
without clearing two of them, so the stage stopped::

    round 1: 5 markers on 4 nets
    round 2: 3 markers on 3 nets
    round 3: 5 markers on 3 nets
    Error: eco_drc.tcl, 77 7 router markers left after three rounds

Both markers were on ``net11652`` at x = 11.232 to 11.250 um, between two
rails. The grid stacks vias from each M2 rail up to the M9 stripe at x =
10.84 to 11.32 um, and the SE pin of ``beat[41]`` lies under that column.
The router reached it with an M3 segment at x = 11.241 um from y = 153.945
to 154.395 um, within spacing of the column's vias at both ends, and each new
route took the same path. Commit 8e4b4b3 moves a cell whose pin lies under
the column at such a marker clear of it by whole sites, lets detailed
placement make room, and routes every net of a cell that moved again. Rerun
from the marker stage::

    beat\[41\]$_DFFE_PP_/SE under the via column 10.840 to 11.320 um: moved by 0.864 um
    beat\[2089\]$_DFFE_PP_/SE under the via column 10.840 to 11.320 um: moved by 0.540 um
    cells moved clear of via columns and for room: 20, nets routed again for them: 59
    round 2: 0 markers on 0 nets

Five cells were moved off three columns, and 15 more by the legalizer.

Timing models
-------------

The model stages of 7aa1e4c add the block's OCV to each arc of the models:

::

    OCV added to setup and hold arcs: up to 37.7 ps, on fab_rsp_valid clk_fab setup_rising at the constraints' load
    OCV added to clock-to-output arcs: up to 29.3 ps, on rd_rsp_data[216] clk_core rising_edge at the constraints' load

(25.6 and 17.7 ps at FF). ``make check-timing-model`` passed at SS and FF on
the new models. The check run on the models written the old way, on the same
database, failed, 47 rows outside the limit, for example::

    fab_rsp_valid  clk_fab  setup_rising      1     278.9     316.7     -37.7     6.3        1  fab_rsp_valid        FAIL
    rd_req_region  clk_core setup_rising     52     181.6     214.3     -32.8     4.3       52  rd_req_region[25]    FAIL
    rd_rsp_data    clk_core rising_edge     256     585.8     616.9     -31.1    12.3      256  rd_rsp_data[216]     FAIL

The views were committed from this build in e6de95a. The LEF and pin order
came out unchanged.

Sign-off items
--------------

``signoff run --only gatesim,slack,clocks,electrical -j 6`` on the final
database::

    PASS  electrical   13 of 13 items passed, 348 s
    PASS  slack        42 of 42 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 426 s

``clocks`` was stopped before it ended, to leave the machine to the release
run signoff-16, which runs every check on the same flow. The early run that
CI makes, ``signoff run --early build/flow/scan.odb``, passed (lock,
placement, constrained, exceptions and sdc; 63,078 timed endpoints, 13
exceptions). Nothing else of
sign-off and none of the own checks but the model check ran on this build.
