// Per-cycle record of the sample memories' enables, bound into the top-level testbench
`timescale 1ns/1ps

// Names are the one-lane macro's. For a top that wraps the engine, make runs a copy
// with u_core. put in after dut., because a macro cannot reach into an escaped
// netlist name.

module read_enable_probe;

  // memories tx, b1, b3, b5, b7, from bit 4 down to bit 0
  wire [4:0] men;
  wire [4:0] ren;
  wire [4:0] wen;
  wire [4:0] ports;
  wire [3:0] state;
  wire [7:0] pass;

  // A netlist is flat, and its instance and register names are escaped.
`ifdef READ_ENABLE_NETLIST
  assign men = {tb_wheatear_dpd.dut.\u_mem_tx.u_macro .A_MEN, tb_wheatear_dpd.dut.\u_mem_b1.u_macro .A_MEN,
                tb_wheatear_dpd.dut.\u_mem_b3.u_macro .A_MEN, tb_wheatear_dpd.dut.\u_mem_b5.u_macro .A_MEN,
                tb_wheatear_dpd.dut.\u_mem_b7.u_macro .A_MEN};
  assign ren = {tb_wheatear_dpd.dut.\u_mem_tx.u_macro .A_REN, tb_wheatear_dpd.dut.\u_mem_b1.u_macro .A_REN,
                tb_wheatear_dpd.dut.\u_mem_b3.u_macro .A_REN, tb_wheatear_dpd.dut.\u_mem_b5.u_macro .A_REN,
                tb_wheatear_dpd.dut.\u_mem_b7.u_macro .A_REN};
  assign wen = {tb_wheatear_dpd.dut.\u_mem_tx.u_macro .A_WEN, tb_wheatear_dpd.dut.\u_mem_b1.u_macro .A_WEN,
                tb_wheatear_dpd.dut.\u_mem_b3.u_macro .A_WEN, tb_wheatear_dpd.dut.\u_mem_b5.u_macro .A_WEN,
                tb_wheatear_dpd.dut.\u_mem_b7.u_macro .A_WEN};
  assign state = {tb_wheatear_dpd.dut.\u_ctrl.state[3] , tb_wheatear_dpd.dut.\u_ctrl.state[2] ,
                  tb_wheatear_dpd.dut.\u_ctrl.state[1] , tb_wheatear_dpd.dut.\u_ctrl.state[0] };
  assign pass = {tb_wheatear_dpd.dut.\u_ctrl.pass[7] , tb_wheatear_dpd.dut.\u_ctrl.pass[6] ,
                 tb_wheatear_dpd.dut.\u_ctrl.pass[5] , tb_wheatear_dpd.dut.\u_ctrl.pass[4] ,
                 tb_wheatear_dpd.dut.\u_ctrl.pass[3] , tb_wheatear_dpd.dut.\u_ctrl.pass[2] ,
                 tb_wheatear_dpd.dut.\u_ctrl.pass[1] , tb_wheatear_dpd.dut.\u_ctrl.pass[0] };
`else
  assign men = {tb_wheatear_dpd.dut.u_mem_tx.u_macro.A_MEN, tb_wheatear_dpd.dut.u_mem_b1.u_macro.A_MEN,
                tb_wheatear_dpd.dut.u_mem_b3.u_macro.A_MEN, tb_wheatear_dpd.dut.u_mem_b5.u_macro.A_MEN,
                tb_wheatear_dpd.dut.u_mem_b7.u_macro.A_MEN};
  assign ren = {tb_wheatear_dpd.dut.u_mem_tx.u_macro.A_REN, tb_wheatear_dpd.dut.u_mem_b1.u_macro.A_REN,
                tb_wheatear_dpd.dut.u_mem_b3.u_macro.A_REN, tb_wheatear_dpd.dut.u_mem_b5.u_macro.A_REN,
                tb_wheatear_dpd.dut.u_mem_b7.u_macro.A_REN};
  assign wen = {tb_wheatear_dpd.dut.u_mem_tx.u_macro.A_WEN, tb_wheatear_dpd.dut.u_mem_b1.u_macro.A_WEN,
                tb_wheatear_dpd.dut.u_mem_b3.u_macro.A_WEN, tb_wheatear_dpd.dut.u_mem_b5.u_macro.A_WEN,
                tb_wheatear_dpd.dut.u_mem_b7.u_macro.A_WEN};
  assign state = tb_wheatear_dpd.dut.u_ctrl.state;
  assign pass  = tb_wheatear_dpd.dut.u_ctrl.pass;
`endif

  assign ports = {tb_wheatear_dpd.tx_tready, tb_wheatear_dpd.fb_tready, tb_wheatear_dpd.coef_tvalid,
                  tb_wheatear_dpd.coef_tlast, tb_wheatear_dpd.ring_out_valid};

  int     trace;
  string  path;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("read_enable_trace=%s", path)) $fatal(1, "read_enable_probe: no +read_enable_trace=FILE");
    trace = $fopen(path, "w");
    if (trace == 0) $fatal(1, "read_enable_probe: cannot write %s", path);
    $fwrite(trace, "# read_enable trace: cycle men ren wen state pass ports\n");
  end

  // Sampled on the falling edge, half a cycle after the registers have settled, which is
  // what the macros take at the next rising edge. A zero-delay netlist has delta-cycle
  // races around the rising edge, so that edge is avoided.
  always @(negedge tb_wheatear_dpd.clk) begin
    cycle++;
    $fwrite(trace, "%0d %b %b %b %b %b %b\n", cycle, men, ren, wen, state, pass, ports);
  end

  final begin
    $fwrite(trace, "# end %0d cycles\n", cycle);
    $fclose(trace);
  end

endmodule

bind tb_wheatear_dpd read_enable_probe u_read_enable_probe ();
