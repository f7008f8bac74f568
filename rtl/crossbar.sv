// Routes lane results to the eight banks through a skid buffer of row groups.
module crossbar #(
    parameter int LANES = 8,
    parameter int SKID  = 9     // groups, one per credit of the row feed
) (
    input  logic                   clock,
    input  logic                   reset,

    // LANE RESULTS
    input  logic [LANES-1:0]       result_valid,
    input  logic [LANES-1:0][2:0]  result_row,
    input  logic [LANES-1:0][2:0]  result_col,
    input  logic [LANES-1:0][30:0] result_data,
    input  logic                   group_valid,
    input  logic                   group_last,
    input  logic [1:0]             group_core,
    input  logic [2:0]             group_slot,
    input  logic [2:0]             group_gen,

    // BANK OPERATION
    input  logic                   op_valid,

    // BANK WRITES
    output logic [7:0]             wr_valid,
    output logic [7:0][7:0]        wr_addr,
    output logic [7:0][33:0]       wr_data,

    // CREDITS AND JOB DONE
    output logic                   write_waiting,
    output logic                   credit_return,
    output logic                   job_done_valid,
    output logic [1:0]             job_done_core,
    output logic [2:0]             job_done_slot
);

    localparam int POINTER = $clog2(SKID);    // count needs one bit more

    typedef struct packed {
        logic [LANES-1:0]       valid;
        logic [LANES-1:0][2:0]  row;
        logic [LANES-1:0][2:0]  col;
        logic [LANES-1:0][30:0] data;
        logic                   last;
        logic [1:0]             core;
        logic [2:0]             slot;
        logic [2:0]             gen;
    } group_t;

    logic   launch;

    // INPUT REGISTER
    logic   arrival_valid;
    group_t arrival;

    always_ff @(posedge clock) begin
        if (reset) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= group_valid;
        end
    end

    always_ff @(posedge clock) begin
        arrival.valid <= result_valid;
        arrival.row   <= result_row;
        arrival.col   <= result_col;
        arrival.data  <= result_data;
        arrival.last  <= group_last;
        arrival.core  <= group_core;
        arrival.slot  <= group_slot;
        arrival.gen   <= group_gen;
    end

    // SAME-POSITION DROP
    // A lane whose position a higher lane of the same group also writes is dropped here,
    // because the higher lane is later in AV1 order. The positions left are distinct.
    group_t arrival_kept;

    always_comb begin
        arrival_kept = arrival;
        for (int lower = 0; lower < LANES; lower++) begin
            for (int higher = lower + 1; higher < LANES; higher++) begin
                if (arrival.valid[higher] & (arrival.row[higher] == arrival.row[lower]) & (arrival.col[higher] == arrival.col[lower])) begin
                    arrival_kept.valid[lower] = 1'b0;
                end
            end
        end
    end

    // RANKS
    // A lane's rank is the number of higher lanes of its group that target the same bank,
    // so the lane is written in launch number rank of its group, and the group retires
    // with its highest rank. Both go into the buffer with the group.
    logic [LANES-1:0][2:0]  arrival_rank;
    logic [7:1]             round_needed;       // some kept lane has this rank or more
    logic [2:0]             arrival_last_round;

    always_comb begin
        for (int lower = 0; lower < LANES; lower++) begin
            arrival_rank[lower] = '0;
            for (int higher = lower + 1; higher < LANES; higher++) begin
                if (arrival_kept.valid[higher] & (arrival_kept.col[higher] == arrival_kept.col[lower])) begin
                    arrival_rank[lower] = arrival_rank[lower] + 1'b1;
                end
            end
        end
        round_needed = '0;
        for (int round_index = 1; round_index < 8; round_index++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (arrival_kept.valid[lane] & (arrival_rank[lane] >= 3'(round_index))) begin
                    round_needed[round_index] = 1'b1;
                end
            end
        end
        arrival_last_round = '0;
        for (int round_index = 1; round_index < 8; round_index++) begin
            if (round_needed[round_index]) begin
                arrival_last_round = 3'(round_index);
            end
        end
    end

    // SKID BUFFER
    // Every group waits one cycle or more here, so that the drop and the ranks are
    // registered before bank selection. The feed holds SKID credits, so a write never
    // finds the buffer full.
    group_t                 buffer [SKID];
    logic [LANES-1:0][2:0]  buffer_rank [SKID];
    logic [2:0]             buffer_last_round [SKID];
    logic [SKID-1:0]        write_select;       // one-hot
    logic [SKID-1:0]        read_select;        // one-hot
    logic [POINTER:0]       count;
    logic                   head_valid;
    group_t                 head;
    logic [LANES-1:0][2:0]  head_rank;
    logic [2:0]             head_last_round;
    logic [2:0]             round;
    logic                   retire;

    assign head_valid = (count != '0);

    always_comb begin
        head            = '0;
        head_rank       = '0;
        head_last_round = '0;
        for (int entry = 0; entry < SKID; entry++) begin
            head            = head | ({$bits(group_t){read_select[entry]}} & buffer[entry]);
            head_rank       = head_rank | ({(3 * LANES){read_select[entry]}} & buffer_rank[entry]);
            head_last_round = head_last_round | ({3{read_select[entry]}} & buffer_last_round[entry]);
        end
    end

    always_ff @(posedge clock) begin
        for (int entry = 0; entry < SKID; entry++) begin
            if (arrival_valid & write_select[entry]) begin
                buffer[entry]            <= arrival_kept;
                buffer_rank[entry]       <= arrival_rank;
                buffer_last_round[entry] <= arrival_last_round;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            write_select <= SKID'(1);
            read_select  <= SKID'(1);
            count        <= '0;
            round        <= '0;
        end else begin
            if (arrival_valid) begin
                write_select <= {write_select[SKID-2:0], write_select[SKID-1]};
            end
            if (retire) begin
                read_select <= {read_select[SKID-2:0], read_select[SKID-1]};
            end
            count <= count + (POINTER + 1)'(arrival_valid) - (POINTER + 1)'(retire);
            if (retire) begin
                round <= '0;
            end else if (launch) begin
                round <= round + 1'b1;
            end
        end
    end

    // BANK SELECTION
    // Lanes are launched only when no bank operation was scheduled in this cycle, so
    // that a bank's hold register is never asked to take two writes.
    logic [LANES-1:0]       launched;
    logic [7:0]             bank_hit;
    logic [7:0][LANES-1:0]  bank_winner;

    assign launch = head_valid & ~op_valid;
    assign retire = launch & (round == head_last_round);

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            launched[lane] = head.valid[lane] & (head_rank[lane] == round);
        end
        for (int bank = 0; bank < 8; bank++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                bank_winner[bank][lane] = launched[lane] & (head.col[lane] == 3'(bank));
            end
            bank_hit[bank] = (bank_winner[bank] != '0);
        end
    end

    // WRITE REGISTERS
    logic [7:0][2:0]  winner_row;
    logic [7:0][30:0] winner_data;

    always_comb begin
        winner_row  = '0;
        winner_data = '0;
        for (int bank = 0; bank < 8; bank++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                winner_row[bank]  = winner_row[bank] | ({3{bank_winner[bank][lane]}} & head.row[lane]);
                winner_data[bank] = winner_data[bank] | ({31{bank_winner[bank][lane]}} & head.data[lane]);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            wr_valid <= '0;
        end else begin
            wr_valid <= {8{launch}} & bank_hit;
        end
    end

    always_ff @(posedge clock) begin
        for (int bank = 0; bank < 8; bank++) begin
            wr_addr[bank] <= {head.core, head.slot, winner_row[bank]};
            wr_data[bank] <= {head.gen, winner_data[bank]};
        end
    end

    // CREDITS
    always_ff @(posedge clock) begin
        if (reset) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= retire;
        end
    end

    // JOB DONE
    // A write launched here waits in its bank's hold register while bank operations
    // follow each other. The copy of those registers below tracks them, and done is
    // raised only at the edge after which every write of the job has left them. A read
    // scheduled on the strength of done reaches the banks later than the job's writes.
    logic       held;
    logic       held_next;
    logic       done_waiting;
    logic [1:0] done_core;
    logic [2:0] done_slot;

    assign held_next = op_valid & (held | (wr_valid != 8'd0));

    // A group in the buffer or a write in a hold register waits for a cycle without a
    // bank operation.
    assign write_waiting = head_valid | held;

    always_ff @(posedge clock) begin
        if (reset) begin
            held           <= 1'b0;
            done_waiting   <= 1'b0;
            job_done_valid <= 1'b0;
        end else begin
            held           <= held_next;
            done_waiting   <= (retire & head.last) | (done_waiting & held_next);
            job_done_valid <= done_waiting & ~held_next;
        end
    end

    always_ff @(posedge clock) begin
        if (retire & head.last) begin
            done_core <= head.core;
            done_slot <= head.slot;
        end
    end

    always_ff @(posedge clock) begin
        job_done_core <= done_core;
        job_done_slot <= done_slot;
    end

endmodule
