// Next and active frame setup of every core, status, and the core side of the register port.
module config_regs #(
    parameter int LANES = 8
) (
    input  logic                  clock,
    input  logic                  reset,

    // REGISTER ACCESS
    input  logic                  access_request,     // synchronized, held until acknowledged
    input  logic                  access_write,
    input  logic [15:0]           access_address,
    input  logic [31:0]           access_wdata,
    output logic                  access_ack,
    output logic [31:0]           access_rdata,

    // FRAMES
    input  logic [3:0]            reported_valid,
    input  logic [3:0][7:0]       reported_frame,
    input  logic                  scrub_done,
    output logic                  busy,

    // ACTIVE SETUP
    output logic [3:0]            active_valid,
    output logic [3:0][7:0]       active_frame,
    output logic [3:0]            active_superblock_128,
    output logic [3:0][1:0]       active_sources,
    output logic [3:0][9:0]       active_cols8,
    output logic [3:0][9:0]       active_rows8,
    output logic [3:0][6:0]       active_last_col,
    output logic [3:0][6:0]       active_last_row,
    output logic [3:0][2:0][1:0]  active_producer,
    output logic [3:0][2:0][7:0]  active_producer_frame,
    output logic [3:0][2:0][5:0]  active_num,
    output logic [3:0][2:0]       active_sub,
    output logic [3:0][2:0][31:0] active_base,
    output logic [3:0][2:0][34:0] active_dist
);

    // NEXT SETUP
    logic [3:0][7:0]       next_frame;
    logic [3:0]            next_superblock_128;
    logic [3:0][1:0]       next_sources;
    logic [3:0][9:0]       next_cols8;
    logic [3:0][9:0]       next_rows8;
    logic [3:0][2:0][1:0]  next_producer;
    logic [3:0][2:0][7:0]  next_producer_frame;
    logic [3:0][2:0][5:0]  next_num;
    logic [3:0][2:0]       next_sub;
    logic [3:0][2:0][31:0] next_base;
    logic [3:0][2:0][34:0] next_dist;
    logic [3:0]            next_pending;

    // ACCESS CAPTURE
    // Address and data come from the register clock and are stable while the request is
    // high. They are captured one cycle before use.
    logic        captured;
    logic        captured_write;
    logic [15:0] captured_address;
    logic [31:0] captured_wdata;
    logic        perform;

    assign perform = access_request & captured & !access_ack;

    always_ff @(posedge clock) begin
        if (reset) begin
            captured   <= 1'b0;
            access_ack <= 1'b0;
        end else if (!access_request) begin
            captured   <= 1'b0;
            access_ack <= 1'b0;
        end else if (!captured) begin
            captured <= 1'b1;
        end else if (!access_ack) begin
            access_ack <= 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (access_request & !captured) begin
            captured_write   <= access_write;
            captured_address <= access_address;
            captured_wdata   <= access_wdata;
        end
    end

    // DECODE
    logic       setup_space;
    logic [1:0] setup_core;
    logic       setup_active;
    logic [3:0] setup_offset;

    assign setup_space  = (captured_address[15:10] == 6'b000100) & (captured_address[6:4] == 3'd0);
    assign setup_core   = captured_address[9:8];
    assign setup_active = captured_address[7];
    assign setup_offset = captured_address[3:0];

    // ACTIVATION
    logic [3:0] activate;

    always_comb begin
        for (int core = 0; core < 4; core++) begin
            activate[core] = next_pending[core] & reported_valid[core] & (next_frame[core] == reported_frame[core]);
        end
    end

    assign busy = (access_request ? !access_ack : (captured | access_ack)) | (|activate);

    // SETUP REGISTERS
    always_ff @(posedge clock) begin
        if (reset) begin
            next_pending <= '0;
            active_valid <= '0;
        end else begin
            for (int core = 0; core < 4; core++) begin
                if (activate[core]) begin
                    next_pending[core] <= 1'b0;
                    active_valid[core] <= 1'b1;
                end
            end
            if (perform & captured_write & setup_space & !setup_active & (setup_offset == 4'd0)) begin
                next_pending[setup_core] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int core = 0; core < 4; core++) begin
            if (activate[core]) begin
                active_frame[core]          <= next_frame[core];
                active_superblock_128[core] <= next_superblock_128[core];
                active_sources[core]        <= next_sources[core];
                active_cols8[core]          <= next_cols8[core];
                active_rows8[core]          <= next_rows8[core];
                active_last_col[core]       <= 7'((next_cols8[core] - 10'd1) >> 3);
                active_last_row[core]       <= 7'((next_rows8[core] - 10'd1) >> 3);
                active_producer[core]       <= next_producer[core];
                active_producer_frame[core] <= next_producer_frame[core];
                active_num[core]            <= next_num[core];
                active_sub[core]            <= next_sub[core];
                active_base[core]           <= next_base[core];
                active_dist[core]           <= next_dist[core];
            end
        end
    end

    for (genvar core = 0; core < 4; core++) begin : next_write
        logic write;

        assign write = perform & captured_write & setup_space & !setup_active & (setup_core == 2'(core));

        always_ff @(posedge clock) begin
            if (write & (setup_offset == 4'd0)) begin
                next_frame[core]          <= captured_wdata[7:0];
                next_superblock_128[core] <= captured_wdata[8];
                next_sources[core]        <= captured_wdata[10:9];
            end
            if (write & (setup_offset == 4'd1)) begin
                next_cols8[core] <= captured_wdata[9:0];
                next_rows8[core] <= captured_wdata[25:16];
            end
        end

        for (genvar source = 0; source < 3; source++) begin : next_source
            always_ff @(posedge clock) begin
                if (write & (setup_offset == 4'(4 + 4 * source))) begin
                    next_producer[core][source]       <= captured_wdata[1:0];
                    next_producer_frame[core][source] <= captured_wdata[15:8];
                    next_num[core][source]            <= captured_wdata[21:16];
                    next_sub[core][source]            <= captured_wdata[24];
                end
                if (write & (setup_offset == 4'(5 + 4 * source))) begin
                    next_base[core][source] <= captured_wdata;
                end
                if (write & (setup_offset == 4'(6 + 4 * source))) begin
                    next_dist[core][source][29:0] <= captured_wdata[29:0];
                end
                if (write & (setup_offset == 4'(7 + 4 * source))) begin
                    next_dist[core][source][34:30] <= captured_wdata[4:0];
                end
            end
        end
    end

    // READ DATA
    logic [7:0]        read_frame;
    logic              read_superblock_128;
    logic [1:0]        read_sources;
    logic              read_flag;
    logic [9:0]        read_cols8;
    logic [9:0]        read_rows8;
    logic [2:0][1:0]   read_producer;
    logic [2:0][7:0]   read_producer_frame;
    logic [2:0][5:0]   read_num;
    logic [2:0]        read_sub;
    logic [2:0][31:0]  read_base;
    logic [2:0][34:0]  read_dist;
    logic [15:0][31:0] read_word;           // by offset, unmapped offsets reading 0
    logic [31:0]       read_value;

    assign read_frame          = setup_active ? active_frame[setup_core] : next_frame[setup_core];
    assign read_superblock_128 = setup_active ? active_superblock_128[setup_core] : next_superblock_128[setup_core];
    assign read_sources        = setup_active ? active_sources[setup_core] : next_sources[setup_core];
    assign read_flag           = setup_active ? active_valid[setup_core] : next_pending[setup_core];
    assign read_cols8          = setup_active ? active_cols8[setup_core] : next_cols8[setup_core];
    assign read_rows8          = setup_active ? active_rows8[setup_core] : next_rows8[setup_core];
    assign read_producer       = setup_active ? active_producer[setup_core] : next_producer[setup_core];
    assign read_producer_frame = setup_active ? active_producer_frame[setup_core] : next_producer_frame[setup_core];
    assign read_num            = setup_active ? active_num[setup_core] : next_num[setup_core];
    assign read_sub            = setup_active ? active_sub[setup_core] : next_sub[setup_core];
    assign read_base           = setup_active ? active_base[setup_core] : next_base[setup_core];
    assign read_dist           = setup_active ? active_dist[setup_core] : next_dist[setup_core];

    assign read_word[0] = {read_flag, 20'd0, read_sources, read_superblock_128, read_frame};
    assign read_word[1] = {6'd0, read_rows8, 6'd0, read_cols8};
    assign read_word[2] = '0;
    assign read_word[3] = '0;

    for (genvar source = 0; source < 3; source++) begin : read_source
        assign read_word[4 + 4 * source] = {7'd0, read_sub[source], 2'd0, read_num[source], read_producer_frame[source], 6'd0, read_producer[source]};
        assign read_word[5 + 4 * source] = read_base[source];
        assign read_word[6 + 4 * source] = {2'd0, read_dist[source][29:0]};
        assign read_word[7 + 4 * source] = {27'd0, read_dist[source][34:30]};
    end

    always_comb begin
        read_value = '0;
        if (captured_address == 16'h0000) begin
            read_value = {16'd0, 8'd8, 4'd4, 4'(LANES)};
        end
        if (captured_address == 16'h0001) begin
            read_value = {20'd0, next_pending, active_valid, 3'd0, scrub_done};
        end
        if (setup_space) begin
            read_value = read_word[setup_offset];
        end
    end

    always_ff @(posedge clock) begin
        if (perform) begin
            access_rdata <= captured_write ? 32'd0 : read_value;
        end
    end

endmodule
