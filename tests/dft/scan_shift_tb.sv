// Scan shift through every chain of a netlist, at the tester's 40 ns on both clocks
`timescale 1ns / 1ps

// design under test, the one-lane macro unless the run names another
`ifndef DUT
`define DUT wheatear_dpd
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int MARGIN = 32;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b1;
  logic ring_clk = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Both clocks start high, so that each chain's first falling edge comes
  // before its first rising one. ring_clk runs a quarter period behind.
  initial forever #(PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  `DUT dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .tx_tdata       (32'd0),
    .tx_tvalid      (1'b0),
    .tx_tready      (),
    .fb_tdata       (32'd0),
    .fb_tvalid      (1'b0),
    .fb_tready      (),
    .coef_tdata     (),
    .coef_tvalid    (),
    .coef_tlast     (),
    .coef_tready    (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  int longest = 0;
  int pattern_length;
  int done = 0;
  int failed = 0;

  // Alternating bits, then one 1 among zeros at a place of its own in each
  // chain, so that two chains crossed over are caught too.
  function automatic bit pattern(int chain, int position);
    if (position >= pattern_length) return 1'b0;
    if (position < pattern_length / 2) return 1'((position + chain) % 2);
    return position == pattern_length / 2 + 3 + 5 * chain;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "FAIL shift: no +length%0d", chain);
      if (length[chain] > longest) longest = length[chain];
    end
    pattern_length = longest + MARGIN;
  end

  // At each falling edge before rising edge `cycle`, the chain's output
  // holds the bit that went in `length` rising edges before.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire shift_clock = chain == RING_CHAIN ? ring_clk : clk;
    initial begin
      int errors = 0;
      int checked = 0;
      #1;
      for (int cycle = 0; cycle < longest + pattern_length; cycle++) begin
        @(negedge shift_clock);
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== pattern(chain, cycle - length[chain])) begin
            if (errors < 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern(chain, cycle - length[chain]));
            errors++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      $display("%s shift chain %0d length %0d, %0d bits checked, %0d wrong",
               errors ? "FAIL" : "PASS", chain, length[chain], checked, errors);
      failed += errors != 0;
      done++;
    end
  end

  initial begin
    wait (done == CHAINS);
    if (failed) $fatal(1, "%0d of %0d chains failed to shift", failed, CHAINS);
    $finish;
  end

endmodule
