// Enable check on the lane clock gates, bound into every instance of the kit's gate cell
// Compiled after the testbench by the project's own simulator runs only, since the sign-off
// bench may not reach inside the design.
`timescale 1ns/1ps

module tb_lane_gate_check (
  input logic GATE
);

  import tb_wheatear_pkg::*;

  string path;
  logic  lane_gate = 1'b0;

  // The gate is picked by its instance path, which reads u_lane[N].u_lane.u_gate.u_cell in the RTL
  // and in the flat netlists alike. A netlist's escaped name may keep its backslash and space, so
  // both are dropped before matching.
  function automatic logic lane_gate_path(string full);
    string bare = "", tail = ".u_lane.u_gate.u_cell.";
    int    open, close;
    foreach (full[i]) if (full[i] != "\\" && full[i] != " ") bare = {bare, full[i]};
    open = -1;
    for (int i = bare.len() - 7; i >= 0; i--)
      if (bare.substr(i, i + 6) == "u_lane[") begin
        open = i;
        break;
      end
    if (open < 0) return 1'b0;
    close = open + 7;
    while (close < bare.len() && bare[close] >= "0" && bare[close] <= "9") close++;
    if (close == open + 7 || close >= bare.len() || bare[close] != "]") return 1'b0;
    if (bare.len() - close - 1 < tail.len()) return 1'b0;
    if (bare.substr(close + 1, close + tail.len()) != tail) return 1'b0;
    // nothing but this checker's own name may follow
    for (int i = close + tail.len() + 1; i < bare.len(); i++) if (bare[i] == ".") return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    path = $sformatf("%m");
    lane_gate = lane_gate_path(path);
    if (lane_gate) lane_gates++;
  end

  // Judged on every change of GATE or of the window rather than on a clock edge, because a clocked
  // process in every gate cell slowed the whole simulation by a quarter.
  always @(GATE or lanes_quiet)
    if (lane_gate && lanes_quiet && GATE !== 1'b0)
      fail($sformatf("lane clock gate enable %b while no sample can be in the lane (%s)", GATE, path));

endmodule

bind sg13g2_slgcp_1 tb_lane_gate_check u_lane_gate_check (.GATE(GATE));
