// Port control of one bank: bank operations, projection writes and the SRAM.
module bank_ctrl (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,

    // BANK OPERATION
    input  logic        op_valid,
    input  logic        op_write,       // 1 scrub, 0 read
    input  logic [7:0]  op_addr,

    // PROJECTION WRITE
    input  logic        wr_valid,
    input  logic [7:0]  wr_addr,
    input  logic [33:0] wr_data,

    // READ DATA
    output logic [33:0] rd_data
);

    logic        hold_valid;
    logic [7:0]  hold_addr;
    logic [33:0] hold_data;

    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_addr;
    logic [33:0] bank_data;
    logic        memory_clock;

    // HOLD BUFFER
    // A projection write that meets a bank operation waits here and leaves at the first
    // edge without one. The crossbar launches no write in the cycle after a bank
    // operation, so a held write never meets a second projection write.
    always_ff @(posedge clock) begin
        if (reset) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= op_valid & (hold_valid | wr_valid);
        end
    end

    always_ff @(posedge clock) begin
        if (!hold_valid) begin
            hold_addr <= wr_addr;
            hold_data <= wr_data;
        end
    end

    // BANK-END REGISTER
    // Bank operations first, then the held write, then the crossbar's write.
    always_ff @(posedge clock) begin
        if (reset) begin
            bank_enable <= 1'b0;
        end else begin
            bank_enable <= op_valid | hold_valid | wr_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (op_valid) begin
            bank_write <= op_write;
            bank_addr  <= op_addr;
            bank_data  <= '0;
        end else if (hold_valid) begin
            bank_write <= 1'b1;
            bank_addr  <= hold_addr;
            bank_data  <= hold_data;
        end else begin
            bank_write <= 1'b1;
            bank_addr  <= wr_addr;
            bank_data  <= wr_data;
        end
    end

    // SRAM CLOCK GATE
    // The SRAM's clock runs only at edges where it is enabled, because its model charges
    // every clock edge whatever its enable. The enable is the bank-end register itself.
    clock_gate memory_gate (
        .clock_in   (clock),
        .enable     (bank_enable),
        .test_enable(test_enable),
        .clock_out  (memory_clock)
    );

    // SRAM
    sram_256x34 memory (
        .clock        (memory_clock),
        .chip_enable  (bank_enable),
        .write_enable (bank_write),
        .address      (bank_addr),
        .write_data   (bank_data),
        .read_data    (rd_data)
    );

endmodule
