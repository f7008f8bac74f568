// Decoder core model that reports progress and reads projected regions.
module core_model #(
  parameter int CORE = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         prog_valid,
  output logic [7:0]   prog_frame,
  output logic [12:0]  prog_sb,
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [12:0]  rd_req_region,
  output logic [2:0]   rd_req_row,
  input  logic         rd_rsp_valid,
  input  logic [1:0]   rd_rsp_core,
  input  logic [255:0] rd_rsp_data
);

  import ref_model::*;

  typedef struct packed {
    logic [12:0] region;
    logic [2:0]  row;
    logic [7:0]  frame;
    logic        exact;    // latency must be 6, or 7 after a read pause
    logic        check;    // compare data with the reference model
    logic [31:0] accepted;
  } read_t;

  // SETTINGS
  int request_gap = 0;       // random idle cycles before each request, at most
  int report_percent = 0;    // random repeated reports
  int decode_gap = 0;        // random cycles between superblocks, at most
  bit checking = 0;

  // STATE
  read_t       waiting [$];
  read_t       issued [$];
  longint      cycle = 0;
  int          requested = 0;
  int          returned = 0;
  int          pushed = 0;
  int          report_hold = 0;
  int          gap_count = 0;
  bit          reporting = 0;
  logic [7:0]  frame_now = '0;
  logic [12:0] progress_now = '0;
  realtime     last_return_time = 0.0;
  bit          abort = 0;
  bit          has_reported = 0;
  int          edges_after_reset = 0;
  int          latency_sum = 0;
  int          latency_count = 0;
  logic [5:0]  return_history = '0;   // rd_rsp_valid at the last six edges, newest in bit 0
  int          paused_reads = 0;      // exact reads returned late after a read pause
  int          errors = 0;

  initial begin
    prog_valid = 1'b0;
    prog_frame = '0;
    prog_sb = '0;
    rd_req_valid = 1'b0;
    rd_req_region = '0;
    rd_req_row = '0;
  end

  // CONTROL
  function automatic void report(logic [7:0] frame, int progress, int hold = 2);
    frame_now = frame;
    progress_now = 13'(progress);
    report_hold = hold;
    reporting = 1'b1;
    has_reported = 1'b1;
  endfunction

  function automatic void request(int region, int row, logic [7:0] frame, bit exact = 1'b0, bit check = 1'b1);
    read_t read;
    read.region = 13'(region);
    read.row = 3'(row);
    read.frame = frame;
    read.exact = exact;
    read.check = check;
    read.accepted = '0;
    waiting.push_back(read);
    pushed++;
  endfunction

  function automatic void forget();
    waiting.delete();
    issued.delete();
    returned = 0;
    requested = 0;
    pushed = 0;
  endfunction

  task automatic wait_returns();
    while (returned < pushed && !abort)
      @(negedge clk_core);
  endtask

  task automatic request_region(int region, logic [7:0] frame);
    int rows [8];
    for (int row = 0; row < 8; row++)
      rows[row] = row;
    rows.shuffle();
    for (int i = 0; i < 8; i++)
      request(region, rows[i], frame);
  endtask

  // FRAME SEQUENCER
  // One process decodes the frames asked for, in superblock order: it reads the chosen regions of a superblock,
  // then reports the superblock finished.
  typedef struct packed {
    logic [7:0]  frame;
    logic [7:0]  read_percent;
    logic [15:0] superblock_limit;
  } command_t;

  command_t commands [$];
  int       asked = 0;
  int       finished = 0;

  task automatic run_frame(logic [7:0] frame, int read_percent = 100, int superblock_limit = 0);
    int ticket;
    ticket = asked;
    commands.push_back({frame, 8'(read_percent), 16'(superblock_limit)});
    asked++;
    wait (finished > ticket);
  endtask

  initial begin
    forever begin
      command_t command;
      setup_t   setup;
      list_t    order;
      int       count;
      int       index;
      wait (asked > finished);
      command = commands.pop_front();
      setup = setup_of(CORE, int'(command.frame));
      order = decode_order(setup);
      count = superblock_count(setup);
      if (command.superblock_limit > 0 && int'(command.superblock_limit) < count)
        count = int'(command.superblock_limit);
      @(negedge clk_core);
      report(command.frame, 0);

      // The first request is sampled at the second edge after the edge that takes the report.
      repeat (2) @(negedge clk_core);
      index = 0;
      for (int superblock = 0; superblock < count && !abort; superblock++) begin
        while (index < order.size() && superblock_of(setup, order[index]) == superblock) begin
          if ($urandom_range(99) < int'(command.read_percent))
            request_region(order[index], command.frame);
          index++;
        end
        wait_returns();
        if (abort)
          break;
        repeat ($urandom_range(decode_gap)) @(negedge clk_core);
        report(command.frame, superblock + 1);
      end
      finished++;
    end
  end

  // REQUESTS AND RETURNS
  always @(posedge clk_core) begin
    bit transfer;
    bit report_now;
    cycle <= cycle + 1;

    // request
    transfer = rd_req_valid && rd_req_ready;
    if (transfer && checking && !rst_core_n) begin
      errors++;
      $display("[%0t] core %0d: read request accepted while rst_core_n is low", $time, CORE);
    end
    if (transfer && waiting.size() > 0) begin
      read_t read;
      read = waiting.pop_front();
      read.accepted = 32'(cycle);
      issued.push_back(read);
      requested++;
    end
    if (!rst_core_n)
      issued.delete();
    if (rd_req_valid && !transfer && waiting.size() > 0) begin
      rd_req_valid <= 1'b1;
    end else if (waiting.size() > 0 && gap_count == 0) begin
      rd_req_valid <= 1'b1;
      rd_req_region <= waiting[0].region;
      rd_req_row <= waiting[0].row;
      gap_count = $urandom_range(request_gap);
    end else begin
      rd_req_valid <= 1'b0;
      rd_req_region <= 13'($urandom);
      rd_req_row <= 3'($urandom);
      if (gap_count > 0)
        gap_count--;
    end

    // return
    // After four or more reads in a row the block skips one cycle of reads for a waiting write or scrub. The pause shows
    // here as an edge without a return after four edges with one, and delays by one cycle a read taken at either
    // edge of the paused cycle.
    if (checking && rst_core_n && rd_rsp_valid && rd_rsp_core == 2'(CORE)) begin
      if (issued.size() == 0) begin
        errors++;
        $display("[%0t] core %0d: return without an outstanding request", $time, CORE);
      end else begin
        read_t  read;
        longint latency;
        bit     paused;
        read = issued.pop_front();
        returned++;
        latency = cycle - longint'(read.accepted);
        latency_sum += int'(latency);
        latency_count++;
        last_return_time = $realtime;
        paused = latency == 7 && (return_history[4:0] == 5'b11110 || return_history[5:1] == 5'b11110);
        if (read.exact && paused)
          paused_reads++;
        if (latency < 6 || (read.exact && latency != 6 && !paused)) begin
          errors++;
          $display("[%0t] core %0d: region %0d row %0d returned after %0d cycles, expected %s", $time, CORE,
                   read.region, read.row, latency, read.exact ? "6, or 7 after a read pause" : "at least 6");
        end
        if (read.check) begin
          logic [255:0] expected;
          expected = expected_row(CORE, int'(read.frame), int'(read.region), int'(read.row));
          for (int column = 0; column < 8; column++) begin
            if (rd_rsp_data[32 * column +: 32] !== expected[32 * column +: 32]) begin
              errors++;
              $display("[%0t] core %0d frame %0d: region %0d row %0d column %0d expected %h got %h", $time, CORE,
                       read.frame, read.region, read.row, column, expected[32 * column +: 32],
                       rd_rsp_data[32 * column +: 32]);
            end
          end
        end
      end
    end

    return_history = {return_history[4:0], rd_rsp_valid};

    // progress
    if (report_hold > 0) begin
      report_hold--;
      report_now = 1'b1;
    end else begin
      report_now = reporting && ($urandom_range(99) < report_percent);
    end
    // After a core reset the last report is repeated once, for the fourth edge after the release, the first that
    // surely takes reports.
    if (!rst_core_n)
      edges_after_reset = 0;
    else if (edges_after_reset < 4)
      edges_after_reset++;
    if (edges_after_reset == 3 && has_reported) begin
      prog_valid <= 1'b1;
      prog_frame <= frame_now;
      prog_sb <= progress_now;
    end else begin
      prog_valid <= report_now;
      prog_frame <= report_now ? frame_now : 8'($urandom);
      prog_sb <= report_now ? progress_now : 13'($urandom);
    end
  end

endmodule
