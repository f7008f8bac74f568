spare-eco-2: metal-only ECO trial on release 1.3
================================================

``make spare-eco THREADS=4`` in the clone of run signoff-14, on the release
1.3 final database, with the edits of ``eco/spare_trial.tcl``: two spare
inverters of group ``spare_04`` between the driver of ``_015919_`` and its
one load (``active_producer_frame[59]``). The net has 319.4 ps of setup slack
at SS in functional mode (run record spare-eco-1, same database) and is not
timed in shift mode, where ``scan_en`` selects SI at its only load.

::

    spare_insert: spare_04_inv0 and spare_04_inv1 between the driver of _015919_ and its 1 loads
    nets routed again: 4 (spare_04_tie0_net, _015919_, eco_spare_04_inv0_y, eco_spare_04_inv1_y)
    router violations: 0

Times at four threads, 02:28 to 03:28, beside the last stages and sign-off of
signoff-14 (load about 15 on 15 cores): edits and incremental global routing
2 minutes, detailed routing 50 minutes, GDS 1 minute, layer comparison 8
minutes. The final database is byte for byte equal to spare-eco-1's, and
the changed layers are the same.

GDS layers that changed (``scripts/gds_layer_diff.py`` against the release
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

``make spare-eco-signoff THREADS=6``, which runs ``signoff run
signoff/bojnurd-spare-eco.toml -D layout=spare_eco/final --record --out
build/signoff-spare-eco``, beside the release run of signoff-14:

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       8 of 8 items passed, 487 s
    PASS  lvs          7 of 7 items passed, 682 s
    PASS  slack        42 of 42 items passed, 1183 s
    PASS  equiv        6 of 6 items passed, 1524 s
    PASS  rtl          7 of 7 items passed, 2133 s
    PASS  routing      6 of 6 items passed, 3241 s
    PASS  drc          3 of 3 items passed, 3277 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=64.29 period_ns=0.909 setup_slack_ns=0.00569 hold_slack_ns=0.005986 ...
    SIGNOFF PASS bojnurd-spare-eco: 30 passed; not applicable: antenna, levels, faults, record

It ran 03:33 to 04:30. Every frozen item had 0 changes: ``base_layers``,
``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the layers M8, V8
and M9. Frozen figures: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 13 (the 4 nets of the edits and 9 neighbours
that the router took up).

The configuration's figures are now in ``runs/signoff.csv`` under
``bojnurd-spare-eco``, so its next run is held to them; ``record`` was not
compared in this first recorded run. Setup at SS moved from +5.67 to
+5.69 ps and hold at FF stayed at +6.0 ps; power stayed at 64.29 mW
(estimate).

The trial is not a release. The main configuration and its release run
stay without ``[frozen]``.
