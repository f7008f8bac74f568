// Register host model with the four-phase handshake on clk_reg.
module host_model (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // SETTINGS
  int  gap_limit = 0;     // random clk_reg cycles between phases, at most
  bit  checking = 0;

  // STATE
  int  accesses = 0;
  int  aborted = 0;
  int  errors = 0;
  bit  busy = 0;
  bit  acknowledged = 0;  // the current access has seen reg_ack

  // REQUEST DRIVERS
  // The tasks set these; the outputs follow at the next clk_reg edge.
  logic        req_next = 1'b0;
  logic        write_next = 1'b0;
  logic [15:0] addr_next = '0;
  logic [31:0] wdata_next = '0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge clk_reg) begin
    reg_req <= req_next;
    reg_write <= write_next;
    reg_addr <= addr_next;
    reg_wdata <= wdata_next;
  end

  // ACCESS SEQUENCER
  // One process runs every access in request order; done is 0 when rst_reg_n cut it short.
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic        prompt;   // request set up at once
  } command_t;

  command_t    commands [$];
  int          asked = 0;
  int          finished = 0;
  logic [31:0] results [int];
  bit          completions [int];

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done, input bit prompt = 1'b0);
    int ticket;
    ticket = asked;
    commands.push_back({write, address, data, prompt});
    asked++;
    wait (finished > ticket);
    read_data = results[ticket];
    done = completions[ticket];
    results.delete(ticket);
    completions.delete(ticket);
  endtask

  initial begin
    forever begin
      command_t    command;
      logic        write;
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      bit          done;
      wait (asked > finished);
      command = commands.pop_front();
      write = command.write;
      address = command.address;
      data = command.data;
      busy = 1'b1;
      acknowledged = 1'b0;
      done = 1'b0;
      read_data = '0;
      // A prompt access is set up at once, or as soon as rst_reg_n rises, so that the block sees it at the second
      // rising edge and it can be made in the first cycle after a reset.
      if (command.prompt) begin
        wait (rst_reg_n && !reg_ack);
      end else begin
        @(posedge clk_reg);
        while (!rst_reg_n || reg_ack)
          @(posedge clk_reg);
        repeat ($urandom_range(gap_limit)) @(posedge clk_reg);
      end

      // request
      req_next = 1'b1;
      write_next = write;
      addr_next = address;
      wdata_next = write ? data : $urandom;
      @(posedge clk_reg);
      forever begin
        @(posedge clk_reg);
        if (!rst_reg_n)
          break;
        if (reg_ack) begin
          acknowledged = 1'b1;
          read_data = reg_rdata;
          break;
        end
      end

      // release
      if (rst_reg_n)
        repeat ($urandom_range(gap_limit)) @(posedge clk_reg);
      req_next = 1'b0;
      write_next = 1'($urandom);
      addr_next = 16'($urandom);
      wdata_next = $urandom;
      @(posedge clk_reg);
      if (acknowledged) begin
        forever begin
          @(posedge clk_reg);
          if (!rst_reg_n || !reg_ack)
            break;
        end
      end
      done = acknowledged;
      accesses++;
      if (!done)
        aborted++;
      results[finished] = read_data;
      completions[finished] = done;
      finished++;
      busy = 1'b0;
    end
  end

  task automatic write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    access(1'b1, address, data, unused, done);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data);
    bit done;
    access(1'b0, address, '0, data, done);
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if (checking && (data & mask) !== (expected & mask)) begin
      errors++;
      $display("[%0t] host: register %h expected %h got %h (mask %h)", $time, address, expected, data, mask);
    end
  endtask

endmodule
