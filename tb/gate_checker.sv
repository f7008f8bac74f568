// Checks each regional and bank clock gate against its enable condition, as seen at the ports.
module gate_checker (
  input  logic       clk_core,
  input  logic       clk_fab,
  input  logic       rst_core_n,
  input  logic       fab_req_valid,
  input  logic       fab_rsp_valid,
  input  logic       fab_rsp_ready,
  input  logic [3:0] prog_valid,
  input  logic [3:0] rd_req_valid,
  input  logic [3:0] rd_req_ready,
  input  logic       rd_rsp_valid,
  input  logic       reg_req,
  input  logic       reg_ack
);

  import gate_record::*;

  // A gate must be closed once its units' ports have been idle this long. A job's last results can trail its last
  // beat by a few rows of bank conflicts, which is far less.
  localparam int SETTLE = 128;
  localparam int SCRUB = 256;

  int         errors = 0;
  longint     seen [CELLS];
  logic [7:0] pulses [CELLS];   // bit i: the gated clock rose i clk_core edges ago

  // WORK SEEN AT THE PORTS
  bit     settled = 1'b0;       // the scrub after the last core reset has ended
  int     scrub_pulses = 0;
  int     bank_scrub_pulses [BANKS];
  bit     bank_scrub_last = 1'b0;   // the next edge is the scrub's last, where a read can first be taken
  longint accepted = 0;         // read requests taken
  longint returned = 0;
  int     recent [2];           // requests taken at the last two edges
  bit     beat = 1'b0;          // a response transfers at the next edge
  bit     access = 1'b0;        // a register access not yet acknowledged
  int     access_pulses = 0;
  int     fetch_quiet = 0;
  int     read_quiet = 0;
  int     register_quiet = 0;

  // CHECK COUNTS
  int closed [CELLS];
  int skipped [BANKS];          // edges with gate_xbar open and the bank gate closed
  int below_checks = 0;
  int bank_scrub_checks = 0;
  int pipeline_checks = 0;
  int buffered_checks = 0;
  int beat_checks = 0;
  int scrub_checks = 0;
  int access_checks = 0;

  function automatic string gate_name(int gate);
    if (gate >= BANK0)
      return $sformatf("memory_gate of bank %0d", gate - BANK0);
    case (gate)
      XBAR: return "gate_xbar";
      FETCH: return "gate_fetch";
      default: return $sformatf("gate_lane%0d", gate);
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] gates: %s", $time, message);
  endfunction

  function automatic void expect_open(int gate, int age, string reason);
    if (!pulses[gate][age])
      fail($sformatf("%s closed %0d clk_core edges ago, %s", gate_name(gate), age, reason));
  endfunction

  // Each check runs after the clk_core edge that it judges, with the ports as they are driven for the next edge.
  always @(negedge clk_core) begin
    int pending;
    int taken;
    int idle;
    for (int gate = 0; gate < CELLS; gate++) begin
      pulses[gate] = {pulses[gate][6:0], edges[gate] != seen[gate]};
      seen[gate] = edges[gate];
    end

    // bank gates sit below gate_xbar
    below_checks++;
    for (int bank = 0; bank < BANKS; bank++)
      if (pulses[BANK0 + bank][0] && !pulses[XBAR][0])
        fail($sformatf("%s open with gate_xbar closed", gate_name(BANK0 + bank)));

    if (!rst_core_n) begin
      settled = 1'b0;
      scrub_pulses = 0;
      bank_scrub_pulses = '{default: 0};
      bank_scrub_last = 1'b0;
      accepted = 0;
      returned = 0;
      recent = '{0, 0};
      beat = 1'b0;
      access = 1'b0;
      fetch_quiet = 0;
      read_quiet = 0;
      register_quiet = 0;
    end else begin

      // scrub after a core reset
      if (bank_scrub_last) begin
        bank_scrub_last = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_scrub_pulses[bank] += int'(pulses[BANK0 + bank][0]);
          bank_scrub_checks++;
          if (bank_scrub_pulses[bank] < SCRUB)
            fail($sformatf("%s gave %0d clock edges to the scrub after rst_core_n, expected %0d",
                           gate_name(BANK0 + bank), bank_scrub_pulses[bank], SCRUB));
        end
      end
      if (!settled) begin
        scrub_pulses += int'(pulses[XBAR][0]);
        for (int bank = 0; bank < BANKS; bank++)
          bank_scrub_pulses[bank] += int'(pulses[BANK0 + bank][0]);
        if (rd_req_ready != 4'b0) begin
          settled = 1'b1;
          scrub_checks++;
          if (scrub_pulses < SCRUB)
            fail($sformatf("gate_xbar gave %0d clock edges to the scrub after rst_core_n, expected %0d", scrub_pulses,
                           SCRUB));

          // The bank gates are judged one edge later. The scrub's last write reaches the SRAMs at the first edge
          // where a read can be taken, and a read taken there reaches them only three edges later.
          bank_scrub_last = 1'b1;
        end
      end

      // projection writes reach one bank at a time, so each bank gate is often closed below an open gate_xbar
      if (settled && pulses[XBAR][0])
        for (int bank = 0; bank < BANKS; bank++)
          skipped[bank] += int'(!pulses[BANK0 + bank][0]);

      // a job in flight: every gate open at the edge of a response transfer
      if (beat) begin
        beat_checks++;
        for (int gate = 0; gate < GATES; gate++)
          expect_open(gate, 0, "at a fetch response transfer");
      end
      beat = settled && !clk_fab && fab_rsp_valid && fab_rsp_ready;

      // a read taken at edge t returns at edge t + 6 past gate_xbar at t + 2 and t + 3, and gate_fetch at t + 4 and
      // t + 5; gate_fetch stays open from t + 2 while the read waits in its buffer
      pending = int'(accepted - returned) - recent[0] - recent[1];
      if (settled && pending > 0) begin
        buffered_checks++;
        expect_open(FETCH, 0, $sformatf("with %0d reads buffered or in the pipeline", pending));
      end
      if (settled && rd_rsp_valid) begin
        pipeline_checks++;
        expect_open(XBAR, 3, "at the bank-end address register of a read");
        expect_open(XBAR, 2, "at the SRAM read of a read");
        for (int bank = 0; bank < BANKS; bank++)
          expect_open(BANK0 + bank, 2, "at the SRAM read of a read");
        expect_open(FETCH, 1, "at the read-out register of a read");
        expect_open(FETCH, 0, "at the return register of a read");
        returned++;
      end
      taken = $countones(rd_req_valid & rd_req_ready);
      recent[1] = recent[0];
      recent[0] = taken;
      accepted += taken;

      // a register access
      if (access) begin
        access_pulses += int'(pulses[FETCH][0]);
        if (reg_ack) begin
          access_checks++;
          if (access_pulses == 0)
            fail("gate_fetch gave no clock edge to a register access");
          access = 1'b0;
        end
      end else if (reg_req && !reg_ack) begin
        access = 1'b1;
        access_pulses = 0;
      end

      // idle units: each gate closed once its units have had no work for SETTLE cycles; a report or a register write
      // can release a job, reads keep gate_xbar and gate_fetch busy
      fetch_quiet = (settled && !fab_req_valid && !fab_rsp_valid && gate_bench.bench.fabric.outstanding() == 0 && prog_valid == 4'b0) ?
                    fetch_quiet + 1 : 0;
      read_quiet = (rd_req_valid == 4'b0 && !rd_rsp_valid && accepted == returned) ? read_quiet + 1 : 0;
      register_quiet = (!reg_req && !reg_ack) ? register_quiet + 1 : 0;
      for (int gate = 0; gate < GATES; gate++) begin
        int quiet;
        quiet = fetch_quiet < register_quiet ? fetch_quiet : register_quiet;
        if (gate >= XBAR && read_quiet < quiet)
          quiet = read_quiet;
        if (quiet > SETTLE) begin
          closed[gate]++;
          if (pulses[gate][0])
            fail($sformatf("%s open after %0d idle cycles", gate_name(gate), quiet));
        end
      end

      // idle banks: by the rule of gate_xbar
      idle = fetch_quiet < register_quiet ? fetch_quiet : register_quiet;
      if (read_quiet < idle)
        idle = read_quiet;
      if (idle > SETTLE)
        for (int bank = 0; bank < BANKS; bank++) begin
          closed[BANK0 + bank]++;
          if (pulses[BANK0 + bank][0])
            fail($sformatf("%s open after %0d idle cycles", gate_name(BANK0 + bank), idle));
        end
    end
  end

  // A check that could not run fails.
  final begin
    int fewest;
    for (int gate = 0; gate < CELLS; gate++) begin
      if (probes[gate] != 1)
        fail($sformatf("%0d probes on %s, expected 1", probes[gate], gate_name(gate)));
      if (closed[gate] == 0)
        fail($sformatf("%s was never checked closed", gate_name(gate)));
    end
    fewest = skipped[0];
    for (int bank = 0; bank < BANKS; bank++) begin
      if (skipped[bank] == 0)
        fail($sformatf("%s was never closed at an edge where gate_xbar was open", gate_name(BANK0 + bank)));
      if (skipped[bank] < fewest)
        fewest = skipped[bank];
    end
    foreach (unknown[i])
      fail($sformatf("clock gating cell %s belongs to no regional or bank gate", unknown[i]));
    if (pipeline_checks == 0 || buffered_checks == 0 || beat_checks == 0 || scrub_checks == 0 || access_checks == 0)
      fail($sformatf("checks not run: %0d read pipelines, %0d buffered cycles, %0d beats, %0d scrubs, %0d accesses",
                     pipeline_checks, buffered_checks, beat_checks, scrub_checks, access_checks));
    if (below_checks == 0 || bank_scrub_checks == 0)
      fail($sformatf("checks not run: %0d edges of bank gates below gate_xbar, %0d bank gate scrubs", below_checks,
                     bank_scrub_checks));
    $display("FIGURE gate_closed_cycles %0d", closed[XBAR]);
    $display("FIGURE memory_gate_closed_cycles %0d", fewest);
    if (errors != 0)
      $display("BENCH FAIL %0d clock gate errors", errors);
  end

endmodule
