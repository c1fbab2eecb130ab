// Top-level testbench of wheatear_dpd, self-checking against the model's case files
`timescale 1ns/1ps

// design under test, the one-lane macro unless the run names another
`ifndef DUT
`define DUT wheatear_dpd
`endif

`include "tb_wheatear_pkg.svh"

module tb_wheatear_dpd;

  import tb_wheatear_pkg::*;

  // register map
  localparam logic [6:0] ADDR_ID      = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS  = 7'h02;
  localparam logic [6:0] ADDR_LAG     = 7'h03;
  localparam logic [6:0] ADDR_LANES   = 7'h04;
  localparam logic [6:0] ADDR_BUILD0  = 7'h05;
  localparam logic [6:0] ADDR_BUILD1  = 7'h06;
  localparam logic [6:0] ADDR_BUILD2  = 7'h07;
  localparam logic [7:0] NODE_ID      = 8'd5;
  localparam logic [7:0] ID_VALUE     = 8'hD5;

  // STATUS bits
  localparam int BUSY     = 0;
  localparam int DONE     = 1;
  localparam int SINGULAR = 2;
  localparam int IGNORED  = 3;

  // case file layout
  localparam int CASE_WORDS = 1042;
  localparam int MAX_CASES  = 12;
  localparam int WORD_FB    = 512;
  localparam int WORD_LAG   = 1024;
  localparam int WORD_SING  = 1025;
  localparam int WORD_COEF  = 1026;
  localparam int TERMS      = 152;

  // clocks and resets
  real   clk_period  = 8.695;
  real   ring_period = 40.0;
  real   ring_phase;
  int    seed        = 1;
  string test        = "workload";
  string case_dir    = "tests/cases";

  // Outputs start at any value and are left unjudged until each reset has been low for this many
  // edges of its clock from power-up.
  localparam int POWER_UP_EDGES = 4;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // design ports
  logic [31:0] tx_tdata  = '0;
  logic        tx_tvalid = 1'b0;
  wire         tx_tready;
  logic [31:0] fb_tdata  = '0;
  logic        fb_tvalid = 1'b0;
  wire         fb_tready;
  wire  [31:0] coef_tdata;
  wire         coef_tvalid;
  wire         coef_tlast;
  logic        coef_tready = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

  `DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tx_tdata       (tx_tdata),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .fb_tdata       (fb_tdata),
    .fb_tvalid      (fb_tvalid),
    .fb_tready      (fb_tready),
    .coef_tdata     (coef_tdata),
    .coef_tvalid    (coef_tvalid),
    .coef_tlast     (coef_tlast),
    .coef_tready    (coef_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // run verdict
  task automatic finish_run();
    // The lane gate checker is bound in by the project's own simulator runs
    // only, which ask for it with +lane_gate_check.
    if ($test$plusargs("lane_gate_check")) begin
      if (lane_gates == 0) fail("bench: no lane clock gate found in the design");
      else if (quiet_cycles == 0) fail("bench: the lane clock gates were never checked");
      check_lane_gate_count();
      if (fma_gates != 4) fail($sformatf("bench: %0d FMA clock gates found, expected 4", fma_gates));
      $display("BENCH lane clock gates: %0d found, enable held low over %0d checked clk cycles",
               lane_gates, quiet_cycles);
      $display("BENCH FMA clock gates: %0d found, checked over the same cycles", fma_gates);
    end else begin
      $display("BENCH lane clock gates: not checked in this run (no +lane_gate_check)");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches, first: %s", errors, first_error);
    $finish;
  endtask

  task automatic fatal(string msg);
    fail(msg);
    finish_run();
  endtask

  // case files
  logic [31:0] case_mem [MAX_CASES * CASE_WORDS];
  logic [31:0] load_buffer [CASE_WORDS];
  string       case_names [MAX_CASES];
  int          case_count = 0;

  function automatic logic [31:0] case_word(int slot, int index);
    return case_mem[slot * CASE_WORDS + index];
  endfunction

  function automatic logic [7:0] case_lag(int slot);
    return case_word(slot, WORD_LAG)[7:0];
  endfunction

  function automatic logic case_singular(int slot);
    return case_word(slot, WORD_SING)[0];
  endfunction

  task automatic load_case(input string name, output int slot);
    string path;
    for (int i = 0; i < case_count; i++)
      if (case_names[i] == name) begin
        slot = i;
        return;
      end
    if (case_count == MAX_CASES) fatal("bench: too many case files");
    slot = case_count++;
    case_names[slot] = name;
    path = {case_dir, "/", name, ".hex"};
    // A missing or short file leaves the marker in place, and the checks below refuse it.
    for (int i = 0; i < CASE_WORDS; i++) load_buffer[i] = 32'hDEAD_BEEF;
    $readmemh(path, load_buffer);
    if (load_buffer[WORD_LAG] > 31 || load_buffer[WORD_SING] > 1 || load_buffer[CASE_WORDS - 1] == 32'hDEAD_BEEF)
      fatal($sformatf("case file %s is missing or incomplete", path));
    for (int i = 0; i < CASE_WORDS; i++) case_mem[slot * CASE_WORDS + i] = load_buffer[i];
  endtask

  // clock counter, shared by both domains
  longint clk_cycle = 0;

  // start tracking: a START write arms one update, which the first opening of the capture ports takes
  logic   start_pending      = 1'b0;
  real    start_pending_time = 0.0;
  longint start_pending_clk  = 0;
  int     starts_written     = 0;

  function automatic void note_start_write(logic may_start);
    starts_written++;
    if (may_start) begin
      start_pending      = 1'b1;
      start_pending_time = $realtime;
      start_pending_clk  = clk_cycle;
    end
  endfunction

  `include "tb_wheatear_ring.svh"
  `include "tb_wheatear_core.svh"
  `include "tb_wheatear_tests.svh"

  // coefficient stream holds under back-pressure
  property coef_held;
    @(posedge clk) disable iff (!rst_n || !core_judged)
      (coef_tvalid && !coef_tready) |=> (coef_tvalid && $stable(coef_tdata) && $stable(coef_tlast));
  endproperty
  assert property (coef_held)
    else fail($sformatf("coefficient beat %0d changed before its handshake", coef_beat));

  // main sequence
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("poll_gap=%d", poll_gap));
    void'($urandom(seed));
    ring_phase = 1.0 + real'($urandom % 3700) / 100.0;
    $display("BENCH test %s, seed %0d, clk %.3f ns, ring_clk %.1f ns from %.2f ns",
             test, seed, clk_period, ring_period, ring_phase);
    run_test();
    finish_run();
  end

  // clocks; the ring clock starts once the main sequence has drawn its phase
  initial begin
    #0.001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #0.001;
    watchdog();
  end

endmodule
