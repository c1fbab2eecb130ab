# Mutant 102 in lane 1 alone, for make lane-gate-negative: a copy of rtl/dpd_lane.sv whose gate
# is held open only in the instance whose path holds u_lane[1]. Both lanes share the module, so
# the copy picks its lane from its own instance path at time 0.
/^  assign busy = sample_valid |/{
i\
  function automatic logic hold_open_pick(string path);\
    for (int i = 0; i + 9 <= path.len(); i++) if (path.substr(i, i + 8) == "u_lane[1]") return 1'b1;\
    return 1'b0;\
  endfunction\
  logic hold_open_lane1 = 1'b0;\
  initial hold_open_lane1 = hold_open_pick($sformatf("%m"));
s/^\(  assign busy = \)sample_valid |/\1hold_open_lane1 | sample_valid |/
}
