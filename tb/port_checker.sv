// Protocol and reset checks on the ports of the block.
module port_checker (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_reg_n,
  input  logic         fab_req_valid,
  input  logic         fab_req_ready,
  input  logic [33:0]  fab_req_addr,
  input  logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  input  logic [3:0]   rd_req_valid,
  input  logic [3:0]   rd_req_ready,
  input  logic         rd_rsp_valid,
  input  logic [1:0]   rd_rsp_core,
  input  logic [255:0] rd_rsp_data,
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata
);

  bit      checking = 0;
  int      errors = 0;

  // EDGE TIMES
  realtime core_edge = -1.0;
  realtime fab_edge = -1.0;
  realtime reg_edge = -1.0;
  realtime core_reset_fall = -1.0;
  realtime fab_reset_fall = -1.0;
  realtime reg_reset_fall = -1.0;

  // CLOCK EDGES SINCE THE CORE RESET FELL
  int      fab_edges_in_core_reset = 0;
  int      reg_edges_in_core_reset = 0;

  // PREVIOUS SAMPLES
  logic        fab_valid_before = 1'b0;
  logic        fab_ready_before = 1'b0;
  logic [33:0] fab_addr_before = '0;
  logic        reg_fab_before = 1'b0;
  logic        ack_before = 1'b0;
  logic        req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  int          core_reset_edges = 0;

  function automatic void fail(string message, bit forced = 1'b0);   // forced: also before checking is on
    if (checking || forced) begin
      errors++;
      $display("[%0t] ports: %s", $time, message);
    end
  endfunction

  // ASYNCHRONOUS FALLS
  always @(negedge rst_core_n) begin
    core_reset_fall = $realtime;
    #0.001;
    if (rd_req_ready != 4'b0)
      fail($sformatf("rd_req_ready %b did not fall with rst_core_n", rd_req_ready), 1'b1);
  end

  always @(negedge rst_fab_n) begin
    fab_reset_fall = $realtime;
    #0.001;
    if (fab_req_valid || fab_rsp_ready)
      fail($sformatf("fab_req_valid %b fab_rsp_ready %b did not fall with rst_fab_n", fab_req_valid, fab_rsp_ready));
  end

  always @(negedge rst_reg_n) begin
    reg_reset_fall = $realtime;
    #0.001;
    if (reg_ack || reg_rdata != 32'b0)
      fail($sformatf("reg_ack %b reg_rdata %h did not fall with rst_reg_n", reg_ack, reg_rdata));
  end

  // CLK_CORE PORTS
  // The reset checks hold from the first fall of rst_core_n, even one at power-up before the bench turns checking
  // on. A reset that is low from time 0 has no fall and the simulator never runs its asynchronous assertion, so
  // there the checks start with checking.
  always @(posedge clk_core) begin
    bit fallen;
    fallen = core_reset_fall >= 0.0;
    core_edge = $realtime;
    if (!rst_core_n && (rd_req_valid & rd_req_ready) != 4'b0)
      fail($sformatf("read request handshake %b while rst_core_n is low", rd_req_valid & rd_req_ready), fallen);
    if (!rst_core_n && rd_req_ready != 4'b0)
      fail($sformatf("rd_req_ready %b while rst_core_n is low", rd_req_ready), fallen);

    // Registers reset synchronously, so the return strobe may stay for one edge of the reset and the data for two.
    if (!rst_core_n && core_reset_edges >= 1 && rd_rsp_valid)
      fail($sformatf("read return for core %0d after a clk_core edge in rst_core_n", rd_rsp_core), fallen);
    if (!rst_core_n && core_reset_edges >= 2 && !rd_rsp_valid && (rd_rsp_core != 2'b0 || rd_rsp_data != 256'b0))
      fail("rd_rsp_core or rd_rsp_data not zero two clk_core edges into rst_core_n", fallen);
    if (rst_core_n && !rd_rsp_valid && (rd_rsp_core != 2'b0 || rd_rsp_data != 256'b0))
      fail("rd_rsp_core or rd_rsp_data not zero while rd_rsp_valid is low");
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
  end

  // CLK_FAB PORTS
  always @(posedge clk_fab) begin
    fab_edge = $realtime;
    if (!rst_core_n)
      fab_edges_in_core_reset++;
    else
      fab_edges_in_core_reset = 0;
    if (!rst_fab_n && fab_req_valid && fab_req_ready)
      fail("fetch request handshake while rst_fab_n is low");
    if (!rst_fab_n && fab_rsp_valid && fab_rsp_ready)
      fail("fetch response handshake while rst_fab_n is low");
    if (fab_edges_in_core_reset > 4 && fab_rsp_ready)
      fail($sformatf("fab_rsp_ready high %0d clk_fab edges into rst_core_n", fab_edges_in_core_reset));
    if (rst_fab_n && reg_fab_before && fab_valid_before && !fab_ready_before) begin
      if (!fab_req_valid || fab_req_addr != fab_addr_before)
        fail($sformatf("fetch request %h withdrawn or changed to %b %h before its transfer", fab_addr_before,
                       fab_req_valid, fab_req_addr));
    end
    fab_valid_before = fab_req_valid;
    fab_ready_before = fab_req_ready;
    fab_addr_before = fab_req_addr;
    reg_fab_before = rst_fab_n;
  end

  // CLK_REG PORTS
  always @(posedge clk_reg) begin
    reg_edge = $realtime;
    if (!rst_core_n)
      reg_edges_in_core_reset++;
    else
      reg_edges_in_core_reset = 0;
    if (!rst_reg_n && reg_ack)
      fail("reg_ack high while rst_reg_n is low");
    if (reg_edges_in_core_reset > 4 && reg_ack)
      fail($sformatf("reg_ack high %0d clk_reg edges into rst_core_n", reg_edges_in_core_reset));
    if (rst_reg_n && rst_core_n && reg_ack && !ack_before && !req_before)
      fail("reg_ack rose without reg_req");
    if (rst_reg_n && rst_core_n && !reg_ack && ack_before && req_before)
      fail("reg_ack fell while reg_req was high");
    if (!reg_ack && reg_rdata != 32'b0)
      fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    if (rst_reg_n && reg_ack && ack_before && reg_rdata != rdata_before)
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack stayed high", rdata_before, reg_rdata));
    rdata_before = reg_rdata;
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // NO READY OR ACKNOWLEDGE RISES IN A RESET BEHIND THE PORT
  // reg_ack and fab_rsp_ready see rst_core_n only through registers of their own clocks, so a rise in the first four
  // cycles of a core reset is allowed.
  always @(posedge reg_ack) begin
    if (reg_edges_in_core_reset > 4 || !rst_reg_n)
      fail($sformatf("reg_ack rose while rst_core_n %b rst_reg_n %b, %0.3f ns after the core reset fell", rst_core_n,
                     rst_reg_n, $realtime - core_reset_fall));
  end

  always @(posedge fab_rsp_ready) begin
    if (fab_edges_in_core_reset > 4 || !rst_fab_n)
      fail($sformatf("fab_rsp_ready rose while rst_core_n %b rst_fab_n %b, %0.3f ns after the core reset fell",
                     rst_core_n, rst_fab_n, $realtime - core_reset_fall));
  end

  // CHANGES ONLY AT OWN CLOCK EDGES
  always @(rd_req_ready) begin
    if ($realtime != core_edge && $realtime != core_reset_fall)
      fail($sformatf("rd_req_ready changed to %b between clk_core edges", rd_req_ready));
  end

  always @(fab_rsp_ready or fab_req_valid) begin
    if ($realtime != fab_edge && $realtime != fab_reset_fall)
      fail($sformatf("fab_rsp_ready %b or fab_req_valid %b changed between clk_fab edges", fab_rsp_ready,
                     fab_req_valid));
  end

  always @(reg_ack or reg_rdata) begin
    if ($realtime != reg_edge && $realtime != reg_reset_fall)
      fail($sformatf("reg_ack %b or reg_rdata %h changed between clk_reg edges", reg_ack, reg_rdata));
  end

endmodule
