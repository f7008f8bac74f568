// Probe of one regional or bank clock gate, bound into every clock gating cell of the design.
package gate_record;

  localparam int GATES = 6;   // gate_lane0 to gate_lane3, gate_xbar, gate_fetch
  localparam int XBAR = 4;
  localparam int FETCH = 5;
  localparam int BANKS = 8;
  localparam int BANK0 = GATES;   // the memory_gate of each bank_ctrl follows the regional gates
  localparam int CELLS = GATES + BANKS;

  int     probes [CELLS];   // probes bound to each gate
  longint edges [CELLS];    // rising edges of each gated clock
  string  unknown [$];      // cells that are neither a regional nor a bank gate

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Bank of a memory_gate: the one digit after the last "banks" ahead of it, as in banks[3] of the RTL and the
  // escaped \banks[3].control.memory_gate.icg of a flattened netlist.
  function automatic int bank_of(string path, int at);
    int start;
    start = -1;
    for (int i = 0; i + 5 <= at; i++)
      if (path.substr(i, i + 4) == "banks")
        start = i + 5;
    if (start < 0)
      return -1;
    for (int i = start; i < at; i++)
      if (path[i] >= "0" && path[i] <= "9") begin
        if (path[i] > "7" || (path[i + 1] >= "0" && path[i + 1] <= "9"))
          return -1;
        return int'(path[i] - "0");
      end
    return -1;
  endfunction

  // Gate of a cell, from its instance path: the wrapper's name holds the gate's name.
  function automatic int gate_of(string path);
    int at;
    int bank;
    if (find(path, "gate_xbar") >= 0)
      return XBAR;
    if (find(path, "gate_fetch") >= 0)
      return FETCH;
    at = find(path, "gate_lane");
    if (at >= 0)
      for (int i = at + 9; i < path.len() && i < at + 12; i++)
        if (path[i] >= "0" && path[i] <= "3")
          return int'(path[i] - "0");
    at = find(path, "memory_gate");
    if (at >= 0) begin
      bank = bank_of(path, at);
      if (bank >= 0)
        return BANK0 + bank;
    end
    return -1;
  endfunction

endpackage

module gate_probe (
  input logic gated_clock
);

  int gate;

  initial begin
    gate = gate_record::gate_of($sformatf("%m"));
    if (gate < 0)
      gate_record::unknown.push_back($sformatf("%m"));
    else
      gate_record::probes[gate]++;
  end

  always @(posedge gated_clock)
    if (gate >= 0)
      gate_record::edges[gate]++;

endmodule

bind ICGx2_ASAP7_75t_L gate_probe probe (.gated_clock(GCLK));
