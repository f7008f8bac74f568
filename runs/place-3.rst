place-3: placement after the crossbar was pipelined
===================================================

The RTL with the crossbar's conflict resolution and the lane's third stage
pipelined (see place-1), and with the floorplan change of place-2. Synthesis
gave 116,309 cells, of which 38,948 are ABC buffers that the floorplan removes,
and 15,167 flops. The die is 218.6 x 164.2 um and the eight SRAMs stand in four
pairs back to back, from 106.1 um (0.49W) to the east end. The power grid
built without a channel warning.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core WNS (ps)
     - TNS (ps)
     - clk_fab WNS (ps)
     - clk_reg WNS (ps)
   * - place-1, detailed placement
     - -709
     - -37952
     - +330
     - +616
   * - place-3, global placement
     - -143
     - -3883
     -
     -
   * - place-3, detailed placement
     - -2.4
     - -23
     - +298
     - +616

The worst endpoint is ``crossbar.buffer_last_round[0][24]``::

    [INFO RSZ-0094] Found 79 endpoints with setup violations.
    [INFO RSZ-0051] Resized 287 instances: 46 up, 0 up match, 0 down, 241 VT
    crossbar.buffer_last_round[0][24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  858.39  860.76   -2.37 (VIOLATED)

SLVT is 0.3% of 81,329 cells. The floorplan check passes with 54.6% utilization
of the L, 16 chains (twelve of 1,020 or 1,021 clk_core flops, three of 944 or
945 clk_fab flops, one of 91 clk_reg flops), and ``make ci-checks`` passes in
both modes.

Not checked here: hold (-14.5 ps at the fast corner with ideal clocks, left to
the clock tree stage), the clock tree, routing and DRC. Figures rest on the
SRAM's single typical view, so they are estimates.
