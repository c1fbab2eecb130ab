// State shared by the testbench and the checkers bound into the cells

package tb_wheatear_pkg;

  // mismatch reporting
  int    errors      = 0;
  string first_error = "";

  function automatic void fail(string msg);
    errors++;
    if (errors == 1) first_error = msg;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, msg);
    $error("%s", msg);
  endfunction

  // Lane and FMA clock gates. The main code sets lanes_quiet from the ports while no sample can be
  // in a lane, which is also when the FMA can hold no operation, and counts those clk cycles. Every
  // gate checker found reads it.
  logic   lanes_quiet  = 1'b0;
  int     lane_gates   = 0;
  int     fma_gates    = 0;
  longint quiet_cycles = 0;

endpackage
