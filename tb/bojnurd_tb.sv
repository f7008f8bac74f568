// Self-checking top-level testbench of the bojnurd block.
module bojnurd_tb;

  import ref_model::*;

  localparam int RANDOM = 0;     // field patterns
  localparam int FULL = 1;
  localparam int HALF = 2;
  localparam int ZERO = 3;
  localparam int COVER_MIX = 4;
  localparam int CONVERGE = 5;
  localparam int STALL = 6;

  // CLOCKS AND RESETS
  realtime period = 0.909;
  logic    clk_core = 1'b0;
  logic    clk_fab = 1'b0;
  logic    clk_reg = 1'b0;
  logic    scan_clk = 1'b0;
  logic    rst_core_n = 1'b0;
  logic    rst_fab_n = 1'b0;
  logic    rst_reg_n = 1'b0;

  // PORTS
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [33:0]  fab_req_addr;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [511:0] fab_rsp_data;
  logic [3:0]   prog_valid;
  logic [31:0]  prog_frame;
  logic [51:0]  prog_sb;
  logic [3:0]   rd_req_valid;
  logic [3:0]   rd_req_ready;
  logic [51:0]  rd_req_region;
  logic [11:0]  rd_req_row;
  logic         rd_rsp_valid;
  logic [1:0]   rd_rsp_core;
  logic [255:0] rd_rsp_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;

  // DESIGN
  bojnurd dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .clk_reg       (clk_reg),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .rst_reg_n     (rst_reg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (16'b0),
    .scan_out      (scan_out),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .prog_valid    (prog_valid),
    .prog_frame    (prog_frame),
    .prog_sb       (prog_sb),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_region (rd_req_region),
    .rd_req_row    (rd_req_row),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_core   (rd_rsp_core),
    .rd_rsp_data   (rd_rsp_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // BENCH COMPONENTS
  fabric_model fabric (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data)
  );

  host_model host (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  core_model #(.CORE(0)) core0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .prog_valid    (prog_valid[0]),
    .prog_frame    (prog_frame[7:0]),
    .prog_sb       (prog_sb[12:0]),
    .rd_req_valid  (rd_req_valid[0]),
    .rd_req_ready  (rd_req_ready[0]),
    .rd_req_region (rd_req_region[12:0]),
    .rd_req_row    (rd_req_row[2:0]),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_core   (rd_rsp_core),
    .rd_rsp_data   (rd_rsp_data)
  );

  core_model #(.CORE(1)) core1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .prog_valid    (prog_valid[1]),
    .prog_frame    (prog_frame[15:8]),
    .prog_sb       (prog_sb[25:13]),
    .rd_req_valid  (rd_req_valid[1]),
    .rd_req_ready  (rd_req_ready[1]),
    .rd_req_region (rd_req_region[25:13]),
    .rd_req_row    (rd_req_row[5:3]),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_core   (rd_rsp_core),
    .rd_rsp_data   (rd_rsp_data)
  );

  core_model #(.CORE(2)) core2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .prog_valid    (prog_valid[2]),
    .prog_frame    (prog_frame[23:16]),
    .prog_sb       (prog_sb[38:26]),
    .rd_req_valid  (rd_req_valid[2]),
    .rd_req_ready  (rd_req_ready[2]),
    .rd_req_region (rd_req_region[38:26]),
    .rd_req_row    (rd_req_row[8:6]),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_core   (rd_rsp_core),
    .rd_rsp_data   (rd_rsp_data)
  );

  core_model #(.CORE(3)) core3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .prog_valid    (prog_valid[3]),
    .prog_frame    (prog_frame[31:24]),
    .prog_sb       (prog_sb[51:39]),
    .rd_req_valid  (rd_req_valid[3]),
    .rd_req_ready  (rd_req_ready[3]),
    .rd_req_region (rd_req_region[51:39]),
    .rd_req_row    (rd_req_row[11:9]),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_core   (rd_rsp_core),
    .rd_rsp_data   (rd_rsp_data)
  );

  port_checker ports (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .rst_reg_n     (rst_reg_n),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_core   (rd_rsp_core),
    .rd_rsp_data   (rd_rsp_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  fetch_checker fetch (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr)
  );

  // CLOCK GENERATION
  // clk_fab toggles on every clk_core rising edge in the same process, so both rising edges fall in one time step.
  initial begin
    int      period_ps;
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.909;
    period_ps = int'(period * 1000.0);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    #1.0;
    forever begin
      clk_core = 1'b1;
      clk_fab = ~clk_fab;
      #(high);
      clk_core = 1'b0;
      #(low);
    end
  end

  // clk_reg is asynchronous, with a phase that is no multiple of the other periods
  initial begin
    #3.337;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  // BENCH STATE
  string       test = "workload";
  int          seed = 1;
  int          bench_errors = 0;
  bit          finished = 0;
  int          field_count = 0;
  logic [31:0] base_top = 32'h0100_0000;
  int          written [int];   // setups written, by core and frame

  function automatic int total_errors();
    return bench_errors + fabric.errors + host.errors + ports.errors + fetch.errors + core0.errors + core1.errors +
           core2.errors + core3.errors;
  endfunction

  function automatic void fail(string message);
    bench_errors++;
    $display("[%0t] bench: %s", $time, message);
  endfunction

  function automatic void set_checking(bit on);
    fabric.checking = on;
    host.checking = on;
    ports.checking = on;
    core0.checking = on;
    core1.checking = on;
    core2.checking = on;
    core3.checking = on;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // CORE ACCESS
  task automatic run_frame(int core, int frame, int read_percent = 100, int superblock_limit = 0);
    case (core)
      0: core0.run_frame(8'(frame), read_percent, superblock_limit);
      1: core1.run_frame(8'(frame), read_percent, superblock_limit);
      2: core2.run_frame(8'(frame), read_percent, superblock_limit);
      default: core3.run_frame(8'(frame), read_percent, superblock_limit);
    endcase
  endtask

  function automatic void report(int core, int frame, int progress, int hold = 2);
    case (core)
      0: core0.report(8'(frame), progress, hold);
      1: core1.report(8'(frame), progress, hold);
      2: core2.report(8'(frame), progress, hold);
      default: core3.report(8'(frame), progress, hold);
    endcase
  endfunction

  function automatic void request(int core, int region, int row, int frame, bit exact = 1'b0);
    case (core)
      0: core0.request(region, row, 8'(frame), exact);
      1: core1.request(region, row, 8'(frame), exact);
      2: core2.request(region, row, 8'(frame), exact);
      default: core3.request(region, row, 8'(frame), exact);
    endcase
  endfunction

  task automatic wait_returns(int core);
    case (core)
      0: core0.wait_returns();
      1: core1.wait_returns();
      2: core2.wait_returns();
      default: core3.wait_returns();
    endcase
  endtask

  function automatic int pending_returns(int core);
    case (core)
      0: return core0.pushed - core0.returned;
      1: return core1.pushed - core1.returned;
      2: return core2.pushed - core2.returned;
      default: return core3.pushed - core3.returned;
    endcase
  endfunction

  task automatic wait_returns_within(int core, int limit, string what);
    int waited;
    waited = 0;
    while (pending_returns(core) > 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (pending_returns(core) > 0)
      fail($sformatf("%s: %0d reads of core %0d not returned within %0d cycles", what, pending_returns(core), core,
                     limit));
  endtask

  // Keeps a core's request buffer full with reads of two done regions.
  bit readers_on = 1'b0;

  task automatic read_loop(int core, int frame);
    while (readers_on) begin
      for (int i = 0; i < 16; i++)
        request(core, i % 2, $urandom_range(7), frame);
      wait_returns(core);
    end
  endtask

  function automatic void set_abort(bit on);
    core0.abort = on;
    core1.abort = on;
    core2.abort = on;
    core3.abort = on;
  endfunction

  function automatic void forget_all();
    core0.forget();
    core1.forget();
    core2.forget();
    core3.forget();
  endfunction

  function automatic void core_settings(int request_gap, int report_percent, int decode_gap);
    core0.request_gap = request_gap;
    core1.request_gap = request_gap;
    core2.request_gap = request_gap;
    core3.request_gap = request_gap;
    core0.report_percent = report_percent;
    core1.report_percent = report_percent;
    core2.report_percent = report_percent;
    core3.report_percent = report_percent;
    core0.decode_gap = decode_gap;
    core1.decode_gap = decode_gap;
    core2.decode_gap = decode_gap;
    core3.decode_gap = decode_gap;
  endfunction

  function automatic realtime last_return();
    realtime latest;
    latest = core0.last_return_time;
    if (core1.last_return_time > latest)
      latest = core1.last_return_time;
    if (core2.last_return_time > latest)
      latest = core2.last_return_time;
    if (core3.last_return_time > latest)
      latest = core3.last_return_time;
    return latest;
  endfunction

  function automatic int activity();
    return int'(fabric.requests + fabric.responses) + core0.returned + core1.returned + core2.returned +
           core3.returned + host.accesses;
  endfunction

  // REGISTER ACCESS
  function automatic logic [15:0] setup_index(int core, int offset);
    return 16'h1000 + 16'(core) * 16'h0100 + 16'(offset);
  endfunction

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    done = 1'b0;
    while (!done)
      host.access(1'b1, address, data, unused, done);
  endtask

  task automatic host_read(logic [15:0] address, output logic [31:0] data);
    bit done;
    done = 1'b0;
    while (!done)
      host.access(1'b0, address, '0, data, done);
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    host_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h expected %h got %h (mask %h)", address, expected, data, mask));
  endtask

  function automatic logic [31:0] size_value(setup_t setup);
    return {6'b0, setup.rows8, 6'b0, setup.cols8};
  endfunction

  function automatic logic [31:0] control_value(source_t source);
    return {7'b0, source.subtract, 2'b0, source.numerator, source.frame, 6'b0, source.producer};
  endfunction

  function automatic logic [31:0] distance_a(source_t source);
    logic [31:0] value;
    value = '0;
    for (int reference = 1; reference <= 6; reference++)
      value[5 * (reference - 1) +: 5] = source.distance[reference];
    return value;
  endfunction

  function automatic logic [31:0] frame_value(setup_t setup);
    return {21'b0, setup.sources, setup.large_superblock, setup.frame};
  endfunction

  // Writes a core's next setup, NEXT_FRAME last.
  task automatic write_setup(int core, setup_t setup);
    write_setup_fields(core, setup);
    write_next_frame(core, setup);
  endtask

  task automatic write_setup_fields(int core, setup_t setup);
    set_setup(core, setup);
    host_write(setup_index(core, 1), size_value(setup));
    for (int s = 0; s < int'(setup.sources); s++) begin
      host_write(setup_index(core, 4 + 4 * s), control_value(setup.source[s]));
      host_write(setup_index(core, 5 + 4 * s), setup.source[s].base);
      host_write(setup_index(core, 6 + 4 * s), distance_a(setup.source[s]));
      host_write(setup_index(core, 7 + 4 * s), {27'b0, setup.source[s].distance[7]});
    end
  endtask

  task automatic write_next_frame(int core, setup_t setup);
    host_write(setup_index(core, 0), frame_value(setup));
    written[core * 256 + int'(setup.frame)] = 1;
  endtask

  task automatic wait_written(int core, int frame);
    while (!written.exists(core * 256 + frame))
      @(negedge clk_core);
  endtask

  // SETUPS
  function automatic setup_t make_setup(int frame, bit large_superblock, int sources, int cols8, int rows8);
    setup_t setup;
    setup = '0;
    setup.frame = 8'(frame);
    setup.large_superblock = large_superblock;
    setup.sources = 2'(sources);
    setup.cols8 = 10'(cols8);
    setup.rows8 = 10'(rows8);
    return setup;
  endfunction

  // A numerator of 0 leaves the distances random; otherwise every distance equals it, so vectors keep their length.
  function automatic source_t make_source(int producer, int frame, logic [31:0] base, int numerator, bit subtract,
                                         bit unit_ratio);
    source_t source;
    source = '0;
    source.producer = 2'(producer);
    source.frame = 8'(frame);
    source.base = base;
    source.subtract = subtract;
    if (unit_ratio) begin
      source.numerator = 6'(numerator);
      for (int reference = 1; reference < 8; reference++)
        source.distance[reference] = 5'(numerator);
    end else begin
      source.numerator = 6'($urandom_range(62) - 31);
      for (int reference = 1; reference < 8; reference++)
        source.distance[reference] = ($urandom_range(7) == 0) ? 5'd0 : 5'($urandom_range(31, 1));
    end
    return source;
  endfunction

  // FIELDS
  function automatic logic [31:0] new_base();
    field_count++;
    return base_top + 32'(field_count) * 32'h2000;
  endfunction

  // Saved vector whose block offset is exactly offset, for a unit ratio.
  function automatic int vector_for(int offset, bit subtract);
    int vector;
    if (offset == 0)
      vector = $urandom_range(124) - 62;
    else if (offset > 0)
      vector = offset * 64 + $urandom_range(62, 1);
    else
      vector = offset * 64 - $urandom_range(62, 1);
    return subtract ? -vector : vector;
  endfunction

  function automatic int random_vector();
    case ($urandom_range(9))
      0, 1: return $urandom_range(8190) - 4095;
      2: return $urandom_range(126) - 63;
      default: return $urandom_range(1200) - 600;
    endcase
  endfunction

  function automatic int clip(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic logic [31:0] make_entry(int pattern, int y, int x, int cols8, int rows8, bit subtract,
                                             int row_mode, int row_target);
    logic [2:0] reserved;
    logic [2:0] reference;
    int         vector_row;
    int         vector_column;
    int         band;
    int         group;
    reserved = 3'($urandom);
    reference = 3'($urandom_range(7, 1));
    band = 8 * (y / 8);
    group = 8 * (x / 8);

    // padding
    if (y >= rows8 || x >= cols8)
      return {reserved, reference, 13'($urandom), 13'($urandom)};

    vector_row = 0;
    vector_column = 0;
    case (pattern)
      FULL, HALF: begin
        vector_row = vector_for(0, subtract);
        vector_column = vector_for(0, subtract);
        if (pattern == HALF && $urandom_range(1) == 0)
          reference = 3'd0;
      end
      ZERO: begin
        vector_row = random_vector();
        vector_column = random_vector();
        reference = 3'd0;
      end
      CONVERGE: begin
        int target_row;
        int target_column;
        case (row_mode)
          0: begin   // the whole row at one position
            target_row = y;
            target_column = clip(group - 8 + row_target % 24, 0, cols8 - 1);
          end
          1: begin   // crossing
            target_row = y;
            target_column = clip(group + 7 - x % 8 + 8 * (row_target % 3 - 1), 0, cols8 - 1);
          end
          2: begin   // one bank, a different row for each column
            target_row = band + (x % 8 + row_target) % 8;
            target_column = clip(group - 8 + row_target % 24, 0, cols8 - 1);
          end
          default: begin
            target_row = band + $urandom_range(7);
            target_column = group - 8 + $urandom_range(23);
          end
        endcase
        vector_row = vector_for(target_row - y, subtract);
        vector_column = vector_for(target_column - x, subtract);
      end
      STALL: begin   // two lanes of each row meet in one bank at different rows
        if (x % 8 == 1) begin
          vector_row = vector_for((y % 8 == 7) ? -1 : 1, subtract);
          vector_column = vector_for(-1, subtract);
        end else begin
          vector_row = vector_for(0, subtract);
          vector_column = vector_for(0, subtract);
        end
      end
      default: begin
        vector_row = random_vector();
        vector_column = random_vector();
        if ($urandom_range(7) == 0)
          reference = 3'd0;
      end
    endcase
    return {reserved, reference, 13'(vector_column), 13'(vector_row)};
  endfunction

  // FIELD WRITER
  // One process writes every source field into the fabric memory and the reference model, region rows first_row
  // to last_row; keeping a single copy of the loops keeps the compiled bench small.
  typedef struct packed {
    logic [31:0] base;
    logic [9:0]  cols8;
    logic [9:0]  rows8;
    logic [9:0]  first_row;
    logic [9:0]  last_row;
    logic [3:0]  pattern;
    logic        subtract;
  } field_t;

  field_t field_queue [$];
  int     fields_asked = 0;
  int     fields_done = 0;

  task automatic fill_field(logic [31:0] base, int cols8, int rows8, int first_row, int last_row, int pattern,
                            bit subtract = 1'b0);
    int ticket;
    ticket = fields_asked;
    field_queue.push_back({base, 10'(cols8), 10'(rows8), 10'(first_row), 10'(last_row), 4'(pattern), subtract});
    fields_asked++;
    wait (fields_done > ticket);
  endtask

  initial begin
    forever begin
      field_t      field;
      logic [31:0] base;
      int          cols8;
      int          rows8;
      int          first_row;
      int          last_row;
      int          pattern;
      bit          subtract;
      int          columns;
      wait (fields_asked > fields_done);
      field = field_queue.pop_front();
      base = field.base;
      cols8 = int'(field.cols8);
      rows8 = int'(field.rows8);
      first_row = int'(field.first_row);
      last_row = int'(field.last_row);
      pattern = int'(field.pattern);
      subtract = field.subtract;
      columns = (cols8 + 7) / 8;
      /*verilator unroll_disable*/
      for (int row = first_row; row <= last_row; row++) begin
        for (int column = 0; column < columns; column++) begin
          int region_pattern;
          region_pattern = pattern;
          if (pattern == COVER_MIX)
            region_pattern = FULL + $urandom_range(2);
          for (int y = 8 * row; y < 8 * row + 8; y++) begin
            int row_mode;
            int row_target;
            row_mode = $urandom_range(3);
            row_target = $urandom_range(1023);
            for (int x = 8 * column; x < 8 * column + 8; x++) begin
              logic [31:0] entry;
              logic [33:0] address;
              entry = make_entry(region_pattern, y, x, cols8, rows8, subtract, row_mode, row_target);
              address = beat_address(base, row * columns + column, (y % 8) / 2);
              fabric.write_entry(address, (y % 2) * 8 + x % 8, entry);
              save_entry(base, y, x, entry);
            end
          end
        end
      end
      fields_done++;
    end
  end

  task automatic fill_frame(logic [31:0] base, int cols8, int rows8, int pattern, bit subtract = 1'b0);
    fill_field(base, cols8, rows8, 0, (rows8 + 7) / 8 - 1, pattern, subtract);
  endtask

  // Waits until the fetch channel has had no request for a while, so that jobs released ahead have ended.
  task automatic wait_fetch_quiet();
    longint requests;
    int     quiet;
    quiet = 0;
    requests = fabric.requests;
    while (quiet < 200) begin
      cycles(1);
      quiet = (fabric.requests == requests && fabric.outstanding() == 0) ? quiet + 1 : 0;
      requests = fabric.requests;
    end
  endtask

  // RESET HELPERS
  // Releases the core reset and waits for the scrub; rd_req_ready must stay low for at least its 256 cycles.
  task automatic wait_scrub(realtime release_time);
    int count;
    while (rd_req_ready != 4'hf && $realtime - release_time < 400.0 * period)
      @(posedge clk_core);
    count = int'(($realtime - release_time) / period);
    if (count < 256 || count > 300)
      fail($sformatf("rd_req_ready rose %0d cycles after rst_core_n, expected 256 to 300", count));
    cycles(1);
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_reg_n = 1'b0;
    #45.0;
    set_checking(1'b1);
    #15.3;
    rst_fab_n = 1'b1;
    #0.4;
    rst_reg_n = 1'b1;
    #0.2;
    rst_core_n = 1'b1;
    wait_scrub($realtime);
    read_expect(16'h0001, 32'h1);
  endtask

  // WORKLOAD
  task automatic test_workload();
    setup_t      setups [16];
    logic [31:0] bases [16];
    int          cols8;
    int          rows8;
    int          passes;
    realtime     elapsed;
    cols8 = 48;
    rows8 = 32;
    fabric.latency = 6;
    for (int frame = 5; frame < 15; frame++) begin
      bases[frame] = new_base();
      fill_frame(bases[frame], cols8, rows8, RANDOM);
    end
    for (int frame = 8; frame < 16; frame++) begin
      setups[frame] = make_setup(frame, 1'b0, 3, cols8, rows8);
      for (int s = 0; s < 3; s++)
        setups[frame].source[s] = make_source((frame - 1 - s) % 4, frame - 1 - s, bases[frame - 1 - s], 0, 1'($urandom), 1'b0);
    end
    for (int core = 0; core < 4; core++) begin
      fetch.add_frame(core, 8 + core);
      fetch.add_frame(core, 12 + core);
    end
    fetch.checking = 1'b1;
    for (int frame = 8; frame < 12; frame++)
      write_setup(frame % 4, setups[frame]);
    fork
      begin
        run_frame(0, 8);
        wait_written(0, 12);
        run_frame(0, 12);
      end
      begin
        run_frame(1, 9);
        wait_written(1, 13);
        run_frame(1, 13);
      end
      begin
        run_frame(2, 10);
        wait_written(2, 14);
        run_frame(2, 14);
      end
      begin
        run_frame(3, 11);
        wait_written(3, 15);
        run_frame(3, 15);
      end
      for (int frame = 12; frame < 16; frame++)
        write_setup(frame % 4, setups[frame]);
    join

    // throughput
    // A pass is one source of one job; the time runs from the first fetch request to the last read return.
    passes = 8 * region_count(setups[8]) * 3;
    elapsed = last_return() - fabric.first_request_time;
    $display("FIGURE pass_cycles %0.2f", elapsed / period / real'(passes));
    $display("FIGURE workload_cycles %0d", int'(elapsed / period));
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    setup_t      setups [32];
    logic [31:0] bases [32];
    int          cols8;
    int          rows8;
    bit          large_superblock;
    cols8 = $urandom_range(56, 17);
    rows8 = $urandom_range(30, 9);
    large_superblock = 1'($urandom);
    fabric.latency = $urandom_range(20, 1);
    fabric.latency_spread = $urandom_range(6);
    fabric.request_ready_percent = $urandom_range(100, 40);
    fabric.response_valid_percent = $urandom_range(100, 40);
    host.gap_limit = $urandom_range(3);
    core_settings($urandom_range(3), $urandom_range(30), $urandom_range(30));
    $display("random: %0dx%0d blocks, %0s superblocks, fetch latency %0d, ready %0d%%, valid %0d%%", cols8, rows8,
             large_superblock ? "128x128" : "64x64", fabric.latency, fabric.request_ready_percent, fabric.response_valid_percent);
    for (int frame = 17; frame < 27; frame++) begin
      bases[frame] = new_base();
      fill_frame(bases[frame], cols8, rows8, $urandom_range(1) ? RANDOM : CONVERGE, 1'($urandom));
    end
    for (int frame = 20; frame < 28; frame++) begin
      int sources;
      sources = ($urandom_range(9) == 0) ? $urandom_range(2) : 3;
      setups[frame] = make_setup(frame, large_superblock, sources, cols8, rows8);
      for (int s = 0; s < sources; s++)
        setups[frame].source[s] = make_source((frame - 1 - s) % 4, frame - 1 - s, bases[frame - 1 - s], 0, 1'($urandom), 1'b0);
    end
    for (int core = 0; core < 4; core++) begin
      fetch.add_frame(core, 20 + core);
      fetch.add_frame(core, 24 + core);
    end
    fetch.checking = 1'b1;
    for (int frame = 20; frame < 24; frame++)
      write_setup(frame % 4, setups[frame]);
    fork
      begin
        run_frame(0, 20, $urandom_range(100, 60));
        wait_written(0, 24);
        run_frame(0, 24, $urandom_range(100, 60));
      end
      begin
        run_frame(1, 21, $urandom_range(100, 60));
        wait_written(1, 25);
        run_frame(1, 25, $urandom_range(100, 60));
      end
      begin
        run_frame(2, 22, $urandom_range(100, 60));
        wait_written(2, 26);
        run_frame(2, 26, $urandom_range(100, 60));
      end
      begin
        run_frame(3, 23, $urandom_range(100, 60));
        wait_written(3, 27);
        run_frame(3, 27, $urandom_range(100, 60));
      end
      for (int frame = 24; frame < 28; frame++)
        write_setup(frame % 4, setups[frame]);
    join
  endtask

  // RESETS
  // Sessions project frames on cores 0 and 1 from fields whose producers (cores 2 and 3) have finished them.
  int          session_frame = 40;
  logic [31:0] session_bases [2];
  bit          session_done [2];
  int          session_cols8 = 40;
  int          session_rows8 = 24;

  task automatic session_fields();
    for (int s = 0; s < 2; s++) begin
      session_bases[s] = new_base();
      fill_frame(session_bases[s], session_cols8, session_rows8, s == 0 ? RANDOM : CONVERGE, 1'(s));
    end
  endtask

  // Producer reports: core 3 has finished frame 30, core 2 reports a frame later than 31.
  function automatic void session_producers(bit core3_too);
    setup_t shape;
    shape = make_setup(0, 1'b0, 0, session_cols8, session_rows8);
    if (core3_too)
      report(3, 30, superblock_count(shape), 3);
    report(2, 32, 0, 3);
  endfunction

  task automatic session_setups();
    for (int core = 0; core < 2; core++) begin
      setup_t setup;
      setup = make_setup(session_frame + core, 1'b0, 2, session_cols8, session_rows8);
      setup.source[0] = make_source(3, 30, session_bases[0], 0, 1'b0, 1'b0);
      setup.source[1] = make_source(2, 31, session_bases[1], 1 + core, 1'b1, 1'b1);
      write_setup(core, setup);
    end
  endtask

  task automatic session_start();
    session_done[0] = 1'b0;
    session_done[1] = 1'b0;
    set_abort(1'b0);
    fork
      begin
        run_frame(0, session_frame);
        session_done[0] = 1'b1;
      end
      begin
        run_frame(1, session_frame + 1);
        session_done[1] = 1'b1;
      end
    join_none
  endtask

  task automatic session_wait();
    while (!session_done[0] || !session_done[1])
      @(negedge clk_core);
  endtask

  task automatic reset_offset(int index);
    @(posedge clk_fab);
    #(period * (0.13 + 0.5 * real'(index % 4)));
  endtask

  task automatic fab_reset_event(int index);
    reset_offset(index);
    rst_fab_n = 1'b0;
    #20.0;
    rst_fab_n = 1'b1;
  endtask

  // A register access cut by rst_reg_n, then one in the first clk_reg cycle after it.
  task automatic reg_reset_event(int index);
    logic [31:0] value;
    value = {6'b0, 10'($urandom), 6'b0, 10'($urandom)};
    fork
      host_write(setup_index(3, 1), 32'h0001_0001);
    join_none
    while (!reg_req)
      @(negedge clk_core);
    repeat (index) @(posedge clk_reg);
    #1.7;
    rst_reg_n = 1'b0;
    #50.0;
    rst_reg_n = 1'b1;
    host.write(setup_index(3, 1), value);
    read_expect(setup_index(3, 1), value, 32'h03ff_03ff);
  endtask

  // Core reset alone or with the others. Every core model repeats its last report at the first edge that takes it.
  task automatic core_reset_event(int index, bit all);
    logic [31:0] status;
    realtime     release_time;
    reset_offset(index);
    set_abort(1'b1);
    rst_core_n = 1'b0;
    release_time = $realtime + 50.0;
    if (all) begin
      #0.3;
      rst_fab_n = 1'b0;
      #0.4;
      rst_reg_n = 1'b0;
      #19.3;
      rst_fab_n = 1'b1;
      #30.0;
      rst_core_n = 1'b1;
      #0.4;
      rst_reg_n = 1'b1;
    end else begin
      fork
        host_read(16'h0001, status);
      join_none
      #50.0;
      rst_core_n = 1'b1;
    end
    if (all)
      host_read(16'h0001, status);
    else
      while (host.busy)
        @(negedge clk_core);
    if (status[0] || status[11:4] != 8'b0)
      fail($sformatf("STATUS %h read after rst_core_n, expected ready 0 and no setups", status));
    cycles(8);
    forget_all();
    wait_scrub(release_time);
    read_expect(16'h0001, 32'h1);

    // pending and valid bits of the lost setups
    for (int core = 0; core < 2; core++) begin
      read_expect(setup_index(core, 0), 32'h0, 32'h8000_0000);
      read_expect(setup_index(core, 16'h80), 32'h0, 32'h8000_0000);
    end
  endtask

  // After a core reset, core 3's only report is its repeated one at the fourth edge after the release. Without it no
  // job of the session can start, which is checked before core 3 reports again.
  task automatic session_restart(bit core3_too);
    longint requests;
    int     waited;
    session_frame += 4;
    session_fields();
    session_producers(core3_too);
    session_setups();
    requests = fabric.requests;
    session_start();
    if (!core3_too) begin
      waited = 0;
      while (fabric.requests == requests && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (fabric.requests == requests) begin
        fail("no job started: the progress report at the third clk_core edge after rst_core_n was not taken");
        session_producers(1'b1);
      end
    end
  endtask

  task automatic test_resets();
    fabric.ready_in_reset = 1'b1;
    fabric.latency = 5;
    fabric.latency_spread = 3;
    core_settings(1, 0, 4);

    // fetch and register resets in mid-traffic
    session_fields();
    session_producers(1'b1);
    session_setups();
    session_start();
    for (int index = 0; index < 4; index++) begin
      cycles($urandom_range(300, 120));
      fab_reset_event(index);
    end
    for (int index = 0; index < 2; index++) begin
      cycles($urandom_range(200, 60));
      reg_reset_event(index);
    end
    session_wait();

    // core reset alone at each offset, and all three together
    for (int index = 0; index < 6; index++) begin
      session_restart(index == 0);
      cycles($urandom_range(500, 150));
      core_reset_event(index, index >= 4);
    end
    session_restart(1'b0);
    session_wait();
  endtask

  // REVIEW CASES: ORDER, CROSSBAR AND PADDING
  task automatic producer_ramp(int core, int frame, int count, int step_cycles);
    for (int progress = 1; progress <= count; progress++) begin
      cycles(step_cycles);
      report(core, frame, progress);
    end
  endtask

  task automatic test_order();
    logic [31:0] base;
    core_settings(0, 10, 0);

    // 7680x4320, first region rows, both superblock sizes
    for (int large_superblock = 0; large_superblock < 2; large_superblock++) begin
      setup_t setup;
      int     limit;
      int     consumer_frame;
      int     producer_frame;
      consumer_frame = 60 + 4 * large_superblock;
      producer_frame = 61 + 4 * large_superblock;
      base = new_base();
      fill_field(base, 960, 540, 0, 1, RANDOM);
      setup = make_setup(consumer_frame, 1'(large_superblock), 1, 960, 540);
      setup.source[0] = make_source(1, producer_frame, base, 0, 1'($urandom), 1'b0);
      write_setup(0, setup);
      wait_fetch_quiet();
      fetch.clear();
      fetch.add_frame(0, consumer_frame);
      fetch.checking = 1'b1;
      limit = large_superblock ? 36 : 150;
      report(1, producer_frame, 0);
      fork
        run_frame(0, consumer_frame, 100, limit);
        producer_ramp(1, producer_frame, limit + 2, large_superblock ? 80 : 20);
      join
    end

    // converging, crossing and bank-aimed vectors, four cores reading
    wait_fetch_quiet();
    fetch.clear();
    for (int core = 0; core < 4; core++) begin
      setup_t setup;
      setup = make_setup(70 + core, 1'b0, 3, 32, 16);
      for (int s = 0; s < 3; s++) begin
        bit subtract;
        subtract = 1'($urandom);
        base = new_base();
        fill_frame(base, 32, 16, CONVERGE, subtract);
        setup.source[s] = make_source((core + 1 + s) % 4, 60 + s, base, 1 + $urandom_range(6), subtract, 1'b1);
      end
      write_setup(core, setup);
      fetch.add_frame(core, 70 + core);
    end
    fetch.checking = 1'b1;
    fork
      run_frame(0, 70);
      run_frame(1, 71);
      run_frame(2, 72);
      run_frame(3, 73);
    join

    // frames with padding rows and columns
    wait_fetch_quiet();
    fetch.clear();
    begin
      setup_t setup;
      setup = make_setup(80, 1'b1, 2, 37, 21);
      for (int s = 0; s < 2; s++) begin
        base = new_base();
        fill_frame(base, 37, 21, RANDOM);
        setup.source[s] = make_source(1 + s, 50, base, 0, 1'($urandom), 1'b0);
      end
      write_setup(2, setup);
      fetch.add_frame(2, 80);
      setup = make_setup(81, 1'b0, 1, 35, 19);
      base = new_base();
      fill_frame(base, 35, 19, FULL);
      setup.source[0] = make_source(1, 50, base, 1, 1'b0, 1'b1);
      write_setup(3, setup);
      fetch.add_frame(3, 81);
    end
    fetch.checking = 1'b1;
    fork
      run_frame(2, 80);
      run_frame(3, 81);
    join

    // projection writes meeting back-to-back reads of three cores
    wait_fetch_quiet();
    fetch.clear();
    begin
      setup_t setup;
      for (int core = 1; core < 4; core++) begin
        setup = make_setup(84 + core, 1'b0, 1, 16, 8);
        base = new_base();
        fill_frame(base, 16, 8, RANDOM);
        setup.source[0] = make_source(3, 79, base, 0, 1'($urandom), 1'b0);
        write_setup(core, setup);
        fetch.add_frame(core, 84 + core);
        report(core, 84 + core, 0);
      end
      // The last source writes every block in place, so each job ends with writes to row 7.
      setup = make_setup(88, 1'b0, 3, 64, 16);
      for (int s = 0; s < 3; s++) begin
        base = new_base();
        fill_frame(base, 64, 16, s == 2 ? FULL : RANDOM);
        setup.source[s] = make_source(3, 77 + s, base, s == 2 ? 1 : 0, 1'b0, s == 2);
      end
      write_setup(0, setup);
      fetch.add_frame(0, 88);
      fetch.checking = 1'b1;
      readers_on = 1'b1;
      // Row 7 is asked for first, so that its read follows the job's last writes closely.
      fork
        begin
          list_t order;
          order = decode_order(setup);
          report(0, 88, 0);
          cycles(3);
          for (int index = 0; index < order.size(); index++) begin
            for (int row = 7; row >= 0; row--)
              request(0, order[index], row, 88);
            wait_returns(0);
            report(0, 88, index + 1);
          end
          readers_on = 1'b0;
        end
        read_loop(1, 85);
        read_loop(2, 86);
        read_loop(3, 87);
      join
    end
  endtask

  // REVIEW CASES: READ LATENCY AND SLOT GENERATIONS
  task automatic test_slots();
    setup_t      setup;
    logic [31:0] base;
    bit          busy_done;
    core_settings(0, 0, 0);
    report(3, 91, 0, 3);

    // a done region on core 1, read from idle
    base = new_base();
    fill_frame(base, 16, 8, RANDOM);
    setup = make_setup(90, 1'b0, 1, 16, 8);
    setup.source[0] = make_source(3, 89, base, 0, 1'b0, 1'b0);
    write_setup(1, setup);
    report(1, 90, 0);
    cycles(3);
    for (int row = 0; row < 8; row++)
      request(1, 0, row, 90);
    wait_returns(1);
    cycles(200);
    for (int row = 0; row < 8; row++) begin
      request(1, 0, row, 90, 1'b1);
      wait_returns(1);
      cycles($urandom_range(3));
    end

    // the same reads while core 0 projects 64 regions that it has already passed, with generation wraps
    base = new_base();
    fill_frame(base, 64, 64, RANDOM);
    setup = make_setup(92, 1'b0, 1, 64, 64);
    setup.source[0] = make_source(3, 88, base, 0, 1'b0, 1'b0);
    write_setup(0, setup);
    busy_done = 1'b0;
    fork
      begin
        longint last_requests;
        int     quiet;
        report(0, 92, 64);
        quiet = 0;
        last_requests = fabric.requests;
        while (quiet < 300) begin
          cycles(1);
          quiet = (fabric.requests == last_requests) ? quiet + 1 : 0;
          last_requests = fabric.requests;
        end
        busy_done = 1'b1;
      end
      while (!busy_done) begin
        request(1, 0, $urandom_range(7), 90, 1'b1);
        wait_returns(1);
        cycles($urandom_range(2));
      end
    join
    if (fabric.requests < 64 * 8)
      fail($sformatf("only %0d fetch requests for 64 passed regions", fabric.requests));

    // one slot allocated many times with fully, half and not covering sources
    base = new_base();
    fill_frame(base, 128, 64, COVER_MIX);
    setup = make_setup(96, 1'b0, 1, 128, 64);
    setup.source[0] = make_source(3, 87, base, 1, 1'b0, 1'b1);
    write_setup(0, setup);
    run_frame(0, 96);

    // a job dropped at a frame change behind two jobs in the fetch, then eight regions read without progress
    wait_fetch_quiet();
    begin
      setup_t first;
      setup_t second;
      longint requests;
      first = make_setup(200, 1'b0, 3, 96, 8);
      second = make_setup(202, 1'b0, 3, 96, 16);
      for (int s = 0; s < 3; s++) begin
        base = new_base();
        fill_frame(base, 96, 16, RANDOM);
        first.source[s] = make_source(3, 92, base, 0, 1'($urandom), 1'b0);
        second.source[s] = make_source(3, 89 - s, base, 0, 1'($urandom), 1'b0);
      end
      write_setup(2, first);
      report(2, 200, 0);
      cycles(20);
      write_setup(2, second);
      requests = fabric.requests;
      report(3, 93, 0, 3);
      while (fabric.requests < requests + 80)
        @(negedge clk_core);
      report(2, 202, 0);
      cycles(3);
      for (int region = 0; region < 8; region++)
        core2.request_region(region, 8'd202);
      wait_returns_within(2, 4000, "regions 0 to 7 after jobs were dropped");
      if (pending_returns(2) == 0)
        run_frame(2, 202);
    end

    // a job dropped in slot 6 while slot 2 is in the fetch, then the next frame's regions read without progress
    // Slots are taken lowest first. Frame 204's regions 0 and 1, held in the fetch over the frame change, push frame
    // 206's regions 0 to 7 into slots 3, 2, 0, 1 and 4 to 7. Progress 6, 11 and 16 then leaves regions 16 to 19 in
    // slots 2, 6, 7 and 0, and with the fetch held, progress 17 and 20 put regions 24 to 26 in slots 2, 0 and 6.
    // Slot 2 must stay taken until its job ends, or frame 208's region 1 lands in it and reads as done too early.
    wait_fetch_quiet();
    begin
      setup_t layout;
      setup_t held;
      setup_t following;
      layout = make_setup(204, 1'b0, 1, 96, 8);
      held = make_setup(206, 1'b0, 1, 256, 8);
      following = make_setup(208, 1'b0, 1, 96, 8);
      base = new_base();
      fill_frame(base, 96, 8, RANDOM);
      layout.source[0] = make_source(3, 90, base, 0, 1'b0, 1'b0);
      following.source[0] = make_source(3, 91, base, 0, 1'b1, 1'b0);
      base = new_base();
      fill_frame(base, 256, 8, RANDOM);
      held.source[0] = make_source(3, 92, base, 0, 1'b0, 1'b0);

      fabric.request_ready_percent = 0;
      write_setup(2, layout);
      report(2, 204, 0);
      cycles(20);
      write_setup(2, held);
      report(2, 206, 0);
      cycles(20);
      fabric.request_ready_percent = 100;
      wait_fetch_quiet();

      report(2, 206, 6);
      wait_fetch_quiet();
      report(2, 206, 11);
      wait_fetch_quiet();
      report(2, 206, 16);
      wait_fetch_quiet();

      write_setup(2, following);
      fabric.request_ready_percent = 0;
      report(2, 206, 17);
      cycles(20);
      report(2, 206, 20);
      cycles(20);
      report(2, 208, 0);
      cycles(20);
      fabric.request_ready_percent = 100;
      for (int region = 0; region < 8; region++)
        core2.request_region(region, 8'd208);
      wait_returns_within(2, 4000, "regions 0 to 7 after the job in slot 6 was dropped");
      if (pending_returns(2) == 0)
        run_frame(2, 208);
    end
  endtask

  // REVIEW CASES: REGISTERS, SETUPS AND FRAME CHANGES
  task automatic test_frames();
    setup_t      setup;
    setup_t      next_setup;
    logic [31:0] base;
    logic [31:0] value;
    core_settings(0, 0, 0);

    // identification and unmapped indexes
    host_read(16'h0000, value);
    if (value[7:4] != 4'd4 || value[15:8] != 8'd8 || value[31:16] != 16'b0 ||
        !(value[3:0] == 4'd6 || value[3:0] == 4'd8 || value[3:0] == 4'd10))
      fail($sformatf("INFO %h", value));
    host_write(16'h0002, 32'hffff_ffff);
    host_write(setup_index(1, 2), 32'hffff_ffff);
    host_write(setup_index(1, 16'h80), 32'hffff_ffff);
    read_expect(16'h0002, 32'h0);
    read_expect(16'h0fff, 32'h0);
    read_expect(setup_index(1, 2), 32'h0);
    read_expect(setup_index(1, 16'h10), 32'h0);
    read_expect(16'h1400, 32'h0);
    read_expect(16'hffff, 32'h0);
    read_expect(setup_index(1, 16'h80), 32'h0, 32'h8000_0000);

    // a register request during scan shift with scan_clk stopped
    // Every tree runs from scan_clk in shift mode, so the request is never seen. The mode changes while every clock
    // is low.
    begin
      logic [31:0] kept;
      int          acknowledges;
      kept = $urandom;
      host_write(setup_index(3, 13), kept);
      cycles(20);
      while (!(clk_core == 1'b0 && clk_fab == 1'b0 && clk_reg == 1'b0))
        #0.05;
      test_mode = 1'b1;
      scan_en = 1'b1;
      host.req_next = 1'b1;
      host.write_next = 1'b1;
      host.addr_next = setup_index(3, 13);
      host.wdata_next = ~kept;
      acknowledges = 0;
      repeat (12) begin
        @(posedge clk_reg);
        acknowledges += int'(reg_ack);
      end
      host.req_next = 1'b0;
      repeat (4) @(posedge clk_reg);
      @(negedge clk_reg);
      while (!(clk_core == 1'b0 && clk_fab == 1'b0))
        #0.05;
      test_mode = 1'b0;
      scan_en = 1'b0;
      repeat (12) begin
        @(posedge clk_reg);
        acknowledges += int'(reg_ack);
      end
      if (acknowledges != 0)
        fail($sformatf("reg_ack high in %0d clk_reg cycles for a request made in scan shift", acknowledges));
      read_expect(setup_index(3, 13), kept);
    end

    // next setup registers, unused bits read 0
    host_write(setup_index(2, 1), 32'hffff_ffff);
    read_expect(setup_index(2, 1), 32'h03ff_03ff);
    host_write(setup_index(2, 4), 32'hffff_ffff);
    read_expect(setup_index(2, 4), 32'h013f_ff03);
    host_write(setup_index(2, 6), 32'hffff_ffff);
    read_expect(setup_index(2, 6), 32'h3fff_ffff);
    host_write(setup_index(2, 7), 32'hffff_ffff);
    read_expect(setup_index(2, 7), 32'h0000_001f);
    base = new_base();
    fill_frame(base, 24, 16, RANDOM);
    setup = make_setup(100, 1'b1, 3, 24, 16);
    for (int s = 0; s < 3; s++)
      setup.source[s] = make_source(s == 2 ? 3 : s, 97 + s, base, 0, 1'($urandom), 1'b0);
    write_setup(2, setup);
    read_expect(setup_index(2, 0), {1'b1, frame_value(setup)[30:0]});
    read_expect(setup_index(2, 1), size_value(setup));
    for (int s = 0; s < 3; s++) begin
      read_expect(setup_index(2, 4 + 4 * s), control_value(setup.source[s]));
      read_expect(setup_index(2, 5 + 4 * s), setup.source[s].base);
      read_expect(setup_index(2, 6 + 4 * s), distance_a(setup.source[s]));
      read_expect(setup_index(2, 7 + 4 * s), {27'b0, setup.source[s].distance[7]});
    end
    read_expect(16'h0001, 32'h0000_0401);
    read_expect(setup_index(2, 16'h80), 32'h0, 32'h8000_0000);

    // activation copies the setup
    report(0, 97, 0);
    report(1, 98, 0);
    report(3, 99, 0);
    report(2, 100, 0);
    cycles(20);
    read_expect(16'h0001, 32'h0000_0041);
    read_expect(setup_index(2, 0), frame_value(setup));
    read_expect(setup_index(2, 16'h80), {1'b1, frame_value(setup)[30:0]});
    read_expect(setup_index(2, 16'h81), size_value(setup));
    for (int s = 0; s < 3; s++) begin
      read_expect(setup_index(2, 16'h84 + 4 * s), control_value(setup.source[s]));
      read_expect(setup_index(2, 16'h85 + 4 * s), setup.source[s].base);
      read_expect(setup_index(2, 16'h86 + 4 * s), distance_a(setup.source[s]));
      read_expect(setup_index(2, 16'h87 + 4 * s), {27'b0, setup.source[s].distance[7]});
    end
    host_write(setup_index(2, 16'h81), 32'hffff_ffff);
    read_expect(setup_index(2, 16'h81), size_value(setup));

    // next setup written mid-frame; the frame keeps its own
    core_settings(0, 0, 40);
    begin
      logic [31:0] bases [3];
      for (int s = 0; s < 3; s++) begin
        bases[s] = new_base();
        fill_frame(bases[s], 40, 16, RANDOM);
      end
      base = new_base();
      fill_frame(base, 32, 24, RANDOM);
      setup = make_setup(104, 1'b0, 2, 32, 24);
      setup.source[0] = make_source(3, 98, base, 0, 1'b0, 1'b0);
      setup.source[1] = make_source(3, 98, base, 0, 1'b1, 1'b0);
      write_setup(0, setup);
      next_setup = make_setup(108, 1'b1, 3, 40, 16);
      for (int s = 0; s < 3; s++)
        next_setup.source[s] = make_source(s == 0 ? 1 : 3, 96 - s, bases[s], 0, 1'($urandom), 1'b0);
      fork
        run_frame(0, 104);
        begin
          cycles(300);
          write_setup(0, next_setup);
          read_expect(setup_index(0, 16'h80), {1'b1, frame_value(setup)[30:0]});
          read_expect(setup_index(0, 16'h81), size_value(setup));
          read_expect(setup_index(0, 0), {1'b1, frame_value(next_setup)[30:0]});
        end
      join
      run_frame(0, 108);
    end

    // frame change around a release
    core_settings(0, 0, 0);
    for (int delay = 0; delay < 6; delay++) begin
      setup_t blocked;
      setup_t following;
      int     frame;
      frame = 120 + 8 * delay;
      base = new_base();
      fill_frame(base, 32, 16, RANDOM);
      blocked = make_setup(frame, 1'b0, 1, 32, 16);
      blocked.source[0] = make_source(1, frame + 1, base, 0, 1'b0, 1'b0);
      write_setup(0, blocked);
      report(1, frame + 1, 1);
      report(0, frame, 0);
      base = new_base();
      fill_frame(base, 32, 16, RANDOM);
      following = make_setup(frame + 4, 1'b0, 1, 32, 16);
      following.source[0] = make_source(3, 98, base, 0, 1'b1, 1'b0);
      write_setup(0, following);
      cycles(20);
      report(1, frame + 1, 8);
      cycles(delay);
      report(0, frame + 4, 0);
      run_frame(0, frame + 4);
    end

    // a read before its region is released, then the same region at once in the next frame
    begin
      setup_t first;
      setup_t second;
      int     returned;
      base = new_base();
      fill_frame(base, 16, 8, FULL);
      first = make_setup(180, 1'b0, 1, 16, 8);
      first.source[0] = make_source(1, 177, base, 1, 1'b0, 1'b1);
      write_setup(0, first);
      report(1, 177, 1);
      cycles(1);
      report(0, 180, 0);
      cycles(3);
      returned = core0.returned;
      for (int row = 0; row < 8; row++)
        request(0, 0, row, 180);
      cycles(150);
      if (core0.returned != returned)
        fail("a read returned before source region 1 was finished");
      report(1, 177, 2);
      wait_returns(0);
      base = new_base();
      fill_frame(base, 16, 8, RANDOM);
      second = make_setup(184, 1'b0, 1, 16, 8);
      second.source[0] = make_source(3, 98, base, 0, 1'b1, 1'b0);
      write_setup(0, second);
      report(0, 184, 0);
      cycles(3);
      for (int row = 0; row < 8; row++)
        request(0, 0, row, 184);
      wait_returns(0);
      report(0, 184, 2);
    end

    // two reads waiting in a full request buffer while the request lines change, on each core
    // Each round ends with one more read, so the second round starts in the other buffer entry.
    held_reads(0, 3, 190, 101);
    held_reads(1, 3, 191, 102);
    held_reads(2, 3, 192, 103);
    held_reads(3, 0, 193, 191);
    held_reads(0, 3, 194, 198);
    held_reads(1, 3, 195, 199);
    held_reads(2, 3, 196, 200);
    held_reads(3, 0, 197, 201);

    // every register of the active setups, from random data
    // The producer frames are ahead of every reported frame, so no job is released.
    begin
      setup_t setups [4];
      for (int core = 0; core < 4; core++)
        report(core, 230 + core, 0);
      cycles(10);
      for (int core = 0; core < 4; core++) begin
        int cols8;
        int rows8;
        cols8 = $urandom_range(1023, 1);
        rows8 = $urandom_range(1023, 1);
        while (((cols8 + 7) / 8) * ((rows8 + 7) / 8) > 8192)
          rows8 = rows8 / 2;
        setups[core] = make_setup(230 + core, 1'($urandom), 3, cols8, rows8);
        for (int s = 0; s < 3; s++) begin
          source_t source;
          source = '0;
          source.producer = 2'($urandom);
          source.frame = 8'($urandom_range(250, 234));
          source.numerator = 6'($urandom);
          source.subtract = 1'($urandom);
          source.base = $urandom;
          for (int reference = 1; reference < 8; reference++)
            source.distance[reference] = 5'($urandom);
          setups[core].source[s] = source;
        end
        write_setup(core, setups[core]);
      end
      cycles(10);
      read_expect(16'h0001, 32'h0000_00f1);
      for (int core = 0; core < 4; core++) begin
        read_expect(setup_index(core, 16'h80), {1'b1, frame_value(setups[core])[30:0]});
        read_expect(setup_index(core, 16'h81), size_value(setups[core]));
        for (int s = 0; s < 3; s++) begin
          read_expect(setup_index(core, 16'h84 + 4 * s), control_value(setups[core].source[s]));
          read_expect(setup_index(core, 16'h85 + 4 * s), setups[core].source[s].base);
          read_expect(setup_index(core, 16'h86 + 4 * s), distance_a(setups[core].source[s]));
          read_expect(setup_index(core, 16'h87 + 4 * s), {27'b0, setups[core].source[s].distance[7]});
        end
      end
    end
  endtask

  task automatic held_reads(int core, int producer, int frame, int producer_frame);
    setup_t      setup;
    logic [31:0] base;
    int          waiting;
    base = new_base();
    fill_frame(base, 32, 8, RANDOM);
    setup = make_setup(frame, 1'b0, 1, 32, 8);
    setup.source[0] = make_source(producer, producer_frame, base, 0, 1'b0, 1'b0);
    write_setup(core, setup);
    report(core, frame, 0);
    cycles(3);
    waiting = pending_returns(core);
    request(core, 0, 3, frame);
    request(core, 2, 5, frame);
    cycles(150);
    if (pending_returns(core) != waiting + 2)
      fail($sformatf("core %0d: a read returned before its source regions were finished", core));
    report(producer, producer_frame, 4);
    wait_returns_within(core, 400, "reads held in a full request buffer");
    request(core, 1, 0, frame);
    wait_returns_within(core, 400, "read after the held reads");
  endtask

  // REVIEW CASES: FETCH RESETS AND STALLS
  task automatic test_fabric();
    setup_t      setup;
    logic [31:0] base;
    bit          running;
    realtime     start_time;
    core_settings(0, 0, 0);
    fabric.latency = 3;
    fabric.ready_in_reset = 1'b1;
    report(3, 45, 0, 3);

    // rst_fab_n in each cycle of a pass
    setup = make_setup(40, 1'b0, 2, 48, 40);
    for (int s = 0; s < 2; s++) begin
      base = new_base();
      fill_frame(base, 48, 40, RANDOM);
      setup.source[s] = make_source(3, 43 + s, base, 0, 1'($urandom), 1'b0);
    end
    write_setup(0, setup);
    fetch.add_frame(0, 40);
    fetch.checking = 1'b1;
    running = 1'b1;
    fork
      begin
        run_frame(0, 40);
        running = 1'b0;
      end
      for (int offset = 0; offset < 30 && running; offset++) begin
        int passes;
        passes = fetch.passes;
        while (running && fetch.passes == passes)
          @(posedge clk_core);
        repeat (offset) @(posedge clk_core);
        #(period * 0.37);
        if (running) begin
          rst_fab_n = 1'b0;
          #20.0;
          rst_fab_n = 1'b1;
        end
        cycles($urandom_range(40, 10));
      end
    join
    if (fetch.restarts < 10)
      fail($sformatf("only %0d pass restarts seen after rst_fab_n", fetch.restarts));

    // back-to-back beats with a stall in every row
    fabric.latency = 1;
    wait_fetch_quiet();
    fetch.clear();
    setup = make_setup(41, 1'b0, 3, 32, 16);
    for (int s = 0; s < 3; s++) begin
      bit subtract;
      subtract = 1'($urandom);
      base = new_base();
      fill_frame(base, 32, 16, STALL, subtract);
      setup.source[s] = make_source(3, 42 - s, base, 1 + s, subtract, 1'b1);
    end
    write_setup(1, setup);
    fetch.add_frame(1, 41);
    fetch.checking = 1'b1;
    start_time = $realtime;
    run_frame(1, 41);
    $display("FIGURE stall_pass_cycles %0.2f", (last_return() - start_time) / period / 24.0);
  endtask

  // SECOND LOOK: FREED SLOTS AND CORE RESETS IN TRANSFERS
  task automatic corner_session(int frame, int cols8, int rows8, int sources);
    setup_t      setup;
    logic [31:0] base;
    setup = make_setup(frame, 1'b0, sources, cols8, rows8);
    for (int s = 0; s < sources; s++) begin
      base = new_base();
      fill_frame(base, cols8, rows8, RANDOM);
      setup.source[s] = make_source(3, 140 + s, base, 0, 1'($urandom), 1'b0);
    end
    write_setup(0, setup);
  endtask

  bit acknowledged_at_reset = 1'b0;

  task automatic corner_core_reset();
    realtime release_time;
    #(period * 0.3);
    acknowledged_at_reset = reg_ack || host.acknowledged;
    set_abort(1'b1);
    rst_core_n = 1'b0;
    #50.0;
    rst_core_n = 1'b1;
    release_time = $realtime;
    cycles(8);
    forget_all();
    wait_scrub(release_time);
    set_abort(1'b0);
    report(3, 150, 0, 3);
  endtask

  task automatic test_corner();
    logic [31:0] value;
    core_settings(0, 0, 0);
    report(3, 150, 0, 3);

    // a passed region's slot taken by a region read at once
    corner_session(160, 96, 8, 3);
    begin
      longint requests;
      requests = fabric.requests;
      report(0, 160, 0);
      while (fabric.requests == requests)
        @(negedge clk_core);
      cycles(10);
      report(0, 160, 1);
      for (int row = 0; row < 8; row++)
        request(0, 8, row, 160);
      wait_returns(0);
      for (int region = 1; region < 8; region++)
        core0.request_region(region, 8'd160);
      wait_returns(0);
      report(0, 160, 8);
      for (int region = 9; region < 12; region++)
        core0.request_region(region, 8'd160);
      wait_returns(0);
      report(0, 160, 12);
    end

    // core reset with six requests outstanding at the fabric
    fabric.latency = 14;
    corner_session(164, 48, 16, 3);
    fork
      run_frame(0, 164);
      begin
        while (fabric.outstanding() != 6)
          @(negedge clk_fab);
        corner_core_reset();
      end
    join
    corner_session(168, 48, 16, 3);
    run_frame(0, 168);
    if (fabric.outstanding() != 0)
      fail($sformatf("%0d fetch responses still owed after the core reset", fabric.outstanding()));

    // a pending setup is lost in a core reset, and a register written after it reads back
    host_write(setup_index(3, 1), 32'h0010_0010);
    host_write(setup_index(3, 0), 32'h0000_00c8);
    read_expect(16'h0001, 32'h0000_0800, 32'h0000_0800);
    corner_core_reset();
    read_expect(16'h0001, 32'h0000_0001);
    read_expect(setup_index(3, 0), 32'h0, 32'h8000_0000);
    host_write(setup_index(3, 1), 32'h0155_02aa);
    read_expect(setup_index(3, 1), 32'h0155_02aa);

    // core reset during a response transfer and a register access
    fabric.latency = 4;
    for (int phase = 0; phase < 3; phase++) begin
      logic [31:0] written_value;
      bit          acknowledged;
      int          frame;
      frame = 172 + 4 * phase;
      written_value = $urandom;
      corner_session(frame, 48, 16, 3);
      fork
        run_frame(0, frame);
        begin
          int waited;
          cycles(60);
          fork
            host_write(setup_index(3, 13), written_value);
          join_none
          case (phase)
            0: while (!(reg_req && !reg_ack)) @(negedge clk_core);
            1: while (!(reg_req && reg_ack)) @(negedge clk_core);
            default: while (!(!reg_req && reg_ack)) @(negedge clk_core);
          endcase
          waited = 0;
          while (!(fab_rsp_valid && fab_rsp_ready) && waited < 4) begin
            @(negedge clk_core);
            waited++;
          end
          corner_core_reset();
          acknowledged = acknowledged_at_reset;
          while (host.busy)
            @(negedge clk_core);

          // A write acknowledged before the reset leaves the register undefined. One that was not acknowledged is
          // carried out after the reset.
          host_read(setup_index(3, 13), value);
          if (!acknowledged && value != written_value)
            fail($sformatf("register write cut by rst_core_n reads %h, expected %h", value, written_value));
        end
      join
      corner_session(frame + 2, 48, 16, 3);
      run_frame(0, frame + 2);
    end
    if (fabric.outstanding() != 0)
      fail($sformatf("%0d fetch responses still owed at the end", fabric.outstanding()));

    // core resets with read returns in flight
    for (int offset = 0; offset < 6; offset++) begin
      setup_t      setup;
      logic [31:0] base;
      int          frame;
      int          returned;
      int          waited;
      frame = 190 + 2 * offset;
      setup = make_setup(frame, 1'b0, 1, 16, 8);
      base = new_base();
      fill_frame(base, 16, 8, RANDOM);
      setup.source[0] = make_source(3, 148, base, 0, 1'($urandom), 1'b0);
      write_setup(1, setup);
      report(1, frame, 0);
      cycles(3);
      for (int i = 0; i < 40; i++)
        request(1, i % 2, $urandom_range(7), frame);
      returned = core1.returned;
      waited = 0;
      while (core1.returned < returned + 10 && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      if (core1.returned < returned + 10)
        fail("no read stream before the core reset");
      repeat (offset) @(posedge clk_core);
      corner_core_reset();
    end
  endtask

  // MINIMUM RESETS FROM A RANDOM START
  // These runs are given +verilator+rand+reset+2, so every register and SRAM word of the design starts random. Each
  // reset is then held low for exactly its minimum time, alone or with the other two, in each cycle of a transfer
  // between clocks, and every port is used in the first cycle after the reset ends.
  localparam int CORE_RESET = 0;   // reset kinds
  localparam int FAB_RESET = 1;
  localparam int REG_RESET = 2;
  localparam int ALL_RESETS = 3;

  localparam realtime CORE_RESET_NS = 50.0;
  localparam realtime FAB_RESET_NS = 20.0;
  localparam realtime REG_RESET_NS = 50.0;

  logic [31:0] reader_base;
  int          reset_count = 0;

  function automatic string reset_name(int kind);
    case (kind)
      CORE_RESET: return "rst_core_n";
      FAB_RESET: return "rst_fab_n";
      REG_RESET: return "rst_reg_n";
      default: return "all three resets";
    endcase
  endfunction

  function automatic bit clears_core(int kind);
    return kind == CORE_RESET || kind == ALL_RESETS;
  endfunction

  // Power-up: the resets fall together before the first clock edge, so that the simulator runs their asynchronous
  // assertion on the random start state, and rise at their minimum times. The port checker judges the read return
  // from the first clk_core edge of the reset. Its other checks start once every clock has had an edge, since the
  // outputs are random until then.
  localparam realtime POWER_UP_NS = 0.2;

  task automatic minimum_initial_reset();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_reg_n = 1'b1;
    #(POWER_UP_NS);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_reg_n = 1'b0;
    #(5.0 - POWER_UP_NS);
    set_checking(1'b1);
    #(FAB_RESET_NS - 5.0 + POWER_UP_NS);
    rst_fab_n = 1'b1;
    #(CORE_RESET_NS - FAB_RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_scrub(CORE_RESET_NS + POWER_UP_NS);
    read_expect(16'h0001, 32'h1);
  endtask

  // Asserts the resets of one kind now and returns when the last of them rises.
  task automatic minimum_reset(int kind);
    reset_count++;
    case (kind)
      CORE_RESET: begin
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
      end
      FAB_RESET: begin
        rst_fab_n = 1'b0;
        #(FAB_RESET_NS);
        rst_fab_n = 1'b1;
      end
      REG_RESET: begin
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
      default: begin
        rst_core_n = 1'b0;
        rst_fab_n = 1'b0;
        rst_reg_n = 1'b0;
        #(FAB_RESET_NS);
        rst_fab_n = 1'b1;
        #(CORE_RESET_NS - FAB_RESET_NS);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
      end
    endcase
  endtask

  // Core 2 keeps one done region: frame 32 of 8x8 blocks, from core 3's frame 30.
  task automatic reader_setup();
    setup_t setup;
    setup = make_setup(32, 1'b0, 1, 8, 8);
    setup.source[0] = make_source(3, 30, reader_base, 0, 1'($urandom), 1'b0);
    report(3, 30, 15, 3);
    report(2, 32, 0, 3);
    write_setup(2, setup);
  endtask

  // Checks that an access made at the release is on its port at the second rising edge of its clock.
  task automatic expect_register_request(int kind);
    repeat (2) @(posedge clk_reg);
    if (!reg_req)
      fail($sformatf("no register request in the first clk_reg cycle after %s", reset_name(kind)));
  endtask

  task automatic expect_read_request(int kind, int core);
    repeat (2) @(posedge clk_core);
    if (!rd_req_valid[core])
      fail($sformatf("no read request of core %0d in the first clk_core cycle after %s", core, reset_name(kind)));
  endtask

  task automatic expect_fetch_response(int kind);
    repeat (2) @(posedge clk_fab);
    if (!fab_rsp_valid)
      fail($sformatf("no fetch response owed in the first clk_fab cycle after %s", reset_name(kind)));
  endtask

  // A prompt register write, made in the first clk_reg cycle after a reset when the host is free.
  logic [31:0] prompt_value;
  bit          prompt_made;

  task automatic prompt_write(int kind);
    prompt_made = 1'b0;
    if (host.busy || kind == FAB_RESET)
      return;
    prompt_value = {6'b0, 10'($urandom), 6'b0, 10'($urandom)};
    prompt_made = 1'b1;
    fork
      begin
        logic [31:0] unused;
        bit          done;
        host.access(1'b1, setup_index(3, 1), prompt_value, unused, done, 1'b1);
      end
      expect_register_request(kind);
    join_none
  endtask

  task automatic prompt_check();
    if (prompt_made) begin
      while (host.busy)
        @(negedge clk_core);
      read_expect(setup_index(3, 1), prompt_value, 32'h03ff_03ff);
    end
  endtask

  // RESETS IN A REGISTER ACCESS
  bit acknowledged_in_core_reset = 1'b0;

  always @(posedge reg_ack)
    if (!rst_core_n)
      acknowledged_in_core_reset = 1'b1;

  // The reset asserts in clk_reg cycle index of an access, counted from the cycle in which reg_req rises, and phase
  // is the handshake's phase then: 1 request, 2 acknowledge, 3 request released, 4 acknowledge fallen. Phase 0 means
  // that the access had ended, and no reset is made.
  task automatic handshake_reset(int kind, int index, output int phase);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit          write;
    bit          done;
    bit          early;      // acknowledged in the first clk_reg cycles of a core reset
    realtime     release_time;
    write = (index + kind) % 2 == 0;
    address = write ? setup_index(3, 13) : 16'h0001;
    value = $urandom;
    phase = 0;
    early = 1'b0;
    fork
      host.access(write, address, value, data, done);
      begin
        @(posedge reg_req);
        repeat (index) @(posedge clk_reg);
        #(index % 2 ? 3.9 : 1.7);
        if (reg_req)
          phase = reg_ack ? 2 : 1;
        else if (reg_ack)
          phase = 3;
        else if (host.busy)
          phase = 4;
        if (phase != 0) begin
          if (clears_core(kind))
            forget_all();
          acknowledged_in_core_reset = 1'b0;
          minimum_reset(kind);
          release_time = $realtime;
          early = acknowledged_in_core_reset;

          // accesses in the first cycle
          request(2, 0, $urandom_range(7), 32, !clears_core(kind));
          fork
            expect_read_request(kind, 2);
          join_none
          if (host.busy && kind == CORE_RESET)
            fork
              expect_register_request(kind);
            join_none
          else
            prompt_write(kind);
        end
      end
    join
    if (phase == 0)
      return;

    // The access cut by a core reset before its acknowledge is carried out after the reset, on the reset state. One
    // that the core side had completed before the reset may still be acknowledged in the reset's first three clk_reg
    // cycles, with the state from before the reset.
    if ((kind == CORE_RESET || kind == FAB_RESET) && !done)
      fail($sformatf("register access in phase %0d not acknowledged after %s", phase, reset_name(kind)));
    if (!write && done && data != ((kind == CORE_RESET && phase == 1 && !early) ? 32'h0 : 32'h41))
      fail($sformatf("STATUS read across %s in phase %0d returned %h", reset_name(kind), phase, data));

    // recovery
    if (clears_core(kind)) begin
      wait_scrub(release_time);
      reader_setup();
      wait_returns_within(2, 2000, $sformatf("read made at the end of %s", reset_name(kind)));
    end else begin
      wait_returns_within(2, 20, $sformatf("read made at the end of %s", reset_name(kind)));
    end
    prompt_check();

    // A write acknowledged inside a core reset took effect before it, and the reset leaves setup registers undefined.
    if (write && done && (kind == FAB_RESET || kind == REG_RESET || (phase == 1 && !early)) && kind != ALL_RESETS)
      read_expect(address, value);
    read_expect(16'h0001, 32'h41);
  endtask

  task automatic test_register_resets();
    int seen [4][5];
    core_settings(0, 0, 0);
    fabric.latency = 2;
    fabric.ready_in_reset = 1'b1;
    reader_base = new_base();
    fill_frame(reader_base, 8, 8, RANDOM);
    reader_setup();
    request(2, 0, 0, 32);
    wait_returns_within(2, 2000, "first read of the reader region");
    for (int kind = 0; kind < 4; kind++) begin
      int phase;
      phase = 1;
      for (int index = 0; phase != 0; index++) begin
        handshake_reset(kind, index, phase);
        seen[kind][phase]++;
      end
      for (int check = 1; check <= 4; check++)
        if (seen[kind][check] == 0)
          fail($sformatf("%s was never asserted in phase %0d of a register access", reset_name(kind), check));
    end
    $display("FIGURE register_resets %0d", reset_count);
  endtask

  // RESETS IN A FETCH BEAT
  // The reset asserts in clk_core cycle position / 2 of a clk_fab cycle that ends with a response transfer, early or
  // late in that cycle, while core 0 projects frames and core 2 reads its done region. Core 0's frames are one
  // region wide, so that no two passes begin with the same request and the fetch checker can tell which pass
  // restarts after rst_fab_n.
  int beat_frame = 40;
  bit beat_running = 1'b0;

  task automatic beat_start();
    setup_t setup;
    setup = make_setup(beat_frame, 1'b0, 2, 8, 48);
    for (int s = 0; s < 2; s++) begin
      logic [31:0] base;
      base = new_base();
      fill_frame(base, 8, 48, s == 0 ? RANDOM : CONVERGE, 1'(s));
      setup.source[s] = make_source(3 - s, 30 + s, base, s == 0 ? 0 : 1, 1'(s), 1'(s));
    end
    fetch.add_frame(0, beat_frame);
    write_setup(0, setup);
    set_abort(1'b0);
    beat_running = 1'b1;
    fork
      begin
        run_frame(0, beat_frame);
        beat_running = 1'b0;
      end
    join_none
  endtask

  task automatic beat_reset(int kind, int position);
    realtime release_time;
    int      waited;
    cycles($urandom_range(60, 20));

    // a beat, with responses owed beyond it for a core reset
    waited = 0;
    forever begin
      if (!beat_running) begin
        beat_frame += 4;
        beat_start();
      end
      @(posedge clk_fab);
      #0.01;
      if (fab_rsp_valid && fab_rsp_ready && !host.busy && (!clears_core(kind) || fabric.outstanding() >= 6))
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no fetch beat found for %s", reset_name(kind)));
        return;
      end
    end
    #(period * (real'(position / 2) + (position % 2 ? 0.63 : 0.13)) - 0.01);

    if (clears_core(kind)) begin
      set_abort(1'b1);
      forget_all();
      fetch.checking = 1'b0;
    end
    minimum_reset(kind);
    release_time = $realtime;

    // accesses in the first cycle
    if (clears_core(kind)) begin
      beat_frame += 4;
      report(0, beat_frame, 0, 3);
      request(0, 0, $urandom_range(7), beat_frame);
      fork
        expect_read_request(kind, 0);
      join_none
      if (kind == CORE_RESET)
        fork
          expect_fetch_response(kind);
        join_none
    end else begin
      request(2, 0, $urandom_range(7), 32);
      fork
        expect_read_request(kind, 2);
      join_none
    end
    prompt_write(kind);

    // recovery
    if (clears_core(kind)) begin
      logic [31:0] status;
      wait_scrub(release_time);
      host_read(16'h0001, status);
      if (status != 32'h1)
        fail($sformatf("STATUS %h after %s, expected ready and no setups", status, reset_name(kind)));
      while (beat_running)
        @(negedge clk_core);
      fetch.clear();
      fetch.add_frame(2, 32);
      fetch.checking = 1'b1;
      reader_setup();
      beat_start();
    end else begin
      wait_returns_within(2, 400, $sformatf("read made at the end of %s", reset_name(kind)));
    end
    prompt_check();
  endtask

  task automatic test_fetch_resets();
    fabric.ready_in_reset = 1'b1;
    fabric.latency = 6;
    fabric.latency_spread = 2;
    core_settings(1, 0, 4);
    reader_base = new_base();
    fill_frame(reader_base, 8, 8, RANDOM);
    fetch.add_frame(2, 32);
    fetch.checking = 1'b1;
    reader_setup();
    beat_start();
    for (int kind = 0; kind < 4; kind++)
      for (int position = 0; position < 4; position++)
        beat_reset(kind, position);
    while (beat_running)
      @(negedge clk_core);
    if (fetch.restarts < 4)
      fail($sformatf("%0d pass restarts seen after four rst_fab_n alone", fetch.restarts));
    $display("FIGURE fetch_resets %0d", reset_count);
  endtask

  // READ FLOOD
  // Cores 1 to 3 each keep one done region and read it at one request a cycle, while core 0 waits for a region that
  // is released as the reads start. Reads take the banks ahead of projection writes, so core 0's answer time shows
  // whether the writes still get the banks. It runs at the end of the corner run, after that run's last core reset.
  // The bound is counted from core 0's request and includes the NEXT_FRAME write. Core 0 is answered in 1419 cycles
  // with one flooding core and 1456 with three in the corner run, in at most 1530 when the flood ran alone from
  // nine other seeds, and in about 330 without reads.
  localparam int FLOOD_BOUND = 2000;

  bit flooding = 1'b0;
  bit flood_exact = 1'b0;

  task automatic flood(int core, int frame);
    while (flooding) begin
      if (pending_returns(core) < 16)
        request(core, 0, $urandom_range(7), frame, flood_exact);
      cycles(1);
    end
  endtask

  task automatic flood_phase(int flooders, int frame);
    setup_t      setup;
    logic [31:0] base;
    int          requested;
    int          returned;
    int          accepted [4];
    int          answer;
    int          paused;
    realtime     start_time;

    // core 0's frame, from frames that cores 1 to 3 have passed
    setup = make_setup(frame, 1'b0, 3, 64, 8);
    for (int s = 0; s < 3; s++) begin
      base = new_base();
      fill_frame(base, 64, 8, RANDOM);
      setup.source[s] = make_source(s + 1, 60 + s, base, 0, 1'($urandom), 1'b0);
    end
    report(0, frame, 0);
    write_setup_fields(0, setup);
    wait_fetch_quiet();

    // reads from the cycle that NEXT_FRAME is written
    requested = core0.requested;
    returned = core0.returned;
    for (int core = 1; core < 4; core++)
      accepted[core] = core_requested(core);
    flooding = 1'b1;
    flood_exact = 1'b0;
    for (int core = 1; core <= flooders; core++)
      fork
        automatic int flooder = core;
        flood(flooder, 60 + flooder);
      join_none
    request(0, 3, 5, frame);
    fork
      write_next_frame(0, setup);
    join_none
    while (core0.requested == requested)
      cycles(1);
    start_time = $realtime;
    answer = 0;
    while (core0.returned == returned && answer < FLOOD_BOUND) begin
      cycles(1);
      answer++;
    end
    if (core0.returned == returned)
      fail($sformatf("core 0's read of region 3 not answered within %0d cycles while cores 1 to %0d read", FLOOD_BOUND,
                     flooders));
    else
      $display("FIGURE flood_answer_cycles_%0d %0d", flooders, int'((core0.last_return_time - start_time) / period));
    for (int core = 1; core <= flooders; core++)
      $display("flood: core %0d had %0d reads accepted in %0d cycles", core, core_requested(core) - accepted[core],
               answer);

    // Once core 0 has its answer, a single flooding core meets no other core's read, so its reads must return in 6
    // cycles, or in 7 after a read pause.
    if (flooders == 1) begin
      flood_exact = 1'b1;
      cycles(400);
      $display("FIGURE flood_paused_reads %0d", core1.paused_reads);
      if (core1.paused_reads == 0)
        fail("no read pause while core 1 read alone and core 0's jobs waited for the banks");

      // Once core 0's last region is done, no write or scrub waits for the banks, so no read is paused. Core 0's
      // read meets core 1's, so core 1's reads around it are not held to the fixed latency.
      flood_exact = 1'b0;
      cycles(40);
      request(0, 7, 0, frame);
      wait_returns_within(0, FLOOD_BOUND, "core 0's last region during the flood");
      flood_exact = 1'b1;
      cycles(40);
      paused = core1.paused_reads;
      cycles(300);
      if (core1.paused_reads != paused)
        fail($sformatf("%0d of core 1's reads paused with no write or scrub waiting", core1.paused_reads - paused));
    end
    flooding = 1'b0;
    for (int core = 0; core <= flooders; core++)
      wait_returns_within(core, 400, "reads after the flood");
    wait_fetch_quiet();
  endtask

  function automatic int core_requested(int core);
    case (core)
      0: return core0.requested;
      1: return core1.requested;
      2: return core2.requested;
      default: return core3.requested;
    endcase
  endfunction

  task automatic test_read_flood();
    setup_t      setup;
    logic [31:0] base;
    core_settings(0, 0, 0);
    fabric.latency = 4;

    // region 0 of cores 1 to 3, each from a frame that its producer has passed
    for (int core = 1; core < 4; core++) begin
      base = new_base();
      fill_frame(base, 8, 8, RANDOM);
      setup = make_setup(60 + core, 1'b0, 1, 8, 8);
      setup.source[0] = make_source(core % 3 + 1, 56 + core, base, 0, 1'($urandom), 1'b0);
      write_setup(core, setup);
    end
    for (int core = 1; core < 4; core++)
      report(core, 60 + core, 0);
    cycles(3);
    for (int core = 1; core < 4; core++)
      request(core, 0, 0, 60 + core);
    for (int core = 1; core < 4; core++)
      wait_returns_within(core, 2000, "first read of region 0");

    flood_phase(1, 64);
    flood_phase(3, 68);
  endtask

  // CLOCK GATES
  // Work of each kind with idle stretches between, for the gate bench, which checks every regional gate against its
  // enable: idle, a register access, a job, reads from idle, a read held in its buffer, and a core reset.
  task automatic test_gates();
    setup_t      setup;
    logic [31:0] base;
    core_settings(0, 0, 0);
    fabric.latency = 4;
    cycles(300);

    // register access
    host_write(setup_index(3, 1), 32'h0030_0030);
    read_expect(setup_index(3, 1), 32'h0030_0030);
    cycles(300);

    // one job, then reads from idle
    reader_base = new_base();
    fill_frame(reader_base, 8, 8, RANDOM);
    reader_setup();
    request(2, 0, 0, 32);
    wait_returns(2);
    cycles(300);
    for (int row = 0; row < 8; row++) begin
      request(2, 0, row, 32, 1'b1);
      wait_returns(2);
      cycles(row == 7 ? 300 : row);
    end

    // a read held until its region is projected
    base = new_base();
    fill_frame(base, 16, 8, RANDOM);
    setup = make_setup(90, 1'b0, 1, 16, 8);
    setup.source[0] = make_source(1, 91, base, 0, 1'b0, 1'b0);
    write_setup(0, setup);
    report(0, 90, 0);
    cycles(3);
    request(0, 1, 5, 90);
    cycles(300);
    if (pending_returns(0) == 0)
      fail("a read returned before its region was projected");
    report(1, 91, 2);
    wait_returns_within(0, 400, "read held for its region");
    cycles(300);

    // core reset and its scrub
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    wait_scrub($realtime);
    cycles(300);
  endtask

  // WATCHDOG AND ERROR LIMIT
  initial begin
    int      last_activity;
    int      quiet;
    last_activity = 0;
    quiet = 0;
    forever begin
      #(1000.0);
      if (total_errors() > 20) begin
        $display("BENCH FAIL %0d errors, stopped early", total_errors());
        $finish;
      end
      if (!finished) begin
        quiet = (activity() == last_activity) ? quiet + 1 : 0;
        last_activity = activity();
        if (quiet >= 20) begin
          $display("BENCH FAIL watchdog: no fetch, read or register activity for 20 us in test %0s", test);
          $finish;
        end
        if ($realtime > 2.0e6) begin
          $display("BENCH FAIL watchdog: test %0s did not end within 2 ms", test);
          $finish;
        end
      end
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    base_top = {4'($urandom_range(14, 1)), 28'h000_0000} + {8'b0, 8'($urandom), 16'b0};
    if (test == "register_resets" || test == "fetch_resets")
      minimum_initial_reset();
    else
      initial_reset();
    case (test)
      "workload": test_workload();
      "random": test_random();
      "resets": test_resets();
      "order": test_order();
      "slots": test_slots();
      "frames": test_frames();
      "fabric": test_fabric();
      "corner": begin
        test_corner();
        test_read_flood();
      end
      "register_resets": test_register_resets();
      "fetch_resets": test_fetch_resets();
      "gates": test_gates();
      default: fail($sformatf("unknown test %0s", test));
    endcase

    // drain
    cycles(300);
    finished = 1'b1;
    if (fabric.outstanding() != 0 || fab_req_valid)
      fail($sformatf("fetch channel not idle at the end: %0d responses owed, request valid %b", fabric.outstanding(),
                     fab_req_valid));
    if (core0.issued.size() + core1.issued.size() + core2.issued.size() + core3.issued.size() != 0)
      fail("read requests without return at the end");
    $display("FIGURE fetch_requests %0d", fabric.requests);
    $display("FIGURE end_ns %0d", int'($realtime));
    if (total_errors() != 0) begin
      $display("BENCH FAIL %0d errors in test %0s", total_errors(), test);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
