// Probe of one regional clock gate, bound into every clock gating cell of the design.
package gate_record;

  localparam int GATES = 6;   // gate_lane0 to gate_lane3, gate_xbar, gate_fetch
  localparam int XBAR = 4;
  localparam int FETCH = 5;

  int     probes [GATES];   // probes bound to each gate
  longint edges [GATES];    // rising edges of each gated clock
  string  unknown [$];      // cells that are no regional gate

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Gate of a cell, from its instance path: the wrapper's name holds the gate's name.
  function automatic int gate_of(string path);
    int at;
    if (find(path, "gate_xbar") >= 0)
      return XBAR;
    if (find(path, "gate_fetch") >= 0)
      return FETCH;
    at = find(path, "gate_lane");
    if (at >= 0)
      for (int i = at + 9; i < path.len() && i < at + 12; i++)
        if (path[i] >= "0" && path[i] <= "3")
          return int'(path[i] - "0");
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
