// Scan shift check: a random pattern flushed through every chain of the netlist.
`timescale 1ps/1ps
module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int SCAN_HALF_PERIOD = 5000;

    logic scan_clk = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fab_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    bojnurd dut (
        .clk_core      (1'b0),
        .clk_fab       (1'b0),
        .clk_reg       (1'b0),
        .scan_clk      (scan_clk),
        .rst_core_n    (rst_core_n),
        .rst_fab_n     (rst_fab_n),
        .rst_reg_n     (rst_reg_n),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .fab_req_valid (),
        .fab_req_ready (1'b0),
        .fab_req_addr  (),
        .fab_rsp_valid (1'b0),
        .fab_rsp_ready (),
        .fab_rsp_data  (512'h0),
        .prog_valid    (4'h0),
        .prog_frame    (32'h0),
        .prog_sb       (52'h0),
        .rd_req_valid  (4'h0),
        .rd_req_ready  (),
        .rd_req_region (52'h0),
        .rd_req_row    (12'h0),
        .rd_rsp_valid  (),
        .rd_rsp_core   (),
        .rd_rsp_data   (),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (16'h0),
        .reg_wdata     (32'h0),
        .reg_ack       (),
        .reg_rdata     ()
    );

    always #SCAN_HALF_PERIOD scan_clk = !scan_clk;

    // CHAIN TABLE
    // One line per chain from the netlist trace: index, length in the chain
    // list, traced length, polarity, and 1 if the trace matched the list.
    int chain_length [CHAINS];
    int traced_length [CHAINS];
    int polarity [CHAINS];
    int traced [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int longest = 0;

    function automatic bit read_chains();
        string path;
        int file;
        int chain_index;
        int listed_length;
        int length_found;
        int inversion;
        int ok;
        int lines = 0;

        if (!$value$plusargs("chains=%s", path)) begin
            $display("error: no +chains= file given");
            return 0;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("error: cannot open %s", path);
            return 0;
        end
        while ($fscanf(file, "%d %d %d %d %d\n", chain_index, listed_length, length_found, inversion, ok) == 5) begin
            if (chain_index >= 0 && chain_index < CHAINS) begin
                chain_length[chain_index] = listed_length;
                traced_length[chain_index] = length_found;
                polarity[chain_index] = inversion;
                traced[chain_index] = ok;
                lines++;
            end
        end
        $fclose(file);
        if (lines != CHAINS) begin
            $display("error: %s holds %0d chains, expected %0d", path, lines, CHAINS);
            return 0;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_length[chain] < 1) begin
                $display("error: chain %0d has no length", chain);
                return 0;
            end
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        return 1;
    endfunction

    // SHIFT
    // Scan inputs change and outputs are sampled at the falling edge. After
    // edge number E the output of a chain of length L shows the bit shifted in
    // at edge E - L + 1, which is pattern[E - L].
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] shifted_in;
    logic [CHAINS-1:0] inverted;
    logic expected;
    int total;
    integer seed = 1;
    int failed = 0;
    string verdict;

    initial begin
        if (!read_chains()) begin
            $display("SCAN_SHIFT FAIL");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            inverted[chain] = polarity[chain] != 0;
        end
        total = 2 * longest + 64;
        pattern = new[total];
        for (int edge_number = 0; edge_number < total; edge_number++) begin
            pattern[edge_number] = $random(seed);
        end

        // Resets held for 10 cycles, then 4 cycles for the synchronizers
        repeat (10) @(negedge scan_clk);
        rst_core_n = 1'b1;
        rst_fab_n = 1'b1;
        rst_reg_n = 1'b1;
        repeat (4) @(negedge scan_clk);

        for (int edge_number = 0; edge_number <= total; edge_number++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_number >= chain_length[chain]) begin
                    shifted_in = pattern[edge_number - chain_length[chain]];
                    expected = shifted_in[chain] ^ inverted[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3) begin
                            $display("mismatch chain %0d edge %0d: scan_out %b, expected %b", chain, edge_number,
                                     scan_out[chain], expected);
                        end
                    end
                end
            end
            if (edge_number < total) begin
                scan_in = pattern[edge_number];
            end
            @(negedge scan_clk);
        end

        // RESULTS
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && compared[chain] > 0 && traced[chain]) begin
                verdict = "ok";
            end else begin
                verdict = "FAIL";
                failed++;
            end
            $display("chain %0d length %0d traced %0d polarity %0d compared %0d mismatches %0d %s", chain,
                     chain_length[chain], traced_length[chain], polarity[chain], compared[chain], mismatches[chain],
                     verdict);
        end
        if (failed == 0) begin
            $display("SCAN_SHIFT PASS");
        end else begin
            $display("SCAN_SHIFT FAIL");
        end
        $finish;
    end

endmodule
