// One 256x34 bank SRAM behind a wrapper.
module sram_256x34 (
    input  logic        clock,
    input  logic        chip_enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [33:0] write_data,
    output logic [33:0] read_data
);

    fakeram7_256x34 macro (
        .clk     (clock),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
