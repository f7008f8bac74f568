place-1: first placement of the full RTL
========================================

The first run of the flow on the complete RTL, from synthesis through detailed
placement, with the functional constraints at the slow corner, ideal clocks and
placement parasitics. It was stopped at placement, so there is no clock tree,
routing or DRC figure.

Synthesis and floorplan
-----------------------

Yosys mapped 128,491 cells (17,929 um2 with the SRAMs), of which 39,120 are
ABC's BUFx2 fanout buffers. The floorplan removes them and sizes the die from
what is left::

    [INFO RSZ-0026] Removed 39142 buffers.
    scan flops: 15394
    cells 13273 um2, macros 3000 um2, die 225.936 x 169.560 um

Without buffers the netlist holds about 89,000 cells and 15,394 flops, against
the plan's 52,000 placed cells and about 11,000 flops. The die is 226 x 170 um
in place of the first estimate of 186 x 139 um. The floorplan check reads 55.2%
utilization of the L after taps and repair.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core WNS (ps)
     - TNS (ps)
     - clk_fab WNS (ps)
     - clk_reg WNS (ps)
   * - global placement
     - -1053
     - -58442
     -
     -
   * - detailed placement
     - -709
     - -37952
     - +330
     - +616

The clock crossings and reset bounds have at least 400 ps of slack. Repair
stopped with::

    [INFO RSZ-0051] Resized 1771 instances: 86 up, 0 up match, 0 down, 1685 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

SLVT is 1.7% of the cells. The violations are logic depth in the RTL, not
placement:

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack (ps)
     - cells on the path
     - startpoint
   * - ``crossbar.count``, ``written``, ``done_slot``, ``credit_return``
     - -709
     - 51
     - ``crossbar.arrival[304]``
   * - ``crossbar.buffer_last_round``
     - -561
     - 45
     - ``crossbar.arrival[304]``
   * - ``projection[7].lane.stage3_keep``
     - -384
     - 35
     - ``projection[7].lane.stage2_col_product[37]``
   * - ``fetch_core.push_addr``
     - -180
     - 36
     - ``fetch_core.current_valid``
   * - ``request_ready``, ``banks[0].control.op_addr``, ``scoreboard``
     - -8 to -2
     - 21 to 25
     - ``scoreboard.buffer_head``

Fix: the crossbar's conflict resolution and the lane's third stage need
another pipeline stage each, and ``fetch_core.push_addr`` needs its address sum
registered. The scoreboard paths are within reach of repair after the clock
tree. The flow itself was left unchanged.

Not checked: hold (-14.6 ps at the fast corner with ideal clocks, repaired after
the clock tree), routing, and shift mode timing beyond ``make ci-checks``.
