// Register host side of the four-phase handshake into the core clock.
module reg_port (
    input  logic        clock,
    input  logic        reset,
    input  logic        core_reset_n,       // core reset synchronizer output

    // HOST
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        ack,
    output logic [31:0] rdata,

    // CORE SIDE
    output logic        access_request,
    output logic        access_write,
    output logic [15:0] access_address,
    output logic [31:0] access_wdata,
    input  logic        access_ack,
    input  logic [31:0] access_rdata        // stable while access_ack is high
);

    logic core_running;
    logic core_ack;

    sync_cell core_reset_sync (
        .clock   (clock),
        .data_in (core_reset_n),
        .data_out(core_running)
    );

    sync_cell ack_sync (
        .clock   (clock),
        .data_in (access_ack),
        .data_out(core_ack)
    );

    // HANDSHAKE
    // The request is raised only when the core side has dropped its acknowledge, so an
    // access cut short by a reset of either side never answers the next one.
    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        ACKNOWLEDGE,
        RETURN
    } state_t;

    state_t state;

    always_ff @(posedge clock) begin
        if (reset) begin
            state          <= IDLE;
            access_request <= 1'b0;
            ack            <= 1'b0;
            rdata          <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (reg_req & !core_ack & core_running) begin
                        state          <= REQUEST;
                        access_request <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (core_ack & core_running) begin
                        state <= ACKNOWLEDGE;
                        ack   <= 1'b1;
                        rdata <= access_rdata;
                    end
                end
                ACKNOWLEDGE: begin
                    if (!reg_req) begin
                        state          <= RETURN;
                        access_request <= 1'b0;
                    end
                    if (!reg_req | !core_running) begin
                        ack   <= 1'b0;
                        rdata <= '0;
                    end
                end
                default: begin
                    if (!core_ack) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clock) begin
        if ((state == IDLE) & reg_req) begin
            access_write   <= reg_write;
            access_address <= reg_addr;
            access_wdata   <= reg_wdata;
        end
    end

endmodule
