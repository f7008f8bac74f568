// Scale factors of a row's seven references and the per-lane entry bus.
module scale_table #(
    parameter int LANES = 8
) (
    input  logic                   clock,
    input  logic                   reset,

    // ROW BUS
    input  logic                   row_valid,
    input  logic                   row_empty,
    input  logic                   row_last,
    input  logic [32*LANES-1:0]    row_entry,
    input  logic [9:0]             row_y,
    input  logic [9:0]             row_x,
    input  logic [5:0]             row_num,
    input  logic                   row_sub,
    input  logic [34:0]            row_dist,
    input  logic [9:0]             row_rows8,
    input  logic [9:0]             row_cols8,
    input  logic [6:0]             row_target_c,
    input  logic [1:0]             row_core,
    input  logic [2:0]             row_slot,
    input  logic [2:0]             row_gen,

    // ENTRY BUS
    output logic                   entry_valid,
    output logic [LANES-1:0]       entry_inside,       // valid, not a marker, source block in the frame
    output logic [LANES-1:0][28:0] entry_data,         // {reference, column, row}
    output logic [6:0][20:0]       entry_scale,        // signed, references 1 to 7
    output logic [34:0]            entry_dist,
    output logic [2:0]             entry_row_start,
    output logic [1:0]             entry_region_step,
    output logic [3:0]             entry_row_limit,
    output logic [3:0]             entry_col_limit,
    output logic                   entry_last,
    output logic [1:0]             entry_core,
    output logic [2:0]             entry_slot,
    output logic [2:0]             entry_gen
);

    // The scale of reference r is k = num * DIV[DIST[r]], negated when SUB is set, so
    // that a lane always adds its block offset. Rounding is symmetric in the sign, so
    // negating k negates the offset exactly. Each lane picks its entry's scale.

    // DIVISOR LOOK-UP
    function automatic logic [14:0] divisor(logic [4:0] distance);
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
    endfunction

    // ARITHMETIC
    // Each scale is formed in carry-save form and added by a parallel-prefix adder, so
    // that the adder's depth does not follow its width. Radix-4 Booth digits of the
    // numerator select the divisor or twice it, and SUB negates every digit. Each
    // partial product's sign bit is inverted and the constant -21 * 2^16 makes up for
    // all three. The last digit's negation bit takes bit 4 of that constant.
    localparam logic [20:0] SIGN_CORRECTION = -(21'd21 << 16);

    function automatic logic [1:0][20:0] carry_save(logic [20:0] first, logic [20:0] second, logic [20:0] third);
        carry_save[0] = first ^ second ^ third;
        carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    function automatic logic [20:0] prefix_add(logic [20:0] first, logic [20:0] second);
        logic [20:0] propagate;
        logic [20:0] carry_generate;
        logic [20:0] carry_propagate;
        logic [20:0] sum;
        propagate       = first ^ second;
        carry_generate  = first & second;
        carry_propagate = propagate;
        for (int span = 1; span < 21; span *= 2) begin
            for (int index = 20; index >= span; index--) begin
                carry_generate[index]  = carry_generate[index] | (carry_propagate[index] & carry_generate[index - span]);
                carry_propagate[index] = carry_propagate[index] & carry_propagate[index - span];
            end
        end
        sum[0] = propagate[0];
        for (int index = 1; index < 21; index++) begin
            sum[index] = propagate[index] ^ carry_generate[index - 1];
        end
        return sum;
    endfunction

    function automatic logic [20:0] scale_of(logic [5:0] numerator, logic subtract, logic [4:0] distance);
        logic [3:0][20:0] word;
        logic [1:0][20:0] pair;
        logic [6:0]       window;
        logic [2:0]       digit;
        logic             one;
        logic             two;
        logic             negative;
        logic [16:0]      multiple;
        logic [16:0]      partial;
        logic [14:0]      value;
        value   = divisor(distance);
        window  = {numerator, 1'b0};
        word    = '0;
        word[3] = SIGN_CORRECTION;
        for (int index = 0; index < 3; index++) begin
            digit    = window[2*index +: 3];
            one      = digit[1] ^ digit[0];
            two      = (digit == 3'b100) | (digit == 3'b011);
            negative = digit[2] ^ subtract;
            multiple = one ? {2'b00, value} : (two ? {1'b0, value, 1'b0} : 17'd0);
            partial  = negative ? ~multiple : multiple;
            word[index] = word[index] | (21'({~partial[16], partial[15:0]}) << (2 * index));
            word[index + 1][2*index] = negative;
        end
        pair = carry_save(word[0], word[1], word[2]);
        pair = carry_save(pair[0], pair[1], word[3]);
        return prefix_add(pair[0], pair[1]);
    endfunction

    // SCALES AND DROP RULES
    logic [6:0][20:0]  scale;
    logic [LANES-1:0]  lane_inside;
    logic              row_inside;

    always_comb begin
        for (int reference = 1; reference < 8; reference++) begin
            scale[reference - 1] = scale_of(row_num, row_sub, row_dist[5*reference-5 +: 5]);
        end
    end

    assign row_inside = (row_y < row_rows8);

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_inside[lane] = row_valid & ~row_empty & row_inside & ({row_x[9:3], 3'(lane)} < row_cols8);
        end
    end

    // ENTRY REGISTER
    always_ff @(posedge clock) begin
        if (reset) begin
            entry_valid  <= 1'b0;
            entry_inside <= '0;
        end else begin
            entry_valid  <= row_valid;
            entry_inside <= lane_inside;
        end
    end

    always_ff @(posedge clock) begin
        for (int lane = 0; lane < LANES; lane++) begin
            entry_data[lane] <= row_entry[32*lane +: 29];
        end
        entry_scale       <= scale;
        entry_dist        <= row_dist;
        entry_row_start   <= row_y[2:0];
        entry_region_step <= row_x[4:3] - row_target_c[1:0];
        entry_row_limit   <= (row_rows8[9:3] == row_y[9:3]) ? {1'b0, row_rows8[2:0]} : 4'd8;
        entry_col_limit   <= (row_cols8[9:3] == row_target_c) ? {1'b0, row_cols8[2:0]} : 4'd8;
        entry_last        <= row_last;
        entry_core        <= row_core;
        entry_slot        <= row_slot;
        entry_gen         <= row_gen;
    end

endmodule
