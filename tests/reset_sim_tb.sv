// Four-state reset check: no control output of bojnurd is unknown once the resets have acted.
`timescale 1ps/1ps
module reset_sim_tb;

    logic clk_core = 1'b0;
    logic clk_fab = 1'b0;
    logic clk_reg = 1'b0;
    logic scan_clk = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fab_n = 1'b0;
    logic rst_reg_n = 1'b0;

    logic          fab_req_valid;
    logic [33:0]   fab_req_addr;
    logic          fab_rsp_ready;
    logic          rd_rsp_valid;
    logic [1:0]    rd_rsp_core;
    logic [255:0]  rd_rsp_data;
    logic [3:0]    rd_req_ready;
    logic          reg_ack;
    logic [31:0]   reg_rdata;
    logic [15:0]   scan_out;

    integer errors = 0;
    integer cycles = 0;
    logic checking = 1'b0;

    bojnurd dut (
        .clk_core      (clk_core),
        .clk_fab       (clk_fab),
        .clk_reg       (clk_reg),
        .scan_clk      (scan_clk),
        .rst_core_n    (rst_core_n),
        .rst_fab_n     (rst_fab_n),
        .rst_reg_n     (rst_reg_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .fab_req_valid (fab_req_valid),
        .fab_req_ready (1'b0),
        .fab_req_addr  (fab_req_addr),
        .fab_rsp_valid (1'b0),
        .fab_rsp_ready (fab_rsp_ready),
        .fab_rsp_data  (512'h0),
        .prog_valid    (4'h0),
        .prog_frame    (32'h0),
        .prog_sb       (52'h0),
        .rd_req_valid  (4'h0),
        .rd_req_ready  (rd_req_ready),
        .rd_req_region (52'h0),
        .rd_req_row    (12'h0),
        .rd_rsp_valid  (rd_rsp_valid),
        .rd_rsp_core   (rd_rsp_core),
        .rd_rsp_data   (rd_rsp_data),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (16'h0),
        .reg_wdata     (32'h0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata)
    );

    // CLOCKS
    always #454.5 clk_core = !clk_core;
    always #909 clk_fab = !clk_fab;
    initial begin
        #1234;
        forever #5000 clk_reg = !clk_reg;
    end

    // RESETS AT THEIR MINIMUM LENGTH
    initial begin
        #20000;
        rst_fab_n = 1'b1;
        #30000;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        #30000;
        checking = 1'b1;
        #300000;
        if (cycles == 0) begin
            $display("RESET_SIM FAIL: no cycle was checked");
        end else if (errors == 0) begin
            $display("RESET_SIM PASS: %0d cycles checked", cycles);
        end else begin
            $display("RESET_SIM FAIL: %0d unknown control outputs", errors);
        end
        $finish;
    end

    // CONTROL OUTPUTS
    always @(negedge clk_core) begin
        if (checking) begin
            cycles = cycles + 1;
            if ((^{fab_req_valid, fab_rsp_ready, rd_req_ready, rd_rsp_valid, rd_rsp_core, reg_ack}) === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("unknown at %0t: fab_req_valid=%b fab_rsp_ready=%b rd_req_ready=%b rd_rsp_valid=%b rd_rsp_core=%b reg_ack=%b",
                             $time, fab_req_valid, fab_rsp_ready, rd_req_ready, rd_rsp_valid, rd_rsp_core, reg_ack);
                end
            end
        end
    end

endmodule
