// Untimed reference model of the block as seen at its ports.
package ref_model;

  // SETUP
  typedef struct packed {
    logic [1:0]        producer;
    logic [7:0]        frame;
    logic signed [5:0] numerator;  // num
    logic              subtract;   // SUB
    logic [31:0]       base;       // byte address bits 39 to 8
    logic [7:0][4:0]   distance;   // DIST, entry 0 unused
  } source_t;

  typedef struct packed {
    logic [7:0]      frame;
    logic            large_superblock;        // 128x128 superblocks
    logic [1:0]      sources;
    logic [9:0]      cols8;
    logic [9:0]      rows8;
    source_t [2:0]   source;
  } setup_t;

  typedef int list_t [$];
  typedef logic [33:0] address_list_t [$];

  // AV1 RECIPROCAL TABLE
  localparam int DIV [32] = '{
    0, 16384, 8192, 5461, 4096, 3276, 2730, 2340,
    2048, 1820, 1638, 1489, 1365, 1260, 1170, 1092,
    1024, 963, 910, 862, 819, 780, 744, 712,
    682, 655, 630, 606, 585, 564, 546, 528
  };

  // STATE
  logic [31:0]   saved [longint];      // saved entries by base, block row and column
  setup_t        setups [int];         // by core and frame
  logic [2047:0] projected [longint];  // region results by core, frame and region

  // FRAME GEOMETRY
  function automatic int region_columns(setup_t setup);
    return (int'(setup.cols8) + 7) / 8;
  endfunction

  function automatic int region_rows(setup_t setup);
    return (int'(setup.rows8) + 7) / 8;
  endfunction

  function automatic int region_count(setup_t setup);
    return region_columns(setup) * region_rows(setup);
  endfunction

  function automatic int superblock_columns(setup_t setup);
    if (setup.large_superblock)
      return (region_columns(setup) + 1) / 2;
    return region_columns(setup);
  endfunction

  function automatic int superblock_count(setup_t setup);
    if (setup.large_superblock)
      return superblock_columns(setup) * ((region_rows(setup) + 1) / 2);
    return region_count(setup);
  endfunction

  function automatic int superblock_of(setup_t setup, int region);
    int row;
    int column;
    row = region / region_columns(setup);
    column = region % region_columns(setup);
    if (setup.large_superblock)
      return (row / 2) * superblock_columns(setup) + column / 2;
    return region;
  endfunction

  // DECODE ORDER
  function automatic list_t decode_order(setup_t setup);
    list_t order;
    int columns;
    int rows;
    columns = region_columns(setup);
    rows = region_rows(setup);
    if (!setup.large_superblock) begin
      for (int region = 0; region < columns * rows; region++)
        order.push_back(region);
      return order;
    end
    for (int row = 0; row < rows; row += 2) begin
      for (int column = 0; column < columns; column += 2) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          int r;
          int c;
          r = row + quarter / 2;
          c = column + quarter % 2;
          if (r < rows && c < columns)
            order.push_back(r * columns + c);
        end
      end
    end
    return order;
  endfunction

  // SAVED FIELDS
  function automatic longint saved_key(logic [31:0] base, int y, int x);
    return {base, y[9:0], x[9:0]};
  endfunction

  function automatic void save_entry(logic [31:0] base, int y, int x, logic [31:0] entry);
    saved[saved_key(base, y, x)] = entry;
  endfunction

  function automatic logic [31:0] saved_entry(logic [31:0] base, int y, int x);
    longint key;
    key = saved_key(base, y, x);
    if (saved.exists(key))
      return saved[key];
    return '0;
  endfunction

  function automatic logic [33:0] beat_address(logic [31:0] base, int region, int beat);
    logic [31:0] sum;
    sum = base + 32'(region);
    return {sum, 2'(beat)};
  endfunction

  // SETUPS
  function automatic void set_setup(int core, setup_t setup);
    setups[core * 256 + int'(setup.frame)] = setup;
    projected.delete();
  endfunction

  function automatic bit has_setup(int core, int frame);
    return setups.exists(core * 256 + frame);
  endfunction

  function automatic setup_t setup_of(int core, int frame);
    if (!setups.exists(core * 256 + frame)) begin
      $display("BENCH FAIL reference model has no setup for core %0d frame %0d", core, frame);
      $finish;
    end
    return setups[core * 256 + frame];
  endfunction

  // PROJECTION ARITHMETIC
  function automatic longint round2signed(longint value, int bits);
    longint half;
    half = longint'(1) << (bits - 1);
    if (value >= 0)
      return (value + half) >>> bits;
    return -((-value + half) >>> bits);
  endfunction

  function automatic int scale(int vector, int numerator, int divisor);
    longint product;
    longint scaled;
    product = longint'(vector) * longint'(numerator) * longint'(divisor);
    scaled = round2signed(product, 14);
    if (scaled > 16383)
      scaled = 16383;
    if (scaled < -16383)
      scaled = -16383;
    return int'(scaled);
  endfunction

  function automatic int block_offset(int position);
    if (position >= 0)
      return position >>> 6;
    return -((-position) >>> 6);
  endfunction

  // REGION PROJECTION
  function automatic logic [2047:0] project(setup_t setup, int region);
    logic [2047:0] result;
    int columns;
    int target_row;
    int target_column;
    result = '0;
    columns = region_columns(setup);
    target_row = region / columns;
    target_column = region % columns;
    for (int s = 0; s < int'(setup.sources); s++) begin
      source_t source;
      source = setup.source[s];
      for (int y = 8 * target_row; y < 8 * target_row + 8; y++) begin
        for (int c = target_column - 1; c <= target_column + 1; c++) begin
          if (c < 0 || c >= columns)
            continue;
          for (int x = 8 * c; x < 8 * c + 8; x++) begin
            logic [31:0] entry;
            int reference;
            int distance;
            int divisor;
            int vector_row;
            int vector_column;
            int offset_row;
            int offset_column;
            int ty;
            int tx;

            // drop
            entry = saved_entry(source.base, y, x);
            if (y >= int'(setup.rows8) || x >= int'(setup.cols8))
              continue;
            reference = int'(entry[28:26]);
            if (reference == 0)
              continue;
            distance = int'(source.distance[reference]);
            if (distance == 0)
              continue;

            // scale
            divisor = DIV[distance];
            vector_row = int'($signed(entry[12:0]));
            vector_column = int'($signed(entry[25:13]));
            offset_row = block_offset(scale(vector_row, int'(source.numerator), divisor));
            offset_column = block_offset(scale(vector_column, int'(source.numerator), divisor));

            // target
            if (source.subtract) begin
              ty = y - offset_row;
              tx = x - offset_column;
            end else begin
              ty = y + offset_row;
              tx = x + offset_column;
            end

            // bound check
            if (ty < 0 || ty >= int'(setup.rows8) || tx < 0 || tx >= int'(setup.cols8))
              continue;
            if (ty < 8 * (y / 8) || ty >= 8 * (y / 8) + 8)
              continue;
            if (tx < 8 * (x / 8) - 8 || tx >= 8 * (x / 8) + 16)
              continue;
            if (ty / 8 != target_row || tx / 8 != target_column)
              continue;

            // write
            result[32 * ((ty % 8) * 8 + tx % 8) +: 32] = {1'b1, 5'(distance), entry[25:13], entry[12:0]};
          end
        end
      end
    end
    return result;
  endfunction

  function automatic logic [255:0] expected_row(int core, int frame, int region, int row);
    longint key;
    key = (longint'(core) << 32) | (longint'(frame) << 16) | longint'(region);
    if (!projected.exists(key))
      projected[key] = project(setup_of(core, frame), region);
    return projected[key][256 * row +: 256];
  endfunction

  // FETCH REQUESTS OF A JOB
  function automatic address_list_t job_requests(setup_t setup, int region);
    address_list_t requests;
    int columns;
    int target_row;
    int target_column;
    columns = region_columns(setup);
    target_row = region / columns;
    target_column = region % columns;
    for (int s = 0; s < int'(setup.sources); s++) begin
      for (int beat = 0; beat < 4; beat++) begin
        for (int c = target_column - 1; c <= target_column + 1; c++) begin
          if (c >= 0 && c < columns)
            requests.push_back(beat_address(setup.source[s].base, target_row * columns + c, beat));
        end
      end
    end
    return requests;
  endfunction

  function automatic int pass_length(setup_t setup, int region);
    int column;
    int length;
    column = region % region_columns(setup);
    length = 12;
    if (column == 0)
      length -= 4;
    if (column == region_columns(setup) - 1)
      length -= 4;
    return length;
  endfunction

endpackage
