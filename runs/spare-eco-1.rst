spare-eco-1: metal-only ECO trial on the release 1.3 trial layout
=================================================================

``make spare-eco THREADS=4`` in the clone of run signoff-13, on its final
database, with the edits of ``eco/spare_trial.tcl``: two spare inverters of
group ``spare_04`` between the driver of ``_015919_`` and its one load
(``active_producer_frame[59]``, 0.6 um from the group). On the final layout
with its extracted parasitics the net had 319.4 ps of setup slack at SS in
functional mode and 62.9 ps of hold slack. In shift mode it is not timed,
since ``scan_en`` at 1 selects SI at its only load.

::

    spare_insert: spare_04_inv0 and spare_04_inv1 between the driver of _015919_ and its 1 loads
    nets routed again: 4 (spare_04_tie0_net, _015919_, eco_spare_04_inv0_y, eco_spare_04_inv1_y)
    router violations: 0

Times at four threads, 21:26 to 22:32: edits and incremental global routing
2 minutes, detailed routing 53 minutes (31 minutes of it in the router's
three passes), GDS 1 minute, layer comparison 10 minutes.

GDS layers that changed (``scripts/gds_layer_diff.py`` against the start's
GDS, XOR area in um2); the other 34 layers, the base layers, M6 to M9 and
their vias among them, are unchanged::

    19 0 M1_drawing 2497870 2497874 0.0011
    20 0 M2_drawing 1406405 1406395 1.1221
    21 0 V1_drawing 3145092 3145096 0.0110
    25 0 V2_drawing 595657 595647 0.1756
    30 0 M3_drawing 1078238 1078203 2.5224
    35 0 V3_drawing 165741 165729 0.0432
    40 0 M4_drawing 244555 244534 0.5554
    45 0 V4_drawing 70254 70253 0.0052
    50 0 M5_drawing 81899 81897 0.0712
    layers changed: 9 of 43

Sign-off
--------

``signoff run signoff/bojnurd-spare-eco.toml -D layout=spare_eco/final -j 12
--out build/signoff-spare-eco``, 22:33 to 23:22, with the views committed
from signoff-13 in the clone. Its ``[frozen]`` starts from signoff-13's final
database and keeps the base layers, the pins, their order, the outline, the
clock tree and the layers M8, V8 and M9::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       8 of 8 items passed, 505 s
    PASS  slack        42 of 42 items passed, 841 s
    PASS  drc          3 of 3 items passed, 1968 s
    PASS  rtl          7 of 7 items passed, 2304 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bojnurd-spare-eco: run once with --record, and commit it
    figures: ... power_mw=64.29 period_ns=0.909 setup_slack_ns=0.00569 hold_slack_ns=0.005986 ...
    SIGNOFF FAIL bojnurd-spare-eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Frozen figures: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 13. Every frozen item had 0 changes. The router
took up 9 neighbouring nets besides the 4 that the edits touched.

The verdict is FAIL on ``record`` alone: the configuration had never been
run with ``--record``, so ``runs/signoff.csv`` holds no figures for it. Every
check of the design passed. ``make spare-eco-signoff`` now passes
``--record``. The trial has to be repeated on the database of the release
run, which is the release 1.3 layout, and its row committed then.

Setup at SS moved from +5.67 to +5.69 ps and hold at FF stayed at +6.0 ps;
power stayed at 64.29 mW.
