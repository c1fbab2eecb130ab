// Control outputs from an unknown start: none may be X or Z once reset has acted
`timescale 1ns / 1ps

// design under test, the one-lane macro unless the run names another
`ifndef DUT
`define DUT wheatear_dpd
`endif

module four_state_tb;

  localparam real CLK_NS = 8.695;
  localparam real RING_NS = 40.0;
  localparam int RESET_CYCLES = 4;
  // The synchronizer's second stage passes the asserted reset on at the
  // second rising edge, so the outputs are judged from the falling edge after it.
  localparam int FIRST_CHECKED = 2;
  localparam int RING_CYCLES = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire  tx_tready, fb_tready, coef_tvalid, coef_tlast, ring_out_valid;
  wire  [7:0] scan_out;

  initial forever #(CLK_NS / 2) clk = ~clk;
  initial forever #(RING_NS / 2) ring_clk = ~ring_clk;

  `DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tx_tdata       (32'd0),
    .tx_tvalid      (1'b0),
    .tx_tready      (tx_tready),
    .fb_tdata       (32'd0),
    .fb_tvalid      (1'b0),
    .fb_tready      (fb_tready),
    .coef_tdata     (),
    .coef_tvalid    (coef_tvalid),
    .coef_tlast     (coef_tlast),
    .coef_tready    (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // outputs by domain
  wire [10:0] core_outputs = {scan_out[6:0], coef_tlast, coef_tvalid, fb_tready, tx_tready};
  wire [1:0]  ring_outputs = {scan_out[7], ring_out_valid};
  string core_names [11] = '{"tx_tready", "fb_tready", "coef_tvalid", "coef_tlast", "scan_out[0]",
                             "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                             "scan_out[5]", "scan_out[6]"};
  string ring_names [2] = '{"ring_out_valid", "scan_out[7]"};
  int core_unknown [11];
  int ring_unknown [2];
  int core_first [11];
  int ring_first [2];
  bit core_done, ring_done;
  int failed = 0;
  string label = "netlist";

  initial void'($value$plusargs("label=%s", label));

  // The run must start from unknown, or it proves nothing.
  initial begin
    @(negedge clk);
    if (!$isunknown({core_outputs, ring_outputs})) begin
      $display("FAIL four-state %s outputs known before any clock edge", label);
      failed++;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  initial begin
    repeat (FIRST_CHECKED) @(posedge clk);
    repeat (RING_CYCLES * int'(RING_NS / CLK_NS)) begin
      @(negedge clk);
      for (int i = 0; i < 11; i++)
        if ($isunknown(core_outputs[i]) && core_unknown[i]++ == 0) core_first[i] = $time;
    end
    core_done = 1;
  end

  initial begin
    repeat (FIRST_CHECKED) @(posedge ring_clk);
    repeat (RING_CYCLES) begin
      @(negedge ring_clk);
      for (int i = 0; i < 2; i++)
        if ($isunknown(ring_outputs[i]) && ring_unknown[i]++ == 0) ring_first[i] = $time;
    end
    ring_done = 1;
  end

  initial begin
    wait (core_done && ring_done);
    for (int i = 0; i < 11; i++) begin
      report(core_names[i], core_unknown[i], core_first[i]);
      failed += core_unknown[i] != 0;
    end
    for (int i = 0; i < 2; i++) begin
      report(ring_names[i], ring_unknown[i], ring_first[i]);
      failed += ring_unknown[i] != 0;
    end
    if (failed) $error("%0d control outputs unknown after reset", failed);
    $finish;
  end

  task automatic report(string name, int unknown, int first);
    if (unknown)
      $display("FAIL four-state %s %s unknown in %0d cycles, first at %0d ns", label, name, unknown, first);
    else
      $display("PASS four-state %s %s known in every cycle after reset", label, name);
  endtask

endmodule
