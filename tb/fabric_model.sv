// Memory fabric model of the fetch channel with region-tiled saved fields.
module fabric_model (
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [33:0]  fab_req_addr,
  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [511:0] fab_rsp_data
);

  typedef struct packed {
    logic [33:0]  address;
    logic [511:0] data;
    longint       due;
  } response_t;

  // SETTINGS
  int latency = 4;              // clk_fab cycles from request to first possible response
  int latency_spread = 0;       // extra random cycles, responses stay in order
  int request_ready_percent = 100;
  int response_valid_percent = 100;
  bit check_address = 1;        // a request outside the written fields is an error
  bit ready_in_reset = 0;       // offer fab_req_ready while rst_fab_n is low
  bit checking = 0;

  // STATE
  logic [511:0] memory [logic [33:0]];
  response_t    queue [$];
  longint       cycle = 0;
  longint       requests = 0;
  longint       responses = 0;
  longint       dropped = 0;
  longint       last_due = 0;
  realtime      first_request_time = -1.0;
  realtime      last_request_time = -1.0;
  int           outstanding_peak = 0;
  int           errors = 0;

  // MEMORY ACCESS
  function automatic void write_entry(logic [33:0] address, int entry, logic [31:0] value);
    logic [511:0] beat;
    beat = memory.exists(address) ? memory[address] : '0;
    beat[32 * entry +: 32] = value;
    memory[address] = beat;
  endfunction

  function automatic int outstanding();
    return queue.size();
  endfunction

  // CHANNEL
  always @(posedge clk_fab) begin
    cycle <= cycle + 1;
    if (!rst_fab_n) begin
      dropped <= dropped + queue.size();
      queue.delete();
      fab_req_ready <= ready_in_reset;
      fab_rsp_valid <= 1'b0;
      fab_rsp_data <= '0;
    end else begin
      response_t response;
      longint due;

      // request
      if (fab_req_valid && fab_req_ready) begin
        response.address = fab_req_addr;
        if (memory.exists(fab_req_addr)) begin
          response.data = memory[fab_req_addr];
        end else begin
          response.data = {16{$urandom}};
          if (checking && check_address) begin
            errors++;
            $display("[%0t] fabric: request for address %h outside the written fields", $time, fab_req_addr);
          end
        end
        due = cycle + longint'(latency) + longint'($urandom_range(latency_spread));
        if (due < last_due)
          due = last_due;
        last_due = due;
        response.due = due;
        queue.push_back(response);
        requests <= requests + 1;
        if (first_request_time < 0)
          first_request_time = $realtime;
        last_request_time = $realtime;
      end

      // response
      if (fab_rsp_valid && fab_rsp_ready) begin
        void'(queue.pop_front());
        responses <= responses + 1;
      end

      // outstanding limit
      if (queue.size() > outstanding_peak)
        outstanding_peak <= queue.size();
      if (checking && queue.size() > 16) begin
        errors++;
        $display("[%0t] fabric: %0d requests outstanding, more than 16", $time, queue.size());
      end

      // next cycle
      fab_req_ready <= ($urandom_range(99) < request_ready_percent);
      if (fab_rsp_valid && !fab_rsp_ready) begin
        fab_rsp_valid <= 1'b1;
      end else if (queue.size() > 0 && queue[0].due <= cycle && $urandom_range(99) < response_valid_percent) begin
        fab_rsp_valid <= 1'b1;
        fab_rsp_data <= queue[0].data;
      end else begin
        fab_rsp_valid <= 1'b0;
        fab_rsp_data <= {16{$urandom}};
      end
    end
  end

endmodule
