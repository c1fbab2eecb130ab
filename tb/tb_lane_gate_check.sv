// Enable check on the lane and FMA clock gates, bound into every instance of the kit's gate cell
// Compiled after the testbench by the project's own simulator runs only, since the sign-off
// bench may not reach inside the design.
`timescale 1ns/1ps

module tb_lane_gate_check (
  input logic GATE,
  input logic SCE
);

  import tb_wheatear_pkg::*;

  string path;
  logic  lane_gate = 1'b0;
  logic  fma_gate  = 1'b0;

  // The gates are picked by their instance paths, which read the same in the RTL and in the flat
  // netlists. A netlist's escaped name may keep its backslash and space, so both are dropped
  // before matching.
  function automatic string bare_path(string full);
    string bare = "";
    foreach (full[i]) if (full[i] != "\\" && full[i] != " ") bare = {bare, full[i]};
    return bare;
  endfunction

  // u_lane[N].u_lane.u_gate.u_cell
  function automatic logic lane_gate_path(string full);
    string bare, tail = ".u_lane.u_gate.u_cell.";
    int    open, close;
    bare = bare_path(full);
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

  // u_solver.u_fma.u_gate_s1 to u_gate_out, each .u_cell
  function automatic logic fma_gate_path(string full);
    string names [4] = '{"u_gate_s1", "u_gate_s2", "u_gate_s3", "u_gate_out"};
    string bare, gate_path, tail;
    int    last;
    bare = bare_path(full);
    last = bare.len() - 1;
    while (last > 0 && bare[last] != ".") last--;
    if (last <= 0) return 1'b0;
    gate_path = bare.substr(0, last - 1);
    foreach (names[g]) begin
      tail = {".u_solver.u_fma.", names[g], ".u_cell"};
      if (gate_path.len() > tail.len() &&
          gate_path.substr(gate_path.len() - tail.len(), gate_path.len() - 1) == tail) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    lane_gate = lane_gate_path(path);
    fma_gate  = fma_gate_path(path);
    if (lane_gate) lane_gates++;
    if (fma_gate) fma_gates++;
  end

  // Judged on every change of the enable or of the window rather than on a clock edge, because a
  // clocked process in every gate cell slowed the whole simulation by a quarter. The cell's latch
  // takes GATE | SCE, so a test enable left high opens the gate just as GATE does.
  always @(GATE or SCE or lanes_quiet) begin
    if (lane_gate && lanes_quiet && (GATE | SCE) !== 1'b0)
      fail($sformatf("lane clock gate enable %b (GATE %b, SCE %b) while no sample can be in the lane (%s)",
                     GATE | SCE, GATE, SCE, path));
    if (fma_gate && lanes_quiet && (GATE | SCE) !== 1'b0)
      fail($sformatf("FMA clock gate enable %b (GATE %b, SCE %b) while the FMA can hold no operation (%s)",
                     GATE | SCE, GATE, SCE, path));
  end

endmodule

bind sg13g2_slgcp_1 tb_lane_gate_check u_lane_gate_check (.GATE(GATE), .SCE(SCE));
