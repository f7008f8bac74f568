// Tag check and formatting of read returns.
module readout (
    input  logic             clock,
    input  logic             reset,

    // BANK OPERATION
    input  logic             op_valid,
    input  logic             op_write,
    input  logic [1:0]       op_core,
    input  logic [2:0]       op_gen,

    // BANK READ DATA
    input  logic [7:0][33:0] rd_data,

    // READ RETURN
    output logic             rd_rsp_valid,
    output logic [1:0]       rd_rsp_core,
    output logic [255:0]     rd_rsp_data
);

    logic [2:0]       read_valid;   // edges 3, 4 and 5
    logic [2:0][1:0]  read_core;
    logic [2:0][2:0]  read_gen;
    logic [7:0][33:0] entry;
    logic [7:0]       entry_valid;

    // OPERATION PIPELINE
    always_ff @(posedge clock) begin
        if (reset) begin
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[1:0], op_valid & ~op_write};
        end
    end

    always_ff @(posedge clock) begin
        read_core <= {read_core[1:0], op_core};
        read_gen  <= {read_gen[1:0], op_gen};
    end

    // DATA REGISTER
    always_ff @(posedge clock) begin
        entry <= rd_data;
    end

    // TAG AND DISTANCE CHECK
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            entry_valid[bank] = read_valid[2] & (entry[bank][33:31] == read_gen[2]) & (entry[bank][30:26] != 5'd0);
        end
    end

    // RETURN REGISTER
    always_ff @(posedge clock) begin
        if (reset) begin
            rd_rsp_valid <= 1'b0;
        end else begin
            rd_rsp_valid <= read_valid[2];
        end
    end

    always_ff @(posedge clock) begin
        rd_rsp_core <= read_valid[2] ? read_core[2] : 2'd0;
        for (int bank = 0; bank < 8; bank++) begin
            rd_rsp_data[32*bank +: 32] <= entry_valid[bank] ? {1'b1, entry[bank][30:0]} : 32'd0;
        end
    end

endmodule
