// Unit bench of the scale table and the projection lanes against the interface note's projection steps.
module lane_bench;

    localparam int ROWS = 40000;
    localparam int LATENCY = 4;

    localparam int DIVISOR [32] = '{0, 16384, 8192, 5461, 4096, 3276, 2730, 2340, 2048, 1820, 1638, 1489,
                                    1365, 1260, 1170, 1092, 1024, 963, 910, 862, 819, 780, 744, 712, 682,
                                    655, 630, 606, 585, 564, 546, 528};

    logic clock = 1'b0;
    logic reset = 1'b1;

    always #5 clock = ~clock;

    // ROW BUS
    logic         row_valid;
    logic         row_empty;
    logic         row_last;
    logic [255:0] row_entry;
    logic [9:0]   row_y;
    logic [9:0]   row_x;
    logic [5:0]   row_num;
    logic         row_sub;
    logic [34:0]  row_dist;
    logic [9:0]   row_rows8;
    logic [9:0]   row_cols8;
    logic [6:0]   row_target_r;
    logic [6:0]   row_target_c;
    logic [1:0]   row_core;
    logic [2:0]   row_slot;
    logic [2:0]   row_gen;

    logic [7:0]        out_valid;
    logic [7:0][2:0]   out_row;
    logic [7:0][2:0]   out_col;
    logic [7:0][30:0]  out_data;
    logic [7:0]        out_group_valid;
    logic [7:0]        out_last;
    logic [7:0][1:0]   out_core;
    logic [7:0][2:0]   out_slot;
    logic [7:0][2:0]   out_gen;

    logic                  entry_valid;
    logic [7:0]            entry_inside;
    logic [7:0][28:0]      entry_data;
    logic [6:0][20:0]      entry_scale;
    logic [34:0]           entry_dist;
    logic [2:0]            entry_row_start;
    logic [1:0]            entry_region_step;
    logic [3:0]            entry_row_limit;
    logic [3:0]            entry_col_limit;
    logic                  entry_last;
    logic [1:0]            entry_core;
    logic [2:0]            entry_slot;
    logic [2:0]            entry_gen;

    scale_table #(.LANES(8)) table_unit (
        .clock            (clock),
        .reset            (reset),
        .row_valid        (row_valid),
        .row_empty        (row_empty),
        .row_last         (row_last),
        .row_entry        (row_entry),
        .row_y            (row_y),
        .row_x            (row_x),
        .row_num          (row_num),
        .row_sub          (row_sub),
        .row_dist         (row_dist),
        .row_rows8        (row_rows8),
        .row_cols8        (row_cols8),
        .row_target_c     (row_target_c),
        .row_core         (row_core),
        .row_slot         (row_slot),
        .row_gen          (row_gen),
        .entry_valid      (entry_valid),
        .entry_inside     (entry_inside),
        .entry_data       (entry_data),
        .entry_scale      (entry_scale),
        .entry_dist       (entry_dist),
        .entry_row_start  (entry_row_start),
        .entry_region_step(entry_region_step),
        .entry_row_limit  (entry_row_limit),
        .entry_col_limit  (entry_col_limit),
        .entry_last       (entry_last),
        .entry_core       (entry_core),
        .entry_slot       (entry_slot),
        .entry_gen        (entry_gen)
    );

    for (genvar column = 0; column < 8; column++) begin : lanes
        lane #(.COLUMN(column)) unit (
            .clock            (clock),
            .reset            (reset),
            .entry_valid      (entry_valid),
            .entry_inside     (entry_inside[column]),
            .entry_data       (entry_data[column]),
            .entry_scale      (entry_scale),
            .entry_dist       (entry_dist),
            .entry_row_start  (entry_row_start),
            .entry_region_step(entry_region_step),
            .entry_row_limit  (entry_row_limit),
            .entry_col_limit  (entry_col_limit),
            .entry_last       (entry_last),
            .entry_core       (entry_core),
            .entry_slot       (entry_slot),
            .entry_gen        (entry_gen),
            .out_valid        (out_valid[column]),
            .out_row          (out_row[column]),
            .out_col          (out_col[column]),
            .out_data         (out_data[column]),
            .out_group_valid  (out_group_valid[column]),
            .out_last         (out_last[column]),
            .out_core         (out_core[column]),
            .out_slot         (out_slot[column]),
            .out_gen          (out_gen[column])
        );
    end

    // REFERENCE
    function automatic longint round2signed(longint value, int bits);
        if (value >= 0) begin
            return (value + (longint'(1) << (bits - 1))) >>> bits;
        end
        return -((-value + (longint'(1) << (bits - 1))) >>> bits);
    endfunction

    function automatic longint block_offset(longint vector, longint num, longint divisor);
        longint scaled;
        scaled = round2signed(vector * num * divisor, 14);
        if (scaled > 16383) scaled = 16383;
        if (scaled < -16383) scaled = -16383;
        if (scaled >= 0) return scaled >>> 6;
        return -((-scaled) >>> 6);
    endfunction

    // Steps 1 to 4 as written, returning {kept, row, col, data}.
    function automatic logic [37:0] reference(logic [31:0] entry, int y, int x, int num, bit sub,
                                              logic [34:0] dist_table, int rows8, int cols8,
                                              int target_r, int target_c);
        int     ref_index;
        int     distance;
        longint mvr;
        longint mvc;
        longint oy;
        longint ox;
        longint ty;
        longint tx;
        bit     kept;
        ref_index = int'(entry[28:26]);
        distance = (ref_index == 0) ? 0 : int'(dist_table[5*ref_index-5 +: 5]);
        mvr = longint'($signed(entry[12:0]));
        mvc = longint'($signed(entry[25:13]));
        if (y >= rows8 || x >= cols8 || ref_index == 0 || distance == 0) begin
            return '0;
        end
        oy = block_offset(mvr, num, DIVISOR[distance]);
        ox = block_offset(mvc, num, DIVISOR[distance]);
        ty = sub ? y - oy : y + oy;
        tx = sub ? x - ox : x + ox;
        kept = (ty >= 0) && (ty < rows8) && (tx >= 0) && (tx < cols8)
            && (ty >= 8 * (y / 8)) && (ty < 8 * (y / 8) + 8)
            && (tx >= 8 * (x / 8) - 8) && (tx < 8 * (x / 8) + 16)
            && (ty / 8 == target_r) && (tx / 8 == target_c);
        if (!kept) begin
            return '0;
        end
        return {1'b1, 3'(ty % 8), 3'(tx % 8), 5'(distance), entry[25:0]};
    endfunction

    // STIMULUS
    function automatic logic [12:0] random_vector(int distance, int num);
        int     choice;
        longint step;
        longint edge_value;
        longint vector;
        choice = $urandom_range(0, 9);
        if (choice == 0) return 13'($urandom);
        if (choice == 1) return ($urandom_range(0, 1) == 1) ? 13'd4095 : -13'sd4095;
        if (choice == 2) return 13'h1000;
        if (choice < 5) return 13'($signed($urandom_range(0, 1200)) - 600);
        if (num == 0 || distance == 0) return 13'($urandom);
        // Land on either side of the edge at which the block offset reaches k.
        step = longint'(num < 0 ? -num : num) * DIVISOR[distance];
        edge_value = longint'($urandom_range(1, 9)) * (longint'(1) << 20) - 8192;
        vector = (edge_value + step - 1) / step - longint'($urandom_range(0, 1));
        if ($urandom_range(0, 1) == 1) vector = -vector;
        if (vector > 4095) vector = 4095;
        if (vector < -4096) vector = -4096;
        return 13'(vector);
    endfunction

    int rows8;
    int cols8;
    int target_r;
    int target_c;
    int source_c;
    int num;
    int distance;
    logic [31:0] entry;
    logic [37:0] expected [8][$];
    int issued_cycle [$];
    int cycle;
    int errors;
    int kept_count;
    int checked;
    int clamp_count;

    task automatic new_frame();
        int choice;
        choice = $urandom_range(0, 3);
        if (choice == 0) begin
            rows8 = 8 * $urandom_range(1, 20) + $urandom_range(0, 7);
            cols8 = 8 * $urandom_range(1, 20) + $urandom_range(0, 7);
        end else if (choice == 1) begin
            rows8 = 540;
            cols8 = 960;
        end else if (choice == 2) begin
            rows8 = 270;
            cols8 = 480;
        end else begin
            rows8 = $urandom_range(1, 1023);
            cols8 = $urandom_range(1, 1023);
        end
    endtask

    task automatic drive_row();
        int y;
        int rr;
        int rc;
        rr = (rows8 + 7) / 8;
        rc = (cols8 + 7) / 8;
        target_r = $urandom_range(0, rr - 1);
        target_c = $urandom_range(0, rc - 1);
        if ($urandom_range(0, 3) == 0) target_r = rr - 1;
        if ($urandom_range(0, 3) == 0) target_c = rc - 1;
        do begin
            source_c = target_c + $urandom_range(0, 2) - 1;
        end while (source_c < 0 || source_c >= rc);
        y = 8 * target_r + $urandom_range(0, 7);
        num = $urandom_range(0, 62) - 31;
        if ($urandom_range(0, 15) == 0) num = -32;
        row_valid    = 1'b1;
        row_empty    = ($urandom_range(0, 31) == 0);
        row_last     = ($urandom_range(0, 7) == 0);
        row_y        = 10'(y);
        row_x        = 10'(8 * source_c);
        row_num      = 6'(num);
        row_sub      = 1'($urandom_range(0, 1));
        row_rows8    = 10'(rows8);
        row_cols8    = 10'(cols8);
        row_target_r = 7'(target_r);
        row_target_c = 7'(target_c);
        row_core     = 2'($urandom);
        row_slot     = 3'($urandom);
        row_gen      = 3'($urandom);
        for (int r = 1; r < 8; r++) begin
            row_dist[5*r-5 +: 5] = ($urandom_range(0, 7) == 0) ? 5'd0 : 5'($urandom_range(1, 31));
        end
        if ($urandom_range(0, 3) == 0) row_dist[4:0] = 5'd1;
        for (int lane_index = 0; lane_index < 8; lane_index++) begin
            entry[28:26] = 3'($urandom);
            entry[31:29] = 3'($urandom);
            distance = (entry[28:26] == 0) ? 0 : int'(row_dist[5*int'(entry[28:26])-5 +: 5]);
            entry[12:0]  = random_vector(distance, num);
            entry[25:13] = random_vector(distance, num);
            row_entry[32*lane_index +: 32] = entry;
            if (row_empty) begin
                expected[lane_index].push_back('0);
            end else begin
                expected[lane_index].push_back(reference(entry, y, 8 * source_c + lane_index, num, row_sub,
                                                         row_dist, rows8, cols8, target_r, target_c));
            end
        end
        issued_cycle.push_back(cycle);
    endtask

    // CHECK
    logic [1:0] side_core [$];
    logic [2:0] side_slot [$];
    logic [2:0] side_gen [$];
    logic       side_last [$];

    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (!reset && out_group_valid[0]) begin
            if (issued_cycle.size() == 0) begin
                $display("ERROR cycle %0d: result without a row", cycle);
                errors++;
            end else begin
                if (cycle - issued_cycle[0] != LATENCY) begin
                    $display("ERROR cycle %0d: latency %0d", cycle, cycle - issued_cycle[0]);
                    errors++;
                end
                void'(issued_cycle.pop_front());
                if (out_core[7] != side_core[0] || out_slot[7] != side_slot[0] || out_gen[7] != side_gen[0]
                    || out_last[7] != side_last[0]) begin
                    $display("ERROR cycle %0d: sideband", cycle);
                    errors++;
                end
                void'(side_core.pop_front());
                void'(side_slot.pop_front());
                void'(side_gen.pop_front());
                void'(side_last.pop_front());
                for (int lane_index = 0; lane_index < 8; lane_index++) begin
                    logic [37:0] want;
                    logic [37:0] got;
                    want = expected[lane_index].pop_front();
                    got = out_valid[lane_index] ? {1'b1, out_row[lane_index], out_col[lane_index], out_data[lane_index]} : '0;
                    checked++;
                    if (want[37]) kept_count++;
                    if (got != want) begin
                        $display("ERROR cycle %0d lane %0d: got %h want %h", cycle, lane_index, got, want);
                        errors++;
                    end
                end
            end
        end
        if (out_group_valid != {8{out_group_valid[0]}}) begin
            $display("ERROR cycle %0d: lanes out of step", cycle);
            errors++;
        end
    end

    initial begin
        cycle = 0;
        errors = 0;
        checked = 0;
        kept_count = 0;
        row_valid = 1'b0;
        row_empty = 1'b0;
        row_last = 1'b0;
        row_entry = '0;
        repeat (3) @(negedge clock);
        reset = 1'b0;
        new_frame();
        for (int row = 0; row < ROWS; row++) begin
            @(negedge clock);
            if (row % 64 == 0) new_frame();
            if ($urandom_range(0, 4) == 0) begin
                row_valid = 1'b0;
            end else begin
                drive_row();
                side_core.push_back(row_core);
                side_slot.push_back(row_slot);
                side_gen.push_back(row_gen);
                side_last.push_back(row_last);
            end
        end
        @(negedge clock);
        row_valid = 1'b0;
        repeat (10) @(negedge clock);
        if (issued_cycle.size() != 0) begin
            $display("ERROR: %0d rows without a result", issued_cycle.size());
            errors++;
        end
        $display("lane bench: %0d entries checked, %0d kept, %0d errors", checked, kept_count, errors);
        if (errors != 0 || checked == 0) begin
            $display("FAIL");
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

endmodule
