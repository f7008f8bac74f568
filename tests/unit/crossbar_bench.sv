// Unit bench of the crossbar, the bank controls and the read-out against a memory model.
module crossbar_bench;

    localparam int LANES = 8;
    localparam int SKID = 9;
    localparam int LANE_LATENCY = 5;    // row, scale table, lane input, product and result registers
    localparam int JOBS = 3000;

    logic clock = 1'b0;
    logic reset = 1'b1;

    always #5 clock = ~clock;

    // DESIGN
    logic [LANES-1:0]       result_valid;
    logic [LANES-1:0][2:0]  result_row;
    logic [LANES-1:0][2:0]  result_col;
    logic [LANES-1:0][30:0] result_data;
    logic                   group_valid;
    logic                   group_last;
    logic [1:0]             group_core;
    logic [2:0]             group_slot;
    logic [2:0]             group_gen;
    logic                   op_valid;
    logic                   op_write;
    logic [7:0]             op_addr;
    logic [1:0]             op_core;
    logic [2:0]             op_gen;
    logic [7:0]             wr_valid;
    logic [7:0][7:0]        wr_addr;
    logic [7:0][33:0]       wr_data;
    logic                   credit_return;
    logic                   job_done_valid;
    logic [1:0]             job_done_core;
    logic [2:0]             job_done_slot;
    logic [7:0][33:0]       rd_data;
    logic                   rd_rsp_valid;
    logic [1:0]             rd_rsp_core;
    logic [255:0]           rd_rsp_data;

    crossbar #(.LANES(LANES), .SKID(SKID)) crossbar (.*);

    for (genvar bank = 0; bank < 8; bank++) begin : banks
        bank_ctrl control (
            .clock    (clock),
            .reset    (reset),
            .op_valid (op_valid),
            .op_write (op_write),
            .op_addr  (op_addr),
            .wr_valid (wr_valid[bank]),
            .wr_addr  (wr_addr[bank]),
            .wr_data  (wr_data[bank]),
            .rd_data  (rd_data[bank])
        );
    end

    readout readout (.*);

    // MODEL
    typedef struct {
        logic [LANES-1:0]       valid;
        logic [LANES-1:0][2:0]  row;
        logic [LANES-1:0][2:0]  col;
        logic [LANES-1:0][30:0] data;
        logic                   last;
        logic [1:0]             core;
        logic [2:0]             slot;
        logic [2:0]             gen;
    } group_record;

    logic [33:0] memory [8][256];       // bank, address
    logic [2:0]  generation [32];       // per core and slot
    bit          busy [32];             // job queued or running
    bit          done [32];
    int          reads_queued [32];     // a slot with reads queued is not given a new job
    int          scrubs_queued [32];    // a job waits for the scrub of its slot
    group_record waiting [$];           // groups not yet issued
    group_record flight [$];            // issued, with their issue cycle
    int          flight_cycle [$];
    int          credits;
    int          cycle;
    int          errors;
    int          reads_checked;
    int          entries_valid;
    int          starved;
    int          groups_issued;
    int          done_count;
    int          jobs_made;
    int          mode;
    int          last_op_cycle;
    int          last_conflict_cycle;  // issue of the last group with two lanes on one bank
    int          expect_cycle [$];
    logic [1:0]  expect_core [$];
    logic [255:0] expect_data [$];

    function automatic logic [255:0] expected_row(int core, int slot, int row, logic [2:0] gen);
        logic [255:0] value;
        logic [33:0]  word;
        for (int bank = 0; bank < 8; bank++) begin
            word = memory[bank][{core[1:0], slot[2:0], row[2:0]}];
            value[32*bank +: 32] = (word[33:31] == gen && word[30:26] != 0) ? {1'b1, word[30:0]} : 32'd0;
        end
        return value;
    endfunction

    function automatic bit slot_free();
        for (int key = 0; key < 32; key++) begin
            if (!busy[key] && reads_queued[key] == 0) return 1;
        end
        return 0;
    endfunction

    // Builds one job of 1 to 30 groups on a free slot, applying its writes to the model in
    // AV1 order. Slots wrapping from generation 7 get a scrub first.
    task automatic make_job(output bit scrub_first, output int core, output int slot);
        int          groups;
        group_record record;
        int          bank;
        int          row;
        int          key;
        do begin
            key = $urandom_range(0, 31);
        end while (busy[key] || reads_queued[key] != 0);
        core = key / 8;
        slot = key % 8;
        busy[key] = 1;
        done[key] = 0;
        scrub_first = (generation[key] == 3'd7);
        if (scrub_first) begin
            for (int bank = 0; bank < 8; bank++) begin
                for (int row = 0; row < 8; row++) begin
                    memory[bank][8 * key + row] = '0;
                end
            end
            scrubs_queued[key] = 8;
        end
        generation[key] = (generation[key] == 3'd7) ? 3'd1 : generation[key] + 3'd1;
        groups = $urandom_range(1, 30);
        for (int index = 0; index < groups; index++) begin
            record.last = (index == groups - 1);
            record.core = 2'(core);
            record.slot = 3'(slot);
            record.gen  = generation[key];
            bank = $urandom_range(0, 7);
            row = $urandom_range(0, 7);
            for (int lane = 0; lane < LANES; lane++) begin
                record.data[lane] = {5'($urandom_range(1, 31)), 26'($urandom)};
                case (mode)
                    0: begin
                        record.valid[lane] = 1'b1;
                        record.col[lane] = 3'(bank);
                        record.row[lane] = 3'(row);
                    end
                    1: begin
                        record.valid[lane] = 1'b1;
                        record.col[lane] = 3'(bank);
                        record.row[lane] = 3'($urandom_range(0, 7));
                    end
                    2: begin
                        record.valid[lane] = ($urandom_range(0, 2) == 0);
                        record.col[lane] = 3'(lane + bank);
                        record.row[lane] = 3'(row);
                    end
                    default: begin
                        record.valid[lane] = ($urandom_range(0, 1) == 0);
                        record.col[lane] = 3'($urandom_range(0, 7));
                        record.row[lane] = 3'($urandom_range(0, 2));
                    end
                endcase
                if (record.valid[lane]) begin
                    memory[record.col[lane]][{record.core, record.slot, record.row[lane]}] = {record.gen, record.data[lane]};
                end
            end
            waiting.push_back(record);
        end
    endtask

    // STIMULUS
    // Bank operations: reads of done slots, checked through the read-out, and scrubs.
    int           op_queue_addr [$];
    bit           op_queue_write [$];
    logic [2:0]   op_queue_gen [$];
    logic [255:0] op_queue_expect [$];
    int          pending_jobs [$];      // slot keys waiting for their scrub to finish

    always @(negedge clock) begin
        group_record record;
        bit          scrub_first;
        int          core;
        int          slot;
        int          key;
        if (!reset) begin
            // groups leave the lanes
            group_valid = 1'b0;
            result_valid = '0;
            if (flight.size() != 0 && cycle - flight_cycle[0] == LANE_LATENCY) begin
                record = flight.pop_front();
                void'(flight_cycle.pop_front());
                group_valid  = 1'b1;
                result_valid = record.valid;
                result_row   = record.row;
                result_col   = record.col;
                result_data  = record.data;
                group_last   = record.last;
                group_core   = record.core;
                group_slot   = record.slot;
                group_gen    = record.gen;
            end
            // the feed issues one group per credit
            if (waiting.size() != 0 && scrubs_queued[8 * waiting[0].core + waiting[0].slot] == 0
                && (mode == 2 || $urandom_range(0, 9) != 0)) begin
                if (credits > 0) begin
                    for (int lower = 0; lower < LANES; lower++) begin
                        for (int higher = lower + 1; higher < LANES; higher++) begin
                            if (waiting[0].valid[lower] && waiting[0].valid[higher]
                                && waiting[0].col[lower] == waiting[0].col[higher]) begin
                                last_conflict_cycle = cycle;
                            end
                        end
                    end
                    flight.push_back(waiting.pop_front());
                    flight_cycle.push_back(cycle);
                    credits--;
                    groups_issued++;
                end else if (mode == 2 && op_queue_addr.size() == 0 && cycle > last_op_cycle + 12
                             && cycle > last_conflict_cycle + 2 * SKID + LANE_LATENCY) begin
                    starved++;
                end
            end
            // new jobs
            if (waiting.size() < 40 && jobs_made < JOBS && slot_free()) begin
                if (jobs_made % 200 == 0) mode = $urandom_range(0, 3);
                make_job(scrub_first, core, slot);
                jobs_made++;
                if (scrub_first) begin
                    for (int row = 0; row < 8; row++) begin
                        op_queue_addr.push_back(8 * (8 * core + slot) + row);
                        op_queue_write.push_back(1'b1);
                        op_queue_gen.push_back(3'd0);
                        op_queue_expect.push_back('0);
                    end
                end
            end
            // bank operations
            op_valid = 1'b0;
            op_write = 1'b0;
            if (op_queue_addr.size() != 0 && (mode != 2 || $urandom_range(0, 3) == 0)) begin
                last_op_cycle = cycle;
                op_valid = 1'b1;
                op_addr  = 8'(op_queue_addr.pop_front());
                op_write = op_queue_write.pop_front();
                op_gen   = op_queue_gen.pop_front();
                op_core  = op_addr[7:6];
                if (!op_write) begin
                    expect_cycle.push_back(cycle + 4);
                    expect_core.push_back(op_core);
                    expect_data.push_back(op_queue_expect.pop_front());
                    reads_queued[op_addr[7:3]]--;
                end else begin
                    void'(op_queue_expect.pop_front());
                    if (scrubs_queued[op_addr[7:3]] != 0) begin
                        scrubs_queued[op_addr[7:3]]--;
                    end
                end
            end else if (mode != 2 && $urandom_range(0, 5) == 0) begin
                // a read of a done slot, or a run of them
                key = $urandom_range(0, 31);
                if (done[key]) begin
                    for (int repeat_index = $urandom_range(1, 12); repeat_index > 0; repeat_index--) begin
                        slot = $urandom_range(0, 7);
                        op_queue_addr.push_back(8 * key + slot);
                        op_queue_write.push_back(1'b0);
                        op_queue_gen.push_back(generation[key]);
                        op_queue_expect.push_back(expected_row(key / 8, key % 8, slot, generation[key]));
                        reads_queued[key]++;
                    end
                end
            end
        end
    end

    // CHECK
    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (cycle > 1000000) begin
            $display("ERROR: time-out with %0d groups waiting and %0d jobs done", waiting.size(), done_count);
            $display("FAIL");
            $fatal(1);
        end
        if (!reset) begin
            if (credit_return) begin
                credits++;
            end
            if (job_done_valid) begin
                int key;
                key = 8 * int'(job_done_core) + int'(job_done_slot);
                done_count++;
                if (!busy[key]) begin
                    $display("ERROR cycle %0d: done for idle slot %0d", cycle, key);
                    errors++;
                end
                // Read the whole slot at once, ahead of every other operation. The
                // throughput phase has no bank operations.
                if (mode != 2) begin
                    for (int row = 7; row >= 0; row--) begin
                        op_queue_addr.push_front(8 * key + row);
                        op_queue_write.push_front(1'b0);
                        op_queue_gen.push_front(generation[key]);
                        op_queue_expect.push_front(expected_row(key / 8, key % 8, row, generation[key]));
                        reads_queued[key]++;
                    end
                end
                busy[key] = 0;
                done[key] = 1;
            end
            if (rd_rsp_valid) begin
                if (expect_cycle.size() == 0 || expect_cycle[0] != cycle) begin
                    $display("ERROR cycle %0d: unexpected return", cycle);
                    errors++;
                end else begin
                    void'(expect_cycle.pop_front());
                    if (rd_rsp_core != expect_core[0] || rd_rsp_data != expect_data[0]) begin
                        $display("ERROR cycle %0d: return core %0d data %h, want core %0d data %h", cycle,
                                 rd_rsp_core, rd_rsp_data, expect_core[0], expect_data[0]);
                        errors++;
                    end
                    for (int bank = 0; bank < 8; bank++) begin
                        if (rd_rsp_data[32*bank + 31]) entries_valid++;
                    end
                    reads_checked++;
                    void'(expect_core.pop_front());
                    void'(expect_data.pop_front());
                end
            end else begin
                if (expect_cycle.size() != 0 && expect_cycle[0] <= cycle) begin
                    $display("ERROR cycle %0d: missing return", cycle);
                    errors++;
                    void'(expect_cycle.pop_front());
                    void'(expect_core.pop_front());
                    void'(expect_data.pop_front());
                end
                if (rd_rsp_core != 0 || rd_rsp_data != 0) begin
                    $display("ERROR cycle %0d: return bus not zero while idle", cycle);
                    errors++;
                end
            end
        end
    end

    initial begin
        cycle = 0;
        errors = 0;
        credits = SKID;
        jobs_made = 0;
        mode = 0;
        last_op_cycle = 0;
        last_conflict_cycle = 0;
        group_valid = 1'b0;
        result_valid = '0;
        op_valid = 1'b0;
        op_write = 1'b0;
        for (int key = 0; key < 32; key++) begin
            generation[key] = 3'd0;
            busy[key] = 0;
            done[key] = 0;
            reads_queued[key] = 0;
            scrubs_queued[key] = 0;
        end
        // Scrub everything first, as after a core reset.
        for (int bank = 0; bank < 8; bank++) begin
            for (int address = 0; address < 256; address++) begin
                memory[bank][address] = '0;
            end
        end
        for (int address = 0; address < 256; address++) begin
            op_queue_addr.push_back(address);
            op_queue_write.push_back(1'b1);
            op_queue_gen.push_back(3'd0);
            op_queue_expect.push_back('0);
        end
        repeat (4) @(negedge clock);
        reset = 1'b0;
        wait (jobs_made == JOBS && waiting.size() == 0 && flight.size() == 0);
        repeat (400) @(negedge clock);
        if (done_count != JOBS) begin
            $display("ERROR: %0d jobs done of %0d", done_count, JOBS);
            errors++;
        end
        if (credits != SKID) begin
            $display("ERROR: %0d credits back of %0d", credits, SKID);
            errors++;
        end
        if (starved != 0) begin
            $display("ERROR: the feed waited %0d times for a credit without a bank conflict", starved);
            errors++;
        end
        $display("crossbar bench: %0d jobs, %0d groups, %0d reads, %0d valid entries, %0d errors",
                 done_count, groups_issued, reads_checked, entries_valid, errors);
        if (errors != 0 || reads_checked == 0) begin
            $display("FAIL");
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

endmodule
