signoff-13: release 1.3 trial with spare cells
==============================================

One ``make signoff`` of 08bbede in a clean clone at twelve threads, 19:22 to
22:20. The build folder held run signoff-12's synthesis, floorplan, taps,
grid and global placement, whose inputs are unchanged, so the flow ran from
the spare stage. The shell captured make's exit status: 2, because sign-off
failed ``rebuilt`` alone, as expected with release 1.2's views committed.
Every other check passed, and every own check.

Spares and the tree
-------------------

The spare stage placed the same 54 groups and 1,350 cells as signoff-12. The
tree stage, now cutting on the design's registers, made release 1.2's cuts
again (``gate_fetch.icg`` 2,711 sinks around (40.9, 43.8), the copy 1,749
around (116.2, 24.9), 36 spare flops among them; ``gate_xbar.icg`` 2,440,
its copy 1,997, 28 spare flops). The finished layout's spare view::

    spares: 1350 cells in 54 groups beside 88040 placed cells, reach 16.8 um at most, from crossbar.buffer\[198\]$_DFFE_PP_

Reach from each register to a spare flop of its own region, final layout:

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - spare flops
     - reach (um)
     - beyond 25 um
   * - ``clk_fab``
     - 2,834
     - 10
     - 16.6
     - 0
   * - ``gate_xbar.icg``, copy
     - 2,422, 1,987
     - 18, 10
     - 23.6, 17.1
     - 0, 0
   * - ``gate_fetch.icg``, copy
     - 2,689, 1,735
     - 22, 14
     - 73.9, 100.0
     - 144, 11
   * - lane pairs 0 to 3
     - 492, 462, 462, 462
     - 9, 5, 4, 3
     - 59.7, 23.4, 37.9, 29.9
     - 68, 0, 50, 8
   * - ungated
     - 1,769
     - 12
     - 102.2
     - 12
   * - ``clk_reg``
     - 91
     - 1
     - 97.6
     - 15

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11 (release 1.2)
     - signoff-13
   * - setup, worst at SS, functional mode
     - +5.1 ps, ``fetch_core.job_col[6]`` to ``fetch_core.next[258]``
     - +5.7 ps, ``crossbar.read_select[6]`` to ``banks[7].control.wr_data[21]``
   * - setup, worst at SS, shift mode
     - +7.07 ns, ``fab_rsp_valid`` to ``beat[1188]``
     - +7.07 ns, ``fab_rsp_valid`` to ``beat[764]``
   * - hold, worst at FF, functional mode
     - +5.4 ps, ``scan_in[13]`` to ``beat[2158]/SI``
     - +6.0 ps, ``crossbar.result_col[9]`` to ``projection[1].lane.in_row_limit[0]/SI``
   * - hold, worst at FF, shift mode
     - +2.5 ps, ``scan_in[13]`` to ``beat[2158]/SI``
     - +6.0 ps, the same path as in functional mode
   * - ``clk_core`` insertion at SS, functional and shift mode
     - 310.0, 325.9 ps
     - 318.4, 334.2 ps
   * - ``clk_core`` skew at SS and FF
     - 67.3, 51.1 ps
     - 72.8, 58.6 ps
   * - ``clk_fab`` offset at SS and FF
     - 21.9, 21.9 ps
     - 24.8, 25.1 ps
   * - least enable slack at SS
     - 424.0 ps (``gate_fetch.icg_readout``)
     - 341.0 ps (``gate_fetch.icg_readout``)
   * - gated share without and with spare flops
     - 85.8%
     - 85.8% (10,711 gated, 1,771 free) and 85.8% (85 spare flops gated, 12 free)
   * - placed cells without and with spares
     - 88,068
     - 88,040 and 89,390 (1,350 spares, 1.51%)
   * - utilization of the L without and with spares
     - 57.4%
     - 57.4% and 57.9%
   * - power at the workload (estimate)
     - 64.24 mW
     - 64.29 mW
   * - static IR drop, VDD and VSS
     - 1.22%, 0.86%
     - 0.96%, 0.84%
   * - SLVT share
     - 1.6%
     - 1.6%

The latest ``clk_core`` sink moved from ``banks[2].control.bank_data[10]``
(307.6 ps) to ``banks[5].control.wr_data[28]`` (318.4 ps), both in a pin
channel under ``gate_xbar.icg``. The channel's subtree took 55.7 ps against
50.3 ps, with 18.9 ps of wire against 12.0 ps. The two groups in each pin
channel hang their ``gate_xbar`` flops on the channel's leaves, which is the
likely cause; no run separated it. The SRAM pins
stay the earliest sinks (245.6 ps), so the skew grew with the latest sink.
It holds at 72.8 ps against 80 ps.

Sign-off
--------

::

    FAIL  rebuilt      2 of 7 items passed, 2 s
            fail views/bojnurd_ss.lib: 4152 entries differ from build/flow/views/bojnurd_ss.lib ...
            fail views/bojnurd_ff.lib: 3948 entries differ from build/flow/views/bojnurd_ff.lib ...
            fail views/bojnurd_func.sdc: differs from build/flow/views/bojnurd_func.sdc
            fail views/bojnurd_shift.sdc: differs from build/flow/views/bojnurd_shift.sdc
            error run: rebuilt.committed: there is no file views/bojnurd_spares.csv
    PASS  structure    7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 896 s
    PASS  rtl          7 of 7 items passed, 1791 s
            note: not a full proof: 18 of 46955 compare points rest on 20000 random cycles ...
    PASS  drc          3 of 3 items passed, 1516 s
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
    figures: ... power_mw=64.29 period_ns=0.909 setup_slack_ns=0.005672 hold_slack_ns=0.005985 ...
    SIGNOFF FAIL bojnurd (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The LEF and the pin order came out unchanged. The two timing models, the two
constraint files and the new spare view were committed from this build,
and the sign-off of the metal-only trial (run spare-eco-1), run in the same
clone with those views, passed ``rebuilt`` on them. ``runs/signoff.csv`` was
not renewed from this trial.

The own checks, from the same log::

    gated_share_pct 85.8 (gated 10711, free 1771)
    gated_share_with_spares_pct 85.8 (spare flops gated 85, free 12)
    SCAN_SHIFT PASS
    RESET_SIM PASS: 330 cycles checked
    CLOCK REPORT PASS   (four times: both modes, SS and FF)
    TIMING MODEL PASS   (SS and FF)
    FINAL placed cells 89390 with spares, 88040 without; utilization 0.579 with spares, 0.574 without
    FINAL PASS

Not done: the release run, a clean ``make signoff`` of the commit that holds
these views, and ``signoff run --release``.
