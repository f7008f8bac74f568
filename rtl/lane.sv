// One projection lane: distance look-up, scaling, block offset and bound checks.
module lane #(
    parameter int COLUMN = 0    // entry of the row taken by this lane
) (
    input  logic        clock,
    input  logic        reset,

    // ROW BUS
    input  logic        row_valid,
    input  logic        row_empty,
    input  logic        row_last,
    input  logic [31:0] row_entry,
    input  logic [9:0]  row_y,
    input  logic [9:0]  row_x,
    input  logic [5:0]  row_num,
    input  logic        row_sub,
    input  logic [34:0] row_dist,
    input  logic [9:0]  row_rows8,
    input  logic [9:0]  row_cols8,
    input  logic [6:0]  row_target_c,
    input  logic [1:0]  row_core,
    input  logic [2:0]  row_slot,
    input  logic [2:0]  row_gen,

    // RESULT
    output logic        out_valid,
    output logic [2:0]  out_row,
    output logic [2:0]  out_col,
    output logic [30:0] out_data,
    output logic        out_group_valid,
    output logic        out_last,
    output logic [1:0]  out_core,
    output logic [2:0]  out_slot,
    output logic [2:0]  out_gen
);

    // Rows arrive only from the target's own 64-row band and from region columns C-1 to
    // C+1, so the position is worked out relative to the target region in a few bits.
    // Inside those regions the region check implies the AV1 window, and a row offset of 8
    // or more blocks, or a column offset of 16 or more, always leaves the region.

    // INPUT REGISTER
    logic        in_valid;
    logic        in_empty;
    logic        in_last;
    logic [28:0] in_entry;
    logic [9:0]  in_y;
    logic [9:3]  in_x;
    logic [5:0]  in_num;
    logic        in_sub;
    logic [34:0] in_dist;
    logic [9:0]  in_rows8;
    logic [9:0]  in_cols8;
    logic [6:0]  in_target_c;
    logic [1:0]  in_core;
    logic [2:0]  in_slot;
    logic [2:0]  in_gen;

    always_ff @(posedge clock) begin
        if (reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= row_valid;
        end
    end

    always_ff @(posedge clock) begin
        in_empty    <= row_empty;
        in_last     <= row_last;
        in_entry    <= row_entry[28:0];
        in_y        <= row_y;
        in_x        <= row_x[9:3];
        in_num      <= row_num;
        in_sub      <= row_sub;
        in_dist     <= row_dist;
        in_rows8    <= row_rows8;
        in_cols8    <= row_cols8;
        in_target_c <= row_target_c;
        in_core     <= row_core;
        in_slot     <= row_slot;
        in_gen      <= row_gen;
    end

    // CARRY-SAVE ARITHMETIC
    // Products are formed as Baugh-Wooley partial products, in which the sign bit of each
    // is inverted and a constant makes up for it, and reduced by rows of full adders.
    function automatic logic [1:0][33:0] carry_save(logic [33:0] first, logic [33:0] second, logic [33:0] third);
        carry_save[0] = first ^ second ^ third;
        carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    function automatic logic [1:0][33:0] reduce(logic [15:0][33:0] operand, int count);
        logic [15:0][33:0] word;
        logic [1:0][33:0]  pair;
        int                remaining;
        int                next;
        word = operand;
        remaining = count;
        while (remaining > 2) begin
            next = 0;
            for (int group = 0; group + 3 <= remaining; group += 3) begin
                pair = carry_save(word[group], word[group + 1], word[group + 2]);
                word[next] = pair[0];
                word[next + 1] = pair[1];
                next += 2;
            end
            for (int rest = remaining - remaining % 3; rest < remaining; rest++) begin
                word[next] = word[rest];
                next += 1;
            end
            remaining = next;
        end
        return {word[1], word[0]};
    endfunction

    // Vector times numerator, both signed. The numerator's sign row is added as the
    // inverted vector plus one.
    function automatic logic signed [18:0] weigh(logic [12:0] vector, logic [5:0] numerator);
        logic [15:0][33:0] word;
        logic [1:0][33:0]  pair;
        logic [12:0]       inverted;
        word = '0;
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            word[bit_index] = 34'({~(numerator[bit_index] & vector[12]), vector[11:0] & {12{numerator[bit_index]}}}) << bit_index;
        end
        inverted = ~vector;
        word[5] = 34'({~(numerator[5] & inverted[12]), inverted[11:0] & {12{numerator[5]}}}) << 5;
        word[6] = 34'h0_0004_1000 | (34'(numerator[5]) << 5);
        pair = reduce(word, 7);
        return 19'(pair[0] + pair[1]);
    endfunction

    // Product times divisor, left as a sum and a carry word for stage 3 to add. The
    // last word holds the sign constant 2^33 + 2^18 and the rounding addend.
    function automatic logic [1:0][33:0] scale(logic signed [18:0] value, logic [14:0] divisor_value);
        logic [15:0][33:0] word;
        for (int bit_index = 0; bit_index < 15; bit_index++) begin
            word[bit_index] = 34'({~(divisor_value[bit_index] & value[18]), value[17:0] & {18{divisor_value[bit_index]}}}) << bit_index;
        end
        word[15] = value[18] ? 34'h2_0013_DFFF : 34'h2_0004_2000;
        return reduce(word, 16);
    endfunction

    // STAGE 1: DROP RULES, DIVISOR LOOK-UP, VECTOR TIMES NUMERATOR
    logic [2:0]  reference;
    logic [4:0]  distance;
    logic [14:0] divisor;
    logic [12:0] vector_row;
    logic [12:0] vector_col;
    logic [9:0]  source_x;
    logic [1:0]  region_step;
    logic        source_inside;

    assign reference  = in_entry[28:26];
    assign vector_row = in_entry[12:0];
    assign vector_col = in_entry[25:13];
    assign source_x   = {in_x[9:3], 3'(COLUMN)};

    always_comb begin
        distance = 5'd0;
        for (int index = 1; index < 8; index++) begin
            if (reference == 3'(index)) begin
                distance = in_dist[5*index-5 +: 5];
            end
        end
    end

    always_comb begin
        case (distance)
            5'd1:    divisor = 15'd16384;
            5'd2:    divisor = 15'd8192;
            5'd3:    divisor = 15'd5461;
            5'd4:    divisor = 15'd4096;
            5'd5:    divisor = 15'd3276;
            5'd6:    divisor = 15'd2730;
            5'd7:    divisor = 15'd2340;
            5'd8:    divisor = 15'd2048;
            5'd9:    divisor = 15'd1820;
            5'd10:   divisor = 15'd1638;
            5'd11:   divisor = 15'd1489;
            5'd12:   divisor = 15'd1365;
            5'd13:   divisor = 15'd1260;
            5'd14:   divisor = 15'd1170;
            5'd15:   divisor = 15'd1092;
            5'd16:   divisor = 15'd1024;
            5'd17:   divisor = 15'd963;
            5'd18:   divisor = 15'd910;
            5'd19:   divisor = 15'd862;
            5'd20:   divisor = 15'd819;
            5'd21:   divisor = 15'd780;
            5'd22:   divisor = 15'd744;
            5'd23:   divisor = 15'd712;
            5'd24:   divisor = 15'd682;
            5'd25:   divisor = 15'd655;
            5'd26:   divisor = 15'd630;
            5'd27:   divisor = 15'd606;
            5'd28:   divisor = 15'd585;
            5'd29:   divisor = 15'd564;
            5'd30:   divisor = 15'd546;
            5'd31:   divisor = 15'd528;
            default: divisor = 15'd0;
        endcase
    end

    assign source_inside = (in_y < in_rows8) & (source_x < in_cols8);
    assign region_step   = in_x[4:3] - in_target_c[1:0];

    logic               stage1_valid;
    logic               stage1_keep;
    logic signed [18:0] stage1_row_scaled;
    logic signed [18:0] stage1_col_scaled;
    logic [14:0]        stage1_divisor;
    logic               stage1_sub;
    logic [2:0]         stage1_row_start;
    logic [4:0]         stage1_col_start;   // signed, -8 to 15
    logic [3:0]         stage1_row_limit;
    logic [3:0]         stage1_col_limit;
    logic [30:0]        stage1_data;
    logic               stage1_last;
    logic [1:0]         stage1_core;
    logic [2:0]         stage1_slot;
    logic [2:0]         stage1_gen;

    always_ff @(posedge clock) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage1_keep  <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
            stage1_keep  <= in_valid & ~in_empty & (distance != 5'd0) & source_inside;
        end
    end

    always_ff @(posedge clock) begin
        stage1_row_scaled <= weigh(vector_row, in_num);
        stage1_col_scaled <= weigh(vector_col, in_num);
        stage1_divisor    <= divisor;
        stage1_sub        <= in_sub;
        stage1_row_start  <= in_y[2:0];
        stage1_col_start  <= {region_step, 3'(COLUMN)};
        stage1_row_limit  <= (in_rows8[9:3] == in_y[9:3]) ? {1'b0, in_rows8[2:0]} : 4'd8;
        stage1_col_limit  <= (in_cols8[9:3] == in_target_c) ? {1'b0, in_cols8[2:0]} : 4'd8;
        stage1_data       <= {distance, vector_col, vector_row};
        stage1_last       <= in_last;
        stage1_core       <= in_core;
        stage1_slot       <= in_slot;
        stage1_gen        <= in_gen;
    end

    // STAGE 2: TIMES DIVISOR, IN CARRY-SAVE FORM
    // The rounding of AV1's round2signed and of the block offset's shift is folded into
    // one addend, which depends only on the product's sign:
    //   offset = (product + 8192) >> 20             for product >= 0
    //   offset = (product + 2^20 - 8193) >>> 20     for product < 0
    // The clamp to 16383 acts only beyond 255 blocks, where the result is dropped anyway.
    logic               stage2_valid;
    logic               stage2_keep;
    logic [1:0][33:0]   stage2_row_product;
    logic [1:0][33:0]   stage2_col_product;
    logic               stage2_sub;
    logic [2:0]         stage2_row_start;
    logic [4:0]         stage2_col_start;
    logic [3:0]         stage2_row_limit;
    logic [3:0]         stage2_col_limit;
    logic [30:0]        stage2_data;
    logic               stage2_last;
    logic [1:0]         stage2_core;
    logic [2:0]         stage2_slot;
    logic [2:0]         stage2_gen;

    always_ff @(posedge clock) begin
        if (reset) begin
            stage2_valid <= 1'b0;
            stage2_keep  <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_keep  <= stage1_keep;
        end
    end

    always_ff @(posedge clock) begin
        stage2_row_product <= scale(stage1_row_scaled, stage1_divisor);
        stage2_col_product <= scale(stage1_col_scaled, stage1_divisor);
        stage2_sub         <= stage1_sub;
        stage2_row_start   <= stage1_row_start;
        stage2_col_start   <= stage1_col_start;
        stage2_row_limit   <= stage1_row_limit;
        stage2_col_limit   <= stage1_col_limit;
        stage2_data        <= stage1_data;
        stage2_last        <= stage1_last;
        stage2_core        <= stage1_core;
        stage2_slot        <= stage1_slot;
        stage2_gen         <= stage1_gen;
    end

    // STAGE 3: BLOCK OFFSET
    // An offset of -8 rows or -16 columns passes here and fails the range check.
    logic [33:0] row_rounded;
    logic [33:0] col_rounded;
    logic        row_near;
    logic        col_near;

    assign row_rounded = stage2_row_product[0] + stage2_row_product[1];
    assign col_rounded = stage2_col_product[0] + stage2_col_product[1];
    assign row_near    = (row_rounded[33:23] == '0) | (row_rounded[33:23] == '1);
    assign col_near    = (col_rounded[33:24] == '0) | (col_rounded[33:24] == '1);

    logic               stage3_valid;
    logic               stage3_keep;
    logic signed [3:0]  stage3_row_offset;
    logic signed [4:0]  stage3_col_offset;
    logic               stage3_sub;
    logic [2:0]         stage3_row_start;
    logic [4:0]         stage3_col_start;
    logic [3:0]         stage3_row_limit;
    logic [3:0]         stage3_col_limit;
    logic [30:0]        stage3_data;
    logic               stage3_last;
    logic [1:0]         stage3_core;
    logic [2:0]         stage3_slot;
    logic [2:0]         stage3_gen;

    always_ff @(posedge clock) begin
        if (reset) begin
            stage3_valid <= 1'b0;
            stage3_keep  <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_keep  <= stage2_keep & row_near & col_near;
        end
    end

    always_ff @(posedge clock) begin
        stage3_row_offset <= row_rounded[23:20];
        stage3_col_offset <= col_rounded[24:20];
        stage3_sub        <= stage2_sub;
        stage3_row_start  <= stage2_row_start;
        stage3_col_start  <= stage2_col_start;
        stage3_row_limit  <= stage2_row_limit;
        stage3_col_limit  <= stage2_col_limit;
        stage3_data       <= stage2_data;
        stage3_last       <= stage2_last;
        stage3_core       <= stage2_core;
        stage3_slot       <= stage2_slot;
        stage3_gen        <= stage2_gen;
    end

    // STAGE 4: TARGET POSITION AND REGION CHECK
    logic signed [4:0] target_row;     // -7 to 15
    logic signed [5:0] target_col;     // -24 to 31
    logic              target_inside;

    always_comb begin
        if (stage3_sub) begin
            target_row = $signed({2'b00, stage3_row_start}) - 5'(stage3_row_offset);
            target_col = 6'($signed(stage3_col_start)) - 6'(stage3_col_offset);
        end else begin
            target_row = $signed({2'b00, stage3_row_start}) + 5'(stage3_row_offset);
            target_col = 6'($signed(stage3_col_start)) + 6'(stage3_col_offset);
        end
    end

    assign target_inside = (target_row >= 0) & (target_row < $signed({1'b0, stage3_row_limit}))
                         & (target_col >= 0) & (target_col < $signed({2'b00, stage3_col_limit}));

    always_ff @(posedge clock) begin
        if (reset) begin
            out_group_valid <= 1'b0;
            out_valid       <= 1'b0;
        end else begin
            out_group_valid <= stage3_valid;
            out_valid       <= stage3_keep & target_inside;
        end
    end

    always_ff @(posedge clock) begin
        out_row  <= target_row[2:0];
        out_col  <= target_col[2:0];
        out_data <= stage3_data;
        out_last <= stage3_last;
        out_core <= stage3_core;
        out_slot <= stage3_slot;
        out_gen  <= stage3_gen;
    end

endmodule
