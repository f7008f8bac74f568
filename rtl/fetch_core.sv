// Turns jobs into fetch requests and feeds the fetched rows to the lanes in AV1 order.
module fetch_core #(
    parameter int CREDITS = 8
) (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  enable,           // this unit's gate enable register

    // JOB
    input  logic                  job_valid,
    input  logic [1:0]            job_core,
    input  logic [2:0]            job_slot,
    input  logic [2:0]            job_gen,
    input  logic [6:0]            job_row,
    input  logic [6:0]            job_col,
    input  logic [12:0]           job_region,
    output logic                  job_take,

    // ACTIVE SETUP
    input  logic [3:0][1:0]       active_sources,
    input  logic [3:0][6:0]       active_last_col,
    input  logic [3:0][9:0]       active_cols8,
    input  logic [3:0][9:0]       active_rows8,
    input  logic [3:0][2:0][5:0]  active_num,
    input  logic [3:0][2:0]       active_sub,
    input  logic [3:0][2:0][31:0] active_base,
    input  logic [3:0][2:0][34:0] active_dist,

    // FABRIC SIDE
    output logic                  push_valid,
    output logic                  push_toggle,
    output logic [33:0]           push_addr,
    input  logic                  taken_toggle,
    input  logic                  fab_alive,
    input  logic [5:0][511:0]     beat,
    input  logic [2:0]            write_index,
    input  logic                  write_lap,
    output logic [2:0]            free_index,
    output logic                  free_lap,

    // CREDITS
    input  logic                  credit_return,

    // ROW BUS
    output logic                  row_valid,
    output logic                  row_empty,
    output logic                  row_last,
    output logic [255:0]          row_entry,
    output logic [9:0]            row_y,
    output logic [9:0]            row_x,
    output logic [5:0]            row_num,
    output logic                  row_sub,
    output logic [34:0]           row_dist,
    output logic [9:0]            row_rows8,
    output logic [9:0]            row_cols8,
    output logic [6:0]            row_target_c,
    output logic [1:0]            row_core,
    output logic [2:0]            row_slot,
    output logic [2:0]            row_gen
);

    localparam int CREDIT_BITS = $clog2(CREDITS + 1);

    typedef struct packed {
        logic [1:0]       core;
        logic [2:0]       slot;
        logic [2:0]       gen;
        logic [6:0]       row;
        logic [6:0]       col;
        logic [12:0]      first;    // raster index of region C-1, or C at the left edge
        logic [1:0]       sources;
        logic             left;     // region column C-1 in the frame
        logic             right;    // region column C+1 in the frame
        logic [9:0]       cols8;
        logic [9:0]       rows8;
        logic [2:0][5:0]  num;
        logic [2:0]       sub;
        logic [2:0][31:0] base;
        logic [2:0][34:0] distance;
    } job_t;

    // JOBS
    // The current job feeds rows. The next one is taken early, so that its requests
    // follow the current job's without a gap. A job keeps a copy of its core's setup
    // from when it is taken, because the core's next setup can become active while the
    // job runs.
    job_t current;
    job_t next;
    logic current_valid;
    logic next_valid;
    logic current_requested;
    logic next_requested;
    job_t taken;
    logic shift;
    logic current_finish;

    assign job_take = job_valid & !next_valid & enable & fab_alive;
    assign shift    = fab_alive & next_valid & (!current_valid | current_finish);

    always_comb begin
        taken.core     = job_core;
        taken.slot     = job_slot;
        taken.gen      = job_gen;
        taken.row      = job_row;
        taken.col      = job_col;
        taken.first    = job_region - 13'(job_col != 7'd0);
        taken.sources  = active_sources[job_core];
        taken.left     = (job_col != 7'd0);
        taken.right    = (job_col != active_last_col[job_core]);
        taken.cols8    = active_cols8[job_core];
        taken.rows8    = active_rows8[job_core];
        taken.num      = active_num[job_core];
        taken.sub      = active_sub[job_core];
        taken.base     = active_base[job_core];
        taken.distance = active_dist[job_core];
    end

    // REQUEST SEQUENCE
    // Beat b of regions C-1, C and C+1 for b = 0 to 3, for each source in turn.
    logic        sequence_on_current;
    logic        sequence_active;
    logic [12:0] sequence_first;
    logic [1:0]  sequence_sources;
    logic [1:0]  sequence_last_region;
    logic [1:0]  sequence_pass;
    logic [1:0]  sequence_group;
    logic [1:0]  sequence_region;
    logic        sequence_region_last;
    logic        sequence_job_done;
    logic [2:0][31:0] sequence_bases;
    logic        push_free;
    logic        push_now;

    assign sequence_on_current  = current_valid & !current_requested;
    assign sequence_active      = sequence_on_current | (next_valid & !next_requested);
    assign sequence_first       = sequence_on_current ? current.first : next.first;
    assign sequence_sources     = sequence_on_current ? current.sources : next.sources;
    assign sequence_last_region = sequence_on_current ? 2'(current.left) + 2'(current.right) : 2'(next.left) + 2'(next.right);
    assign sequence_region_last = (sequence_region == sequence_last_region);
    assign sequence_job_done    = sequence_region_last & (sequence_group == 2'd3) & (sequence_pass == sequence_sources - 2'd1);
    assign sequence_bases       = sequence_on_current ? current.base : next.base;
    assign push_free            = !push_valid | (taken_toggle == push_toggle);

    // ADDRESS STAGE
    // The next request's base and region index are registered a cycle ahead, and a push
    // waits one cycle after any change of the sequence so that they are current. The
    // fabric side takes at most one request every second cycle, so no bandwidth is lost.
    // The upper base bits are held with and without the carry of the low sum.
    logic [31:0] sequence_base;
    logic [12:0] address_low;
    logic [12:0] address_index;
    logic [18:0] address_high;
    logic [18:0] address_high_carry;
    logic [1:0]  address_group;
    logic        address_ready;
    logic [13:0] push_low;

    assign sequence_base = sequence_bases[sequence_pass];

    always_ff @(posedge clock) begin
        address_low        <= sequence_base[12:0];
        address_high       <= sequence_base[31:13];
        address_high_carry <= sequence_base[31:13] + 19'd1;
        address_index      <= sequence_first + 13'(sequence_region);
        address_group      <= sequence_group;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            address_ready <= 1'b0;
        end else begin
            address_ready <= fab_alive & !push_now & !(job_take & !sequence_on_current);
        end
    end

    assign push_now = fab_alive & sequence_active & push_free & address_ready;

    always_ff @(posedge clock) begin
        if (reset) begin
            push_valid  <= 1'b0;
            push_toggle <= 1'b0;
        end else if (!fab_alive) begin
            push_valid  <= 1'b0;
            push_toggle <= 1'b0;
        end else if (push_now) begin
            push_valid  <= 1'b1;
            push_toggle <= !push_toggle;
        end
    end

    assign push_low = 14'(address_low) + 14'(address_index);

    always_ff @(posedge clock) begin
        if (push_now) begin
            push_addr <= {push_low[13] ? address_high_carry : address_high, push_low[12:0], address_group};
        end
    end

    // ROW FEED
    // Rows of a beat group go row 2b of each region, then row 2b+1 of each region. A beat
    // is freed after its second row, so the beat for a region is at the free pointer
    // plus the region's place in the first row, and at the free pointer in the second.
    logic [1:0]             feed_pass;
    logic [1:0]             feed_group;
    logic                   feed_parity;
    logic [1:0]             feed_region;
    logic                   feed_region_last;
    logic [1:0]             feed_offset;
    logic [2:0]             occupied;
    logic [2:0]             beat_sum;
    logic [2:0]             beat_index;
    logic [CREDIT_BITS-1:0] credits;
    logic                   marker;
    logic                   feed_now;
    logic                   feed_last;

    assign feed_region_last = (feed_region == 2'(current.left) + 2'(current.right));
    assign feed_offset      = feed_parity ? 2'd0 : feed_region;
    assign occupied         = (write_lap == free_lap) ? (write_index - free_index) : (write_index + 3'd6 - free_index);
    assign beat_sum         = free_index + 3'(feed_offset);
    assign beat_index       = (beat_sum >= 3'd6) ? beat_sum - 3'd6 : beat_sum;
    assign marker           = (current.sources == 2'd0);
    assign feed_now         = fab_alive & current_valid & (credits != '0) & (marker | (occupied > 3'(feed_offset)));
    assign feed_last        = marker | (feed_region_last & feed_parity & (feed_group == 2'd3) & (feed_pass == current.sources - 2'd1));
    assign current_finish   = feed_now & feed_last;

    always_ff @(posedge clock) begin
        if (reset) begin
            credits <= CREDIT_BITS'(CREDITS);
        end else begin
            credits <= credits - CREDIT_BITS'(feed_now) + CREDIT_BITS'(credit_return);
        end
    end

    always_ff @(posedge clock) begin
        if (reset | !fab_alive) begin
            free_index <= '0;
            free_lap   <= 1'b0;
        end else if (feed_now & !marker & feed_parity) begin
            free_index <= (free_index == 3'd5) ? 3'd0 : free_index + 3'd1;
            free_lap   <= free_lap ^ (free_index == 3'd5);
        end
    end

    // FEED AND SEQUENCE POSITIONS
    // After a reset of the fabric clock the current pass starts again from its first
    // request and its first row, and the next job's requests are issued again.
    always_ff @(posedge clock) begin
        if (reset) begin
            feed_pass       <= '0;
            feed_group      <= '0;
            feed_parity     <= 1'b0;
            feed_region     <= '0;
            sequence_pass   <= '0;
            sequence_group  <= '0;
            sequence_region <= '0;
        end else if (!fab_alive) begin
            feed_group      <= '0;
            feed_parity     <= 1'b0;
            feed_region     <= '0;
            sequence_pass   <= current_valid ? feed_pass : 2'd0;
            sequence_group  <= '0;
            sequence_region <= '0;
        end else begin
            if (feed_now & feed_last) begin
                feed_pass   <= '0;
                feed_group  <= '0;
                feed_parity <= 1'b0;
                feed_region <= '0;
            end else if (feed_now) begin
                feed_region <= feed_region_last ? 2'd0 : feed_region + 2'd1;
                if (feed_region_last) begin
                    feed_parity <= !feed_parity;
                end
                if (feed_region_last & feed_parity) begin
                    feed_group <= feed_group + 2'd1;
                end
                if (feed_region_last & feed_parity & (feed_group == 2'd3)) begin
                    feed_pass <= feed_pass + 2'd1;
                end
            end
            if (push_now) begin
                sequence_region <= sequence_region_last ? 2'd0 : sequence_region + 2'd1;
                if (sequence_region_last) begin
                    sequence_group <= sequence_group + 2'd1;
                end
                if (sequence_region_last & (sequence_group == 2'd3)) begin
                    sequence_pass <= sequence_job_done ? 2'd0 : sequence_pass + 2'd1;
                end
            end
        end
    end

    // JOB REGISTERS
    logic current_requested_new;
    logic next_requested_new;

    assign current_requested_new = current_requested | (push_now & sequence_on_current & sequence_job_done);
    assign next_requested_new    = next_requested | (push_now & !sequence_on_current & sequence_job_done);

    always_ff @(posedge clock) begin
        if (reset) begin
            current_valid     <= 1'b0;
            next_valid        <= 1'b0;
            current_requested <= 1'b0;
            next_requested    <= 1'b0;
        end else if (!fab_alive) begin
            current_requested <= (current.sources == 2'd0);
            next_requested    <= (next.sources == 2'd0);
        end else begin
            current_requested <= current_requested_new;
            next_requested    <= next_requested_new;
            if (current_finish) begin
                current_valid <= 1'b0;
            end
            if (shift) begin
                current_valid     <= 1'b1;
                current_requested <= next_requested_new;
                next_valid        <= 1'b0;
            end
            if (job_take) begin
                next_valid     <= 1'b1;
                next_requested <= (taken.sources == 2'd0);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (shift) begin
            current <= next;
        end
        if (job_take) begin
            next <= taken;
        end
    end

    // ROW REGISTER
    logic [511:0] feed_beat;

    assign feed_beat = beat[beat_index];

    always_ff @(posedge clock) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= feed_now;
        end
    end

    always_ff @(posedge clock) begin
        if (feed_now) begin
            row_empty    <= marker;
            row_last     <= feed_last;
            row_entry    <= feed_parity ? feed_beat[511:256] : feed_beat[255:0];
            row_y        <= {current.row, feed_group, feed_parity};
            row_x        <= {current.col - 7'(current.left) + 7'(feed_region), 3'd0};
            row_num      <= current.num[feed_pass];
            row_sub      <= current.sub[feed_pass];
            row_dist     <= current.distance[feed_pass];
            row_rows8    <= current.rows8;
            row_cols8    <= current.cols8;
            row_target_c <= current.col;
            row_core     <= current.core;
            row_slot     <= current.slot;
            row_gen      <= current.gen;
        end
    end

endmodule
