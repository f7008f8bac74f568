// Top-level testbench with the clock gate checks added.
module gate_bench;

  bojnurd_tb bench ();

  gate_checker gates (
    .clk_core      (bench.clk_core),
    .clk_fab       (bench.clk_fab),
    .rst_core_n    (bench.rst_core_n),
    .fab_req_valid (bench.fab_req_valid),
    .fab_rsp_valid (bench.fab_rsp_valid),
    .fab_rsp_ready (bench.fab_rsp_ready),
    .prog_valid    (bench.prog_valid),
    .rd_req_valid  (bench.rd_req_valid),
    .rd_req_ready  (bench.rd_req_ready),
    .rd_rsp_valid  (bench.rd_rsp_valid),
    .reg_req       (bench.reg_req),
    .reg_ack       (bench.reg_ack)
  );

endmodule
