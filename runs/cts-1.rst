cts-1: first clock tree on the scripted trunk
=============================================

The first run of ``flow/cts.tcl`` on the place-3 database. The script builds
the ``clk_core`` trunk from the mux at the west pin to a hub west of the SRAM
row, with a north branch into the west arm and an east branch that drops into
the south strip and runs under the banks to the east end. Each regional gate
and its enable register are placed at the trunk buffer nearest the gate's
loads, and every ungated register joins a free net at its nearest trunk buffer.
The tree builder then runs on the six gated nets, the free nets, ``clk_fab``
and ``clk_reg`` only, with clock wires estimated on M5. The SRAM clock pins are
taken off the crossbar gate's net before the tree and put on the leaf net of
the nearest register after it. The taps are then padded with BUFx2 chains until
the mean arrival of every subtree is within about 15 ps of the latest one, and
``clk_fab`` is padded at its root to the mean of ``clk_core``.

Gate placement found from the database:

.. list-table::
   :header-rows: 1

   * - gate
     - loads
     - enable register
     - tap
   * - ``gate_lane[0]`` to ``gate_lane[2]``
     - 466, 436, 436
     - ``gate_lane[n].enable``
     - north_1
   * - ``gate_lane[3]``
     - 436
     - ``gate_lane[3].enable``
     - west_1
   * - ``gate_xbar``
     - 4,337 registers and 8 SRAMs
     - ``gate_xbar.enable``
     - hub
   * - ``gate_fetch``
     - 4,462
     - ``fetch_core.enable``
     - east_1

The free tree has 1,671 registers: 783, 487 and 353 at the east branch taps,
41 at east_1, and the enable registers alone at west_1, hub and north_1.

Attempts
--------

The first run stopped in the tree builder::

    [ERROR CTS-0056] Error when finding -clk_nets in DB.

The gated nets are named after their hierarchy, with escaped brackets
(``gate_lane\[0\].gate.clock_out``), and the builder does not find them by
those names. The script now renames them ``clock_gate_lane0`` and so on before
the tree is built.

The second run had a trunk of nine BUFx16f. Its stage delays at the slow
corner, from the clock path of ``gate_xbar.enable``::

    47.19   48.07 ^ core_clock_mux.mux/Y (AO22x2_ASAP7_75t_L)
    43.86   91.93 ^ clock_trunk_west_1/Y (BUFx16f_ASAP7_75t_L)
    31.17  123.09 ^ clock_trunk_west_2/Y (BUFx16f_ASAP7_75t_L)
    34.55  157.64 ^ clock_trunk_hub/Y (BUFx16f_ASAP7_75t_L)
    39.16  196.80 ^ clock_trunk_east_1/Y (BUFx16f_ASAP7_75t_L)

So the hub was reached at 158 ps against the 85 ps that the specification
budgets for the mux and the whole trunk, and one trunk buffer in the west arm
(north_2) had no load. The third run put one buffer just east of the mux,
dropped west_2, removed trunk buffers left without loads, and let the tree
builder form clusters of 30 sinks. Clusters of 30 cut the deepest subtree by a
level and brought the mean insertion to 465 ps, but the latest ``gate_xbar``
sink then arrived at 613 ps and the skew in that region rose to 167 ps. Which
sinks were late was not examined. That run was stopped after padding. The fourth run keeps the
shorter trunk and the stock cluster size, and is the checkpoint. The second
run had ended with the same setup miss (-201.5 ps) and hold at +3.7 ps after
8,107 hold buffers.

Results
-------

Insertion is the late arrival at the slow corner (0.63 V, 5% derate), read at
every register and SRAM clock pin. Skew here is the spread of those arrivals,
which is wider than the launch and capture skew that ``report_clock_skew``
gives.

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - run 2 after padding (ps)
     - run 4 after padding (ps)
     - run 4 skew (ps)
   * - ``gate_fetch``
     - 4,462
     - 481 to 540
     - 457 to 516
     - 59
   * - ``gate_lane[0]``
     - 466
     - 481 to 529
     - 470 to 518
     - 48
   * - ``gate_lane[1]``
     - 436
     - 485 to 506
     - 478 to 499
     - 21
   * - ``gate_lane[2]``
     - 436
     - 491 to 502
     - 472 to 484
     - 11
   * - ``gate_lane[3]``
     - 436
     - 497 to 502
     - 475 to 479
     - 5
   * - ``gate_xbar``
     - 4,345
     - 474 to 562
     - 469 to 556
     - 87
   * - free tree
     - 1,671
     - 480 to 501
     - 467 to 487
     - 20
   * - ``clk_core``, all
     - 12,252
     - 474 to 562, mean 495
     - 457 to 556, mean 481
     - 99
   * - ``clk_fab``
     - 2,836
     - mean 488
     - mean 488
     - 15
   * - ``clk_reg``
     - 93
     - 194 to 214
     - 194 to 214
     - 20

After padding, setup repair and hold repair at both corners:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - place-3, slow, ideal clocks
     - -2.4
     - -23
     - -14.5 (fast)
     -
   * - cts-1, slow, before repair
     - -223.7
     - -5771
     - -60.8
     - -132524
   * - cts-1, fast, before repair
     - +18.3
     - 0
     - -74.1
     - -105373
   * - cts-1, slow, after repair
     - -214.8
     - -214.8
     - +2.7
     - 0
   * - cts-1, fast, after repair
     - +20.9
     - 0
     - +3.2
     - 0

The worst ``clk_core`` endpoint after repair is
``fetch_core.push_addr[29]`` at +0.04 ps. The only setup miss is the scan
input path described below. Enable slack per gate at the slow corner:

.. list-table::
   :header-rows: 1

   * - gate
     - enable slack (ps)
   * - ``gate_fetch``
     - 325.6
   * - ``gate_lane[0]``
     - 435.6
   * - ``gate_lane[1]``
     - 449.4
   * - ``gate_lane[2]``
     - 462.6
   * - ``gate_lane[3]``
     - 482.1
   * - ``gate_xbar``
     - 412.7

``report_clock_skew`` shows why the enable paths are short: the gate's clock
pin is early by the depth of its subtree::

    473.11 source latency fetch_core.enable$_DFF_P_/CLK ^
   -171.37 target latency gate_fetch.icg/CLK ^

Cells added: 7 trunk buffers, 7 free-tree tap buffers, 2,102 tree buffers,
1,376 dummy loads placed by the tree builder, 114 pad buffers on the
``clk_core`` taps and 15 on ``clk_fab``, 43 setup repair buffers and 7,932 hold
buffers. Cell area rose from 15,701 to 16,857 um2.

Findings
--------

- Insertion misses the 350 ps target by about 200 ps and skew misses 80 ps by
  about 20 ps. The deepest subtrees are ``gate_fetch`` and ``gate_xbar``,
  because their 4,462 and 4,345 registers are spread over most of the die
  (``gate_fetch`` from x = 2 to 209 um and y = 1 to 161 um). The specification
  places ``config_regs`` near the hub and the read-out under the banks, and the
  placement does not hold them there, since it has no regions. Six levels of
  buffers under ``gate_fetch`` take about 270 ps at the slow corner, where the
  specification budgets 240. Grouping the gated units by placement region, or
  a second gate per large region, is a change to the architecture and was not
  tried.
- The mux and the trunk take about 145 ps to the hub and 185 ps to the first
  buffer of the east branch, against 85 ps budgeted for both.
- The SRAM clock pins are the latest sinks of ``gate_xbar`` (up to 556 ps) on
  the leaf nets of their neighbour registers. In the second run the latest
  register of that region was 15 ps earlier than the latest SRAM.
- Padding raises every subtree to the deepest one, so the large insertion
  costs hold. Hold repair inserted 7,932 buffers for 5,144 endpoints
  (the closest after repair are scan inputs), and the tree builder added 1,376 dummy loads, which
  ``-dont_use_dummy_load`` would avoid at some cost in skew.
- The one remaining setup miss is a constraint problem, not a tree problem:
  ``scan_in[0]`` is timed against ``clk_core`` at the reference register and
  reaches ``reg_rdata_register[24]/SI``, a ``clk_reg`` register, under the
  ``set_max_delay 909`` that is meant for the register port's crossing (the
  second run's database, timed again)::

      450.00  943.08 ^ input external delay
       45.04  988.12 ^ scan_in[0] (in)
       32.04 1020.15 ^ wire12226/Y (BUFx16f_ASAP7_75t_SL)
       39.65 1059.81 ^ reg_rdata_register[24]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
      -183.75   slack (VIOLATED)

- ``clk_fab`` is matched to the mean of all ``clk_core`` sinks (488 against
  481 ps), not at the crossing registers one by one.
- The script stops when a gate's enable is not a register behind one
  inverter. On a copy of the placed database with ``gate_xbar``'s inverter
  fed from ``scan_en`` it ended with exit status 1::

      Error: cts.tcl, 168 gate_xbar.icg: enable is not driven by a register through an inverter

  That check was made explicit after the fourth run; the run itself used the
  same script without it.
- The NDR of double width and spacing on M6 and M7 is assigned to the trunk
  nets, but nothing is routed yet, so it is not checked.

Not checked here: routing, clock slew at each clock pin, the gated share after
the tree, and the scan shift mode, which the stage does not time. Figures rest
on the SRAM's single typical view, so they are estimates.
