// Fetch channel on the fabric clock: request issue and the six-beat response buffer.
module fetch_fab (
    input  logic             clock,
    input  logic             reset,
    input  logic             core_reset_n,      // core reset synchronizer output

    // FETCH CHANNEL
    output logic             request_valid,
    output logic [33:0]      request_addr,
    input  logic             fab_req_ready,
    input  logic             fab_rsp_valid,
    input  logic [511:0]     fab_rsp_data,
    output logic             response_ready,

    // CORE SIDE
    // Core registers are read here and these registers are read by the core as plain
    // synchronous paths, both clocks coming from one PLL with aligned edges.
    input  logic             push_valid,
    input  logic             push_toggle,       // flipped for every new request
    input  logic [33:0]      push_addr,
    output logic             taken_toggle,
    output logic             alive,             // low from the fabric clock's reset until it ends
    output logic [5:0][511:0] beat,
    output logic [2:0]       write_index,
    output logic             write_lap,
    input  logic [2:0]       free_index,
    input  logic             free_lap
);

    logic core_running;

    sync_cell core_reset_sync (
        .clock   (clock),
        .data_in (core_reset_n),
        .data_out(core_running)
    );

    always_ff @(posedge clock) begin
        if (reset) begin
            alive <= 1'b0;
        end else begin
            alive <= 1'b1;
        end
    end

    // OUTSTANDING REQUESTS
    // Responses carry no tag. After a core reset every response owed at that time is
    // taken and dropped before a new request is issued.
    logic [4:0] outstanding;
    logic       request_transfer;
    logic       response_transfer;
    logic       discard;

    assign request_transfer  = request_valid & fab_req_ready;
    assign response_transfer = fab_rsp_valid & response_ready;

    always_ff @(posedge clock) begin
        if (reset) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + 5'(request_transfer) - 5'(response_transfer);
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            discard <= 1'b0;
        end else if (!core_running) begin
            discard <= 1'b1;
        end else if ((outstanding == 5'(response_transfer)) & !request_valid) begin
            discard <= 1'b0;
        end
    end

    // REQUEST ISSUE
    logic load;

    assign load = push_valid & (push_toggle != taken_toggle) & core_running & !discard
                & (!request_valid | fab_req_ready) & ((outstanding + 5'(request_valid)) < 5'd16);

    always_ff @(posedge clock) begin
        if (reset) begin
            request_valid <= 1'b0;
            taken_toggle  <= 1'b0;
        end else begin
            if (load) begin
                request_valid <= 1'b1;
                taken_toggle  <= push_toggle;
            end else if (request_transfer) begin
                request_valid <= 1'b0;
            end
            if (!core_running) begin
                taken_toggle <= 1'b0;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (load) begin
            request_addr <= push_addr;
        end
    end

    // RESPONSE BUFFER
    logic       store;
    logic [2:0] occupied;

    assign store    = response_transfer & core_running & !discard;
    assign occupied = (write_lap == free_lap) ? (write_index - free_index) : (write_index + 3'd6 - free_index);

    always_ff @(posedge clock) begin
        if (reset | !core_running) begin
            write_index <= '0;
            write_lap   <= 1'b0;
        end else if (store) begin
            write_index <= (write_index == 3'd5) ? 3'd0 : write_index + 3'd1;
            write_lap   <= write_lap ^ (write_index == 3'd5);
        end
    end

    always_ff @(posedge clock) begin
        for (int entry = 0; entry < 6; entry++) begin
            if (store & (write_index == 3'(entry))) begin
                beat[entry] <= fab_rsp_data;
            end
        end
    end

    // Ready from registered state only: with two entries free, the beat taken in the
    // cycle that ready falls still fits.
    always_ff @(posedge clock) begin
        if (reset) begin
            response_ready <= 1'b0;
        end else begin
            response_ready <= core_running & (discard | (occupied <= 3'd4));
        end
    end

endmodule
