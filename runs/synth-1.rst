synth-1: cell count and the choice of LANES
===========================================

The first synthesis of the whole RTL at eight lanes, and the counts after the
lane and crossbar rework that followed it. Counts are from Yosys with ABC at
909 ps on the slow LVT libraries, without ABC's fanout buffers, which the
floorplan removes.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - largest units
   * - first full RTL (place-1)
     - 89,300
     - 15,394
     - lanes 8 x 4,623, crossbar 13,045
   * - shared scale table, pipelined crossbar (place-3)
     - 77,400
     - 15,167
     - lanes 8 x 2,557 plus the scale table 3,798, crossbar 13,132

The plan counts about 52,000 placed cells and about 11,000 flops. The flops
over the plan are in the crossbar's nine-group skid buffer (3,648 flops), the
six-beat fetch buffer in ``clk_fab`` (2,784) and the lanes' product registers.
ASAP7 has no flop with an enable, so every held register also costs a mux.

LANES stays at 8. A pass is 192 entries, so six lanes need 32 cycles per pass
against the goal of 30, and the workload run measures 25.15 cycles per pass at
eight. Ten lanes would add about 5,000 cells. The count over the plan is listed
as open in ``signoff/pending`` under ``placed_size``. The next steps are the
skid buffer's width and depth and the setup registers' write muxes.
