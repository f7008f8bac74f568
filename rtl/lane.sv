// One projection lane: scaling, block offset and region check of one entry per cycle.
module lane #(
    parameter int COLUMN = 0    // entry of the row taken by this lane
) (
    input  logic              clock,
    input  logic              reset,

    // ENTRY BUS
    input  logic              entry_valid,
    input  logic              entry_inside,
    input  logic [28:0]       entry_data,       // {reference, column, row}
    input  logic [6:0][20:0]  entry_scale,      // signed, references 1 to 7
    input  logic [34:0]       entry_dist,
    input  logic [2:0]        entry_row_start,
    input  logic [1:0]        entry_region_step,
    input  logic [3:0]        entry_row_limit,
    input  logic [3:0]        entry_col_limit,
    input  logic              entry_last,
    input  logic [1:0]        entry_core,
    input  logic [2:0]        entry_slot,
    input  logic [2:0]        entry_gen,

    // RESULT
    output logic              out_valid,
    output logic [2:0]        out_row,
    output logic [2:0]        out_col,
    output logic [30:0]       out_data,
    output logic              out_group_valid,
    output logic              out_last,
    output logic [1:0]        out_core,
    output logic [2:0]        out_slot,
    output logic [2:0]        out_gen
);

    // Rows arrive only from the target's own 64-row band and from region columns C-1 to
    // C+1, so the position is worked out relative to the target region in a few bits.
    // Inside those regions the region check implies the AV1 window, and a row offset of 8
    // or more blocks, or a column offset of 16 or more, always leaves the region.

    // REFERENCE SELECTION
    // The entry's reference picks its distance and scale from the scale table on the
    // way into the input register.
    logic [2:0]  reference;
    logic [4:0]  distance;
    logic [20:0] scale;

    assign reference = entry_data[28:26];

    always_comb begin
        distance = '0;
        scale    = '0;
        for (int index = 1; index < 8; index++) begin
            distance = distance | ({5{reference == 3'(index)}} & entry_dist[5*index-5 +: 5]);
            scale    = scale | ({21{reference == 3'(index)}} & entry_scale[index - 1]);
        end
    end

    // INPUT REGISTER
    logic        in_valid;
    logic        in_candidate;
    logic [25:0] in_vector;
    logic [4:0]  in_dist;
    logic [20:0] in_scale;
    logic [2:0]  in_row_start;
    logic [1:0]  in_region_step;
    logic [3:0]  in_row_limit;
    logic [3:0]  in_col_limit;
    logic        in_last;
    logic [1:0]  in_core;
    logic [2:0]  in_slot;
    logic [2:0]  in_gen;

    always_ff @(posedge clock) begin
        if (reset) begin
            in_valid     <= 1'b0;
            in_candidate <= 1'b0;
        end else begin
            in_valid     <= entry_valid;
            in_candidate <= entry_inside & (distance != 5'd0);
        end
    end

    always_ff @(posedge clock) begin
        in_vector      <= entry_data[25:0];
        in_dist        <= distance;
        in_scale       <= scale;
        in_row_start   <= entry_row_start;
        in_region_step <= entry_region_step;
        in_row_limit   <= entry_row_limit;
        in_col_limit   <= entry_col_limit;
        in_last        <= entry_last;
        in_core        <= entry_core;
        in_slot        <= entry_slot;
        in_gen         <= entry_gen;
    end

    // ARITHMETIC
    // Products are formed in carry-save form and added by a parallel-prefix adder, so
    // that the adder's depth does not follow its width.
    function automatic logic [1:0][32:0] carry_save(logic [32:0] first, logic [32:0] second, logic [32:0] third);
        carry_save[0] = first ^ second ^ third;
        carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    function automatic logic [1:0][32:0] reduce(logic [9:0][32:0] operand, int count);
        logic [9:0][32:0] word;
        logic [1:0][32:0] pair;
        int               remaining;
        int               next;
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

    // Returns {carry out, sum}.
    function automatic logic [20:0] prefix_add(logic [19:0] first, logic [19:0] second, logic carry_in);
        logic [19:0] propagate;
        logic [19:0] carry_generate;
        logic [19:0] carry_propagate;
        logic [19:0] sum;
        propagate       = first ^ second;
        carry_generate  = first & second;
        carry_propagate = propagate;
        carry_generate[0] = carry_generate[0] | (propagate[0] & carry_in);
        for (int span = 1; span < 20; span *= 2) begin
            for (int index = 19; index >= span; index--) begin
                carry_generate[index]  = carry_generate[index] | (carry_propagate[index] & carry_generate[index - span]);
                carry_propagate[index] = carry_propagate[index] & carry_propagate[index - span];
            end
        end
        sum[0] = propagate[0] ^ carry_in;
        for (int index = 1; index < 20; index++) begin
            sum[index] = propagate[index] ^ carry_generate[index - 1];
        end
        return {carry_generate[19], sum};
    endfunction

    // Vector times scale plus the rounding addend, as a sum and a carry word. Radix-4
    // Booth digits of the vector select the scale or twice it. Each partial product's
    // sign bit is inverted and the constant -5461 * 2^21 makes up for all seven.
    // AV1's round2signed and the block offset's shift fold into one addend, which
    // depends only on the product's sign:
    //   offset = (product + 8192) >> 20             for product >= 0
    //   offset = (product + 2^20 - 8193) >>> 20     for product < 0
    // A zero product gives offset 0 with either addend.
    localparam logic [32:0] SIGN_CORRECTION = -(33'd5461 << 21);

    function automatic logic [1:0][32:0] scale_product(logic [12:0] vector, logic [20:0] factor);
        logic [9:0][32:0] word;
        logic [14:0]      window;
        logic [2:0]       digit;
        logic             one;
        logic             two;
        logic [21:0]      multiple;
        logic [21:0]      partial;
        window = {vector[12], vector, 1'b0};
        word = '0;
        for (int index = 0; index < 7; index++) begin
            digit    = window[2*index +: 3];
            one      = digit[1] ^ digit[0];
            two      = (digit == 3'b100) | (digit == 3'b011);
            multiple = one ? {factor[20], factor} : (two ? {factor, 1'b0} : 22'd0);
            partial  = digit[2] ? ~multiple : multiple;
            word[index] = 33'({~partial[21], partial[20:0]}) << (2 * index);
            word[7][2*index] = digit[2];
        end
        word[8] = SIGN_CORRECTION + ((vector[12] ^ factor[20]) ? 33'd1040383 : 33'd8192);
        return reduce(word, 9);
    endfunction

    // STAGE 1: PRODUCTS
    // Above bit 12 each product is kept as a sum and a carry word, with the carry out of
    // bits 12:0.
    logic [1:0][32:0] row_product;
    logic [1:0][32:0] col_product;
    logic [20:0]      row_low;
    logic [20:0]      col_low;

    assign row_product = scale_product(in_vector[12:0], in_scale);
    assign col_product = scale_product(in_vector[25:13], in_scale);
    assign row_low     = prefix_add(20'(row_product[0][12:0]), 20'(row_product[1][12:0]), 1'b0);
    assign col_low     = prefix_add(20'(col_product[0][12:0]), 20'(col_product[1][12:0]), 1'b0);

    logic         scaled_valid;
    logic         scaled_keep;
    logic [32:13] scaled_row_sum;
    logic [32:13] scaled_row_carry;
    logic         scaled_row_low;
    logic [32:13] scaled_col_sum;
    logic [32:13] scaled_col_carry;
    logic         scaled_col_low;
    logic [30:0]  scaled_data;
    logic [2:0]   scaled_row_start;
    logic [4:0]   scaled_col_start;     // signed, -8 to 15
    logic [3:0]   scaled_row_limit;
    logic [3:0]   scaled_col_limit;
    logic         scaled_last;
    logic [1:0]   scaled_core;
    logic [2:0]   scaled_slot;
    logic [2:0]   scaled_gen;

    always_ff @(posedge clock) begin
        if (reset) begin
            scaled_valid <= 1'b0;
            scaled_keep  <= 1'b0;
        end else begin
            scaled_valid <= in_valid;
            scaled_keep  <= in_candidate;
        end
    end

    always_ff @(posedge clock) begin
        scaled_row_sum   <= row_product[0][32:13];
        scaled_row_carry <= row_product[1][32:13];
        scaled_row_low   <= row_low[13];
        scaled_col_sum   <= col_product[0][32:13];
        scaled_col_carry <= col_product[1][32:13];
        scaled_col_low   <= col_low[13];
        scaled_data      <= {in_dist, in_vector};
        scaled_row_start <= in_row_start;
        scaled_col_start <= {in_region_step, 3'(COLUMN)};
        scaled_row_limit <= in_row_limit;
        scaled_col_limit <= in_col_limit;
        scaled_last      <= in_last;
        scaled_core      <= in_core;
        scaled_slot      <= in_slot;
        scaled_gen       <= in_gen;
    end

    // STAGE 2: BLOCK OFFSET AND REGION CHECK
    // Bits 32:20 of the rounded product are the offset. The clamp to 16383 acts only
    // beyond 255 blocks, where the result is dropped anyway. An offset of -8 rows or
    // -16 columns fails the range check.
    logic [20:0]       row_rounded;
    logic [20:0]       col_rounded;
    logic              row_near;
    logic              col_near;
    logic signed [4:0] target_row;     // -8 to 14
    logic signed [5:0] target_col;     // -24 to 30
    logic              target_inside;

    assign row_rounded = prefix_add(scaled_row_sum, scaled_row_carry, scaled_row_low);
    assign col_rounded = prefix_add(scaled_col_sum, scaled_col_carry, scaled_col_low);
    assign row_near    = (row_rounded[19:10] == '0) | (row_rounded[19:10] == '1);
    assign col_near    = (col_rounded[19:11] == '0) | (col_rounded[19:11] == '1);
    assign target_row  = $signed({2'b00, scaled_row_start}) + 5'($signed(row_rounded[10:7]));
    assign target_col  = 6'($signed(scaled_col_start)) + 6'($signed(col_rounded[11:7]));

    assign target_inside = row_near & col_near
                         & (target_row >= 0) & (target_row < $signed({1'b0, scaled_row_limit}))
                         & (target_col >= 0) & (target_col < $signed({2'b00, scaled_col_limit}));

    always_ff @(posedge clock) begin
        if (reset) begin
            out_group_valid <= 1'b0;
            out_valid       <= 1'b0;
        end else begin
            out_group_valid <= scaled_valid;
            out_valid       <= scaled_keep & target_inside;
        end
    end

    always_ff @(posedge clock) begin
        out_row  <= target_row[2:0];
        out_col  <= target_col[2:0];
        out_data <= scaled_data;
        out_last <= scaled_last;
        out_core <= scaled_core;
        out_slot <= scaled_slot;
        out_gen  <= scaled_gen;
    end

endmodule
