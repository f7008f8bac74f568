// Tracks frames and progress, releases jobs, keeps the slot table and schedules bank operations.
module scoreboard #(
    parameter int LANE_PAIRS = 4
) (
    input  logic                  clock,
    input  logic                  reset,

    // PROGRESS
    input  logic [3:0]            prog_valid,
    input  logic [3:0][7:0]       prog_frame,
    input  logic [3:0][12:0]      prog_sb,

    // ACTIVE SETUP
    input  logic [3:0]            active_valid,
    input  logic [3:0][7:0]       active_frame,
    input  logic [3:0]            active_superblock_128,
    input  logic [3:0][1:0]       active_sources,
    input  logic [3:0][6:0]       active_last_col,
    input  logic [3:0][6:0]       active_last_row,
    input  logic [3:0][2:0][1:0]  active_producer,
    input  logic [3:0][2:0][7:0]  active_producer_frame,

    // REPORTED FRAMES
    output logic [3:0]            reported_valid,
    output logic [3:0][7:0]       reported_frame,
    output logic                  scrub_done,

    // JOB HAND-OFF
    output logic                  job_valid,
    output logic [1:0]            job_core,
    output logic [2:0]            job_slot,
    output logic [2:0]            job_gen,
    output logic [6:0]            job_row,
    output logic [6:0]            job_col,
    output logic [12:0]           job_region,
    input  logic                  job_take,
    input  logic                  job_done_valid,
    input  logic [1:0]            job_done_core,
    input  logic [2:0]            job_done_slot,

    // READ REQUESTS
    input  logic [3:0]            rd_req_valid,
    output logic [3:0]            request_ready,
    input  logic [3:0][12:0]      rd_req_region,
    input  logic [3:0][2:0]       rd_req_row,

    // BANK OPERATION
    input  logic                  write_waiting,    // projection write in the crossbar or a bank's hold
    output logic                  op_valid,
    output logic                  op_write,
    output logic [7:0]            op_addr,
    output logic [1:0]            op_core,
    output logic [2:0]            op_gen,

    // GATE ENABLES
    input  logic                  fetch_busy,
    output logic [LANE_PAIRS-1:0] lane_enable,
    output logic                  xbar_enable,
    output logic                  fetch_enable
);

    localparam int READ_RUN = 4;   // reads in a row before a waiting write or scrub

    function automatic logic [1:0] round_robin(logic [3:0] request, logic [1:0] last);
        round_robin = last;
        for (int offset = 4; offset >= 1; offset--) begin
            if (request[2'(last + 2'(offset))]) begin
                round_robin = 2'(last + 2'(offset));
            end
        end
    endfunction

    // PROGRESS CAPTURE
    // A report is taken at the edge that samples it, and the frame change is seen in the
    // cycle after. The frame compare works on the captured report and the frame held
    // before it, so that the report inputs go straight into registers.
    logic [3:0][12:0] reported_sb;
    logic [3:0]       report_taken;
    logic [3:0]       previous_valid;
    logic [3:0][7:0]  previous_frame;
    logic [3:0]       frame_change;

    always_ff @(posedge clock) begin
        if (reset) begin
            reported_valid <= '0;
            report_taken   <= '0;
            previous_valid <= '0;
        end else begin
            reported_valid <= reported_valid | prog_valid;
            report_taken   <= prog_valid;
            previous_valid <= reported_valid;
        end
    end

    always_ff @(posedge clock) begin
        previous_frame <= reported_frame;
        for (int core = 0; core < 4; core++) begin
            if (prog_valid[core]) begin
                reported_frame[core] <= prog_frame[core];
                reported_sb[core]    <= prog_sb[core];
            end
        end
    end

    always_comb begin
        for (int core = 0; core < 4; core++) begin
            frame_change[core] = report_taken[core] & (!previous_valid[core] | (reported_frame[core] != previous_frame[core]));
        end
    end

    // JOB GENERATORS
    logic [3:0]       advance;
    logic [3:0][6:0]  region_row;
    logic [3:0][6:0]  region_col;
    logic [3:0][12:0] region_index;
    logic [3:0][12:0] region_superblock;
    logic [3:0][12:0] superblock_needed;
    logic [3:0]       frame_finished;

    for (genvar core = 0; core < 4; core++) begin : generator
        job_generator walk (
            .clock            (clock),
            .reset            (reset),
            .restart          (frame_change[core]),
            .advance          (advance[core]),
            .superblock_128   (active_superblock_128[core]),
            .last_col         (active_last_col[core]),
            .last_row         (active_last_row[core]),
            .region_row       (region_row[core]),
            .region_col       (region_col[core]),
            .region_index     (region_index[core]),
            .superblock       (region_superblock[core]),
            .superblock_needed(superblock_needed[core]),
            .finished         (frame_finished[core])
        );
    end

    // SLOT TABLE
    logic [3:0][7:0]        slot_valid;
    logic [3:0][7:0]        slot_in_flight;
    logic [3:0][7:0]        slot_stale;         // reported frame changed since allocation
    logic [3:0][7:0][12:0]  slot_region;
    logic [3:0][7:0][12:0]  slot_superblock;
    logic [3:0][7:0][2:0]   slot_gen;
    logic [3:0][7:0]        slot_free;

    for (genvar core = 0; core < 4; core++) begin : slot_check
        always_comb begin
            for (int slot = 0; slot < 8; slot++) begin
                slot_free[core][slot] = slot_valid[core][slot] & !slot_in_flight[core][slot]
                                      & (slot_stale[core][slot] | (reported_sb[core] > slot_superblock[core][slot]));
            end
        end
    end

    // RELEASE CHECK
    // Registered, so a release acts on a check one cycle old. The check of a core is
    // dropped after its own release and after its frame changes. Producer progress
    // only grows, so the other inputs cannot turn a stale check wrong.
    logic [3:0]      release_ready;
    logic [3:0]      check;
    logic [3:0][2:0] source_done;

    for (genvar core = 0; core < 4; core++) begin : release_check
        for (genvar source = 0; source < 3; source++) begin : source_check
            logic [1:0] producer;
            logic [7:0] distance;

            assign producer = active_producer[core][source];
            assign distance = reported_frame[producer] - active_producer_frame[core][source];

            assign source_done[core][source] = (2'(source) >= active_sources[core])
                                             | (reported_valid[producer] & (distance != 8'd0) & !distance[7])
                                             | (reported_valid[producer] & (distance == 8'd0) & (reported_sb[producer] > superblock_needed[core]));
        end

        assign check[core] = active_valid[core] & reported_valid[core] & (active_frame[core] == reported_frame[core])
                           & !frame_finished[core] & !(&slot_valid[core]) & (&source_done[core]);
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            release_ready <= '0;
        end else begin
            release_ready <= check & ~advance & ~frame_change;
        end
    end

    // RELEASE
    logic       job_pending;
    logic       job_scrub;
    logic       job_stale;
    logic       job_cancel;
    logic [2:0] scrub_row;
    logic       release_valid;
    logic [1:0] release_core;
    logic [1:0] release_last;
    logic [2:0] release_slot;
    logic [2:0] release_gen;
    logic       release_wrap;

    assign release_valid = scrub_done & !job_pending & (|release_ready);
    assign release_core  = round_robin(release_ready, release_last);

    always_comb begin
        for (int core = 0; core < 4; core++) begin
            advance[core] = release_valid & (release_core == 2'(core));
        end
    end

    // First free slot of every core, found in parallel with the round-robin choice
    logic [3:0][2:0] first_free;
    logic [3:0][2:0] first_free_gen;

    for (genvar core = 0; core < 4; core++) begin : free_search
        always_comb begin
            first_free[core]     = '0;
            first_free_gen[core] = '0;
            for (int slot = 7; slot >= 0; slot--) begin
                if (!slot_valid[core][slot]) begin
                    first_free[core]     = 3'(slot);
                    first_free_gen[core] = slot_gen[core][slot];
                end
            end
        end
    end

    assign release_slot = first_free[release_core];
    assign release_wrap = (first_free_gen[release_core] == 3'd7);
    assign release_gen  = release_wrap ? 3'd1 : first_free_gen[release_core] + 3'd1;

    always_ff @(posedge clock) begin
        if (reset) begin
            release_last <= '0;
        end else if (release_valid) begin
            release_last <= release_core;
        end
    end

    // SLOT UPDATES
    for (genvar core = 0; core < 4; core++) begin : slot_update
        always_ff @(posedge clock) begin
            if (reset) begin
                slot_valid[core]     <= '0;
                slot_in_flight[core] <= '0;
                slot_stale[core]     <= '0;
                slot_gen[core]       <= '0;
            end else begin
                for (int slot = 0; slot < 8; slot++) begin
                    if (slot_free[core][slot]) begin
                        slot_valid[core][slot] <= 1'b0;
                    end
                    if (frame_change[core]) begin
                        slot_stale[core][slot] <= 1'b1;
                    end
                    if (job_done_valid & (job_done_core == 2'(core)) & (job_done_slot == 3'(slot))) begin
                        slot_in_flight[core][slot] <= 1'b0;
                    end
                    if (job_cancel & (job_core == 2'(core)) & (job_slot == 3'(slot))) begin
                        slot_in_flight[core][slot] <= 1'b0;
                    end
                    if (advance[core] & (release_slot == 3'(slot))) begin
                        slot_valid[core][slot]     <= 1'b1;
                        slot_in_flight[core][slot] <= 1'b1;
                        slot_stale[core][slot]     <= frame_change[core];
                        slot_gen[core][slot]       <= release_gen;
                    end
                end
            end
        end

        always_ff @(posedge clock) begin
            for (int slot = 0; slot < 8; slot++) begin
                if (advance[core] & (release_slot == 3'(slot))) begin
                    slot_region[core][slot]     <= region_index[core];
                    slot_superblock[core][slot] <= region_superblock[core];
                end
            end
        end
    end

    // JOB REGISTER
    // A job whose slot generation wraps has its slot scrubbed before fetch sees it.
    // Fetch copies the active setup when it takes a job. A job still waiting here when
    // its core's frame changes is dropped, because the new frame's setup can become
    // active before fetch takes it. Its region is stale and is never read.
    logic scrub_job_issue;

    assign job_valid  = job_pending & !job_scrub & !job_stale;
    assign job_cancel = job_pending & !job_scrub & job_stale;

    always_ff @(posedge clock) begin
        if (reset) begin
            job_pending <= 1'b0;
            job_scrub   <= 1'b0;
            job_stale   <= 1'b0;
            scrub_row   <= '0;
        end else if (release_valid) begin
            job_pending <= 1'b1;
            job_scrub   <= release_wrap;
            job_stale   <= frame_change[release_core];
            scrub_row   <= '0;
        end else begin
            if ((job_take & job_valid) | job_cancel) begin
                job_pending <= 1'b0;
            end
            if (frame_change[job_core]) begin
                job_stale <= 1'b1;
            end
            if (scrub_job_issue) begin
                scrub_row <= scrub_row + 3'd1;
            end
            if (scrub_job_issue & (scrub_row == 3'd7)) begin
                job_scrub <= 1'b0;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (release_valid) begin
            job_core   <= release_core;
            job_slot   <= release_slot;
            job_gen    <= release_gen;
            job_row    <= region_row[release_core];
            job_col    <= region_col[release_core];
            job_region <= region_index[release_core];
        end
    end

    // READ REQUEST BUFFERS
    logic [3:0][1:0][12:0] buffer_region;
    logic [3:0][1:0][2:0]  buffer_row;
    logic [3:0]            buffer_head;
    logic [3:0]            buffer_tail;
    logic [3:0][1:0]       buffer_count;
    logic [3:0]            accept;
    logic [3:0]            serve;

    assign accept = rd_req_valid & request_ready;

    // Serve arrives last, so it selects between two counts
    always_ff @(posedge clock) begin
        if (reset) begin
            buffer_head   <= '0;
            buffer_tail   <= '0;
            buffer_count  <= '0;
            request_ready <= '0;
        end else begin
            for (int core = 0; core < 4; core++) begin
                logic [1:0] count_kept;
                count_kept = buffer_count[core] + 2'(accept[core]);
                buffer_count[core]  <= serve[core] ? count_kept - 2'd1 : count_kept;
                request_ready[core] <= scrub_done & (serve[core] ? (count_kept != 2'd3) : (count_kept != 2'd2));
                if (accept[core]) begin
                    buffer_tail[core] <= !buffer_tail[core];
                end
                if (serve[core]) begin
                    buffer_head[core] <= !buffer_head[core];
                end
            end
        end
    end

    for (genvar core = 0; core < 4; core++) begin : buffer_write
        always_ff @(posedge clock) begin
            if (accept[core]) begin
                buffer_region[core][buffer_tail[core]] <= rd_req_region[core];
                buffer_row[core][buffer_tail[core]]    <= rd_req_row[core];
            end
        end
    end

    // REGION MATCHES
    // Each buffer entry keeps one bit per slot that says whether the slot holds the
    // entry's region. The bits are written with the entry, from the request inputs, and
    // with the slot when it is allocated, so the look-up needs no compare.
    logic [3:0][1:0][7:0] entry_match;

    for (genvar core = 0; core < 4; core++) begin : region_match
        logic [7:0] allocate;
        logic [7:0] request_match;
        logic       request_match_new;
        logic [1:0] entry_match_new;

        always_comb begin
            for (int slot = 0; slot < 8; slot++) begin
                allocate[slot]      = advance[core] & (release_slot == 3'(slot));
                request_match[slot] = (rd_req_region[core] == slot_region[core][slot]);
            end
        end

        assign request_match_new = (rd_req_region[core] == region_index[core]);

        for (genvar entry = 0; entry < 2; entry++) begin : entry_check
            assign entry_match_new[entry] = (buffer_region[core][entry] == region_index[core]);
        end

        always_ff @(posedge clock) begin
            for (int entry = 0; entry < 2; entry++) begin
                for (int slot = 0; slot < 8; slot++) begin
                    if (accept[core] & (buffer_tail[core] == 1'(entry))) begin
                        entry_match[core][entry][slot] <= allocate[slot] ? request_match_new : request_match[slot];
                    end else if (allocate[slot]) begin
                        entry_match[core][entry][slot] <= entry_match_new[entry];
                    end
                end
            end
        end
    end

    // SLOT LOOK-UP
    logic [3:0]      servable;
    logic [3:0][2:0] hit_slot;
    logic [3:0][2:0] hit_gen;
    logic [3:0][2:0] head_row;

    for (genvar core = 0; core < 4; core++) begin : look_up
        logic [7:0] head_match;

        assign head_match     = entry_match[core][buffer_head[core]];
        assign head_row[core] = buffer_row[core][buffer_head[core]];

        always_comb begin
            servable[core] = 1'b0;
            hit_slot[core] = '0;
            hit_gen[core]  = '0;
            for (int slot = 0; slot < 8; slot++) begin
                if (slot_valid[core][slot] & !slot_in_flight[core][slot] & !slot_stale[core][slot] & head_match[slot]) begin
                    servable[core] = buffer_count[core] != 2'd0;
                    hit_slot[core] = hit_slot[core] | 3'(slot);
                    hit_gen[core]  = hit_gen[core] | slot_gen[core][slot];
                end
            end
        end
    end

    // READ ARBITRATION
    logic       read_grant;
    logic [1:0] read_core;
    logic [1:0] read_last;
    logic [1:0] read_run;       // reads in a row before this cycle, up to READ_RUN - 1
    logic       read_pause;
    logic       bank_waiting;

    assign read_grant = (|servable) & !read_pause;
    assign read_core  = round_robin(servable, read_last);

    always_comb begin
        for (int core = 0; core < 4; core++) begin
            serve[core] = read_grant & (read_core == 2'(core));
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            read_last <= '0;
        end else if (read_grant) begin
            read_last <= read_core;
        end
    end

    // READ PAUSE
    // Projection writes and scrubs take the banks only in a cycle without a read, so
    // reads in every cycle would hold them off for good. After READ_RUN reads in a row,
    // a waiting write or scrub gets the next cycle.
    assign bank_waiting = write_waiting | (job_pending & job_scrub);

    always_ff @(posedge clock) begin
        if (reset) begin
            read_run   <= '0;
            read_pause <= 1'b0;
        end else begin
            read_pause <= read_grant & (read_run == 2'(READ_RUN - 1)) & bank_waiting;
            if (!read_grant) begin
                read_run <= '0;
            end else if (read_run != 2'(READ_RUN - 1)) begin
                read_run <= read_run + 2'd1;
            end
        end
    end

    // SCRUBS
    // After reset every entry is written with tag 0, one address a cycle on all banks.
    logic [7:0] reset_scrub_address;
    logic       scrub_issue;

    assign scrub_job_issue = job_pending & job_scrub & !read_grant;
    assign scrub_issue     = (!scrub_done | scrub_job_issue) & !read_grant;

    always_ff @(posedge clock) begin
        if (reset) begin
            scrub_done          <= 1'b0;
            reset_scrub_address <= '0;
        end else if (!scrub_done) begin
            reset_scrub_address <= reset_scrub_address + 8'd1;
            scrub_done          <= (reset_scrub_address == 8'd255);
        end
    end

    // BANK OPERATION REGISTER
    always_ff @(posedge clock) begin
        if (reset) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= read_grant | scrub_issue;
        end
    end

    always_ff @(posedge clock) begin
        op_write <= !read_grant;
        op_core  <= read_core;
        op_gen   <= hit_gen[read_core];
        if (read_grant) begin
            op_addr <= {read_core, hit_slot[read_core], head_row[read_core]};
        end else if (!scrub_done) begin
            op_addr <= reset_scrub_address;
        end else begin
            op_addr <= {job_core, job_slot, scrub_row};
        end
    end

    // GATE ENABLES
    // Read stages 3 to 6 are tracked here, so that the gated units keep their clock
    // until the return register has cleared.
    logic [3:0] read_stage;
    logic       any_in_flight;
    logic       any_buffered;

    always_ff @(posedge clock) begin
        if (reset) begin
            read_stage <= '0;
        end else begin
            read_stage <= {read_stage[2:0], op_valid & !op_write};
        end
    end

    assign any_in_flight = |slot_in_flight;
    assign any_buffered  = |buffer_count;

    assign lane_enable  = {LANE_PAIRS{any_in_flight}};
    assign xbar_enable  = any_in_flight | any_buffered | op_valid | job_scrub | !scrub_done;
    assign fetch_enable = any_in_flight | any_buffered | op_valid | (|read_stage) | fetch_busy;

endmodule
