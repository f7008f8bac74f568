// Walks one core's regions in decode order without a divider.
module job_generator (
    input  logic        clock,
    input  logic        reset,

    // FRAME
    input  logic        restart,            // first region of a new frame
    input  logic        advance,            // current region released
    input  logic        superblock_128,
    input  logic [6:0]  last_col,           // region columns - 1
    input  logic [6:0]  last_row,           // region rows - 1

    // CURRENT REGION
    output logic [6:0]  region_row,
    output logic [6:0]  region_col,
    output logic [12:0] region_index,       // raster index
    output logic [12:0] superblock,         // superblock holding the region
    output logic [12:0] superblock_needed,  // last superblock among the source regions
    output logic        finished            // every region of the frame released
);

    // Row bases are raster indices of column 0: the current row, the row below and the
    // top row of the current superblock row.
    logic [12:0] row_base;
    logic [12:0] below_base;
    logic [12:0] top_base;
    logic [12:0] superblock_next;
    logic [7:0]  region_cols;

    // The row below is summed here rather than stored, because the setup that gives the
    // frame width can become active after the restart.
    assign region_cols = {1'b0, last_col} + 8'd1;
    assign below_base  = row_base + 13'(region_cols);

    // POSITION IN THE SUPERBLOCK
    logic more_right;
    logic more_down;
    logic more_superblock_cols;
    logic more_superblock_rows;

    assign more_right           = (region_col != last_col);
    assign more_down            = (region_row != last_row);
    assign more_superblock_cols = (region_col[6:1] != last_col[6:1]);
    assign more_superblock_rows = (region_row[6:1] != last_row[6:1]);

    // STEP KINDS
    // right:      next column, same superblock in 128x128, next superblock in 64x64
    // down:       128x128 only, to the bottom left region of the superblock
    // across:     128x128 only, top left region of the next superblock in the row
    // next_row:   first region of the next region row or superblock row
    logic step_right;
    logic step_down;
    logic step_across;
    logic step_next_row;
    logic step_superblock;

    always_comb begin
        step_right    = 1'b0;
        step_down     = 1'b0;
        step_across   = 1'b0;
        step_next_row = 1'b0;
        if (!superblock_128) begin
            if (more_right) begin
                step_right = 1'b1;
            end else if (more_down) begin
                step_next_row = 1'b1;
            end
        end else if (!region_row[0] & !region_col[0] & more_right) begin
            step_right = 1'b1;
        end else if (!region_row[0] & more_down) begin
            step_down = 1'b1;
        end else if (region_row[0] & !region_col[0] & more_right) begin
            step_right = 1'b1;
        end else if (more_superblock_cols) begin
            step_across = 1'b1;
        end else if (more_superblock_rows) begin
            step_next_row = 1'b1;
        end
    end

    assign step_superblock = !superblock_128 | step_across | step_next_row;

    // NEXT POSITION
    logic [6:0]  col_pair;
    logic [12:0] down_index;
    logic [12:0] across_index;
    logic [12:0] next_row_base;
    logic [12:0] next_top_base;

    assign col_pair     = {region_col[6:1], 1'b0};
    assign down_index   = below_base + 13'(col_pair);
    assign across_index = top_base + 13'(col_pair) + 13'd2;

    always_comb begin
        next_row_base = row_base;
        next_top_base = top_base;
        if (step_down) begin
            next_row_base = below_base;
        end
        if (step_across) begin
            next_row_base = top_base;
        end
        if (step_next_row) begin
            next_row_base = below_base;
            next_top_base = below_base;
        end
    end

    // STATE
    always_ff @(posedge clock) begin
        if (reset | restart) begin
            region_row      <= '0;
            region_col      <= '0;
            region_index    <= '0;
            row_base        <= '0;
            top_base        <= '0;
            superblock      <= '0;
            superblock_next <= 13'd1;
            finished        <= 1'b0;
        end else if (advance) begin
            if (step_right) begin
                region_col   <= region_col + 7'd1;
                region_index <= region_index + 13'd1;
            end
            if (step_down) begin
                region_row   <= region_row + 7'd1;
                region_col   <= col_pair;
                region_index <= down_index;
            end
            if (step_across) begin
                region_row   <= {region_row[6:1], 1'b0};
                region_col   <= col_pair + 7'd2;
                region_index <= across_index;
            end
            if (step_next_row) begin
                region_row   <= region_row + 7'd1;
                region_col   <= '0;
                region_index <= below_base;
            end
            row_base <= next_row_base;
            top_base <= next_top_base;
            if (step_superblock) begin
                superblock      <= superblock_next;
                superblock_next <= superblock_next + 13'd1;
            end
            finished <= !(step_right | step_down | step_across | step_next_row);
        end
    end

    // SOURCE REACH
    // Source regions C-1 to C+1 of the same band: the last of them in decode order is
    // C+1 when it lies in the frame and in a later superblock.
    assign superblock_needed = (more_right & (!superblock_128 | region_col[0])) ? superblock_next : superblock;

endmodule
