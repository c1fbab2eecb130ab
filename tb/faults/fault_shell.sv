// Port-level fault shell around the renamed top, to show that each testbench check can fail

// The build names the shell after the design's top and gives it the core's lane count.
`ifndef FAULT_SHELL_NAME
`define FAULT_SHELL_NAME wheatear_dpd
`endif
`ifndef FAULT_SHELL_LANES
`define FAULT_SHELL_LANES 1
`endif
`define FAULT_SHELL_STRING(name) `"name`"

module `FAULT_SHELL_NAME #(
  parameter int         LANES   = `FAULT_SHELL_LANES,
  parameter logic [7:0] NODE_ID = 8'd5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] tx_tdata,
  input  logic        tx_tvalid,
  output logic        tx_tready,
  input  logic [31:0] fb_tdata,
  input  logic        fb_tvalid,
  output logic        fb_tready,
  output logic [31:0] coef_tdata,
  output logic        coef_tvalid,
  output logic        coef_tlast,
  input  logic        coef_tready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  string fault = "none";

  initial begin
    void'($value$plusargs("fault=%s", fault));
    $display("FAULT shell %s around wheatear_dpd_core at LANES %0d, fault %s",
             `FAULT_SHELL_STRING(`FAULT_SHELL_NAME), LANES, fault);
  end

  logic        core_tx_tready, core_fb_tready, core_coef_tvalid, core_coef_tlast, core_ring_out_valid;
  logic [31:0] core_coef_tdata;
  logic [7:0]  core_ring_out_data, core_ring_in_data;
  logic        core_coef_tready, core_tx_tvalid;

  wheatear_dpd_core #(
    .LANES   (LANES),
    .NODE_ID (NODE_ID)
  ) u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tx_tdata       (tx_tdata),
    .tx_tvalid      (core_tx_tvalid),
    .tx_tready      (core_tx_tready),
    .fb_tdata       (fb_tdata),
    .fb_tvalid      (fb_tvalid),
    .fb_tready      (core_fb_tready),
    .coef_tdata     (core_coef_tdata),
    .coef_tvalid    (core_coef_tvalid),
    .coef_tlast     (core_coef_tlast),
    .coef_tready    (core_coef_tready),
    .ring_in_data   (core_ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (core_ring_out_data),
    .ring_out_valid (core_ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clk side history
  int          cycle = 0, beat = 0, low = 0, tx_beats = 0;
  logic        tx_ready_q = 1'b0, fb_ready_q = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    low   <= rst_n ? 0 : low + 1;
    if (core_coef_tvalid && core_coef_tready) beat <= core_coef_tlast ? 0 : beat + 1;
    if (tx_tvalid && tx_tready) tx_beats <= tx_beats + 1;
    tx_ready_q <= core_tx_tready;
    fb_ready_q <= core_fb_tready;
  end

  // ring_in history, newest first
  logic       hv [6];
  logic [7:0] hd [6];

  // register read on ring_out now, from the frame in the history
  function automatic logic answering(logic [7:0] control);
    return !hv[0] && hv[1] && hv[2] && hv[3] && hv[4] && !hv[5] && hd[4] == NODE_ID && hd[3] == control;
  endfunction

  // ring side history
  logic       out_late_valid = 1'b0;
  logic [7:0] out_late_data  = '0;
  logic [1:0] in_valid_q     = '0;
  int         forwarded      = 0;
  logic       lag_written    = 1'b0;

  always @(posedge ring_clk) begin
    for (int i = 5; i > 0; i--) begin
      hv[i] <= hv[i - 1];
      hd[i] <= hd[i - 1];
    end
    hv[0] <= ring_in_valid;
    hd[0] <= ring_in_data;
    out_late_valid <= core_ring_out_valid;
    out_late_data  <= core_ring_out_data;
    in_valid_q     <= {in_valid_q[0], ring_in_valid};
    if (core_ring_out_valid) forwarded <= forwarded + 1;
    if (answering(8'h83)) lag_written <= 1'b1;
  end

  always_comb begin
    tx_tready         = core_tx_tready;
    fb_tready         = core_fb_tready;
    coef_tdata        = core_coef_tdata;
    coef_tvalid       = core_coef_tvalid;
    coef_tlast        = core_coef_tlast;
    core_coef_tready  = coef_tready;
    core_tx_tvalid    = tx_tvalid;
    ring_out_data     = core_ring_out_data;
    ring_out_valid    = core_ring_out_valid;
    core_ring_in_data = ring_in_data;
    case (fault)
      "ring_latency": begin
        ring_out_valid = out_late_valid;
        ring_out_data  = out_late_data;
      end
      "ring_byte":        if (forwarded % 64 == 63) ring_out_data = core_ring_out_data ^ 8'h01;
      "ring_in_reset":    if (!ring_rst_n) ring_out_valid = in_valid_q[1];
      "lost_start":       if (ring_in_valid && hv[0] && hd[0] == 8'h81 && hv[1] && hd[1] == NODE_ID && !hv[2])
                            core_ring_in_data = ring_in_data & 8'hFE;
      "status_singular":  if (answering(8'h02)) ring_out_data = core_ring_out_data | 8'h04;
      "status_done":      if (answering(8'h02) && core_ring_out_data[0]) ring_out_data = core_ring_out_data | 8'h02;
      "status_busy":      if (answering(8'h02)) ring_out_data = core_ring_out_data & 8'hFE;
      "status_ignored":   if (answering(8'h02)) ring_out_data = core_ring_out_data & 8'hF7;
      "lag":              if (answering(8'h03)) ring_out_data = core_ring_out_data ^ 8'h01;
      "lag_stale":        if (answering(8'h03)) ring_out_data = core_ring_out_data | 8'h07;
      "write_lag":        if (answering(8'h03) && lag_written) ring_out_data = core_ring_out_data ^ 8'h01;
      "singular_early":   if (answering(8'h02) && cycle > 80000 && !core_ring_out_data[1])
                            ring_out_data = core_ring_out_data | 8'h04;
      "singular_stale":   if (answering(8'h02)) ring_out_data = core_ring_out_data & 8'hFB;
      "build_cycles":     if (answering(8'h05)) ring_out_data = core_ring_out_data ^ 8'h40;
      // one cycle off, inside the range the bench once allowed
      "build_cycles_tail": if (answering(8'h05)) ring_out_data = core_ring_out_data ^ 8'h01;
      "tready_late":      tx_tready = core_tx_tready | tx_ready_q;
      "tready_apart":     fb_tready = fb_ready_q;
      "no_capture": begin
                            tx_tready = 1'b0;
                            fb_tready = 1'b0;
                          end
      "capture_stuck":    if (tx_beats >= 100) begin
                            tx_tready      = 1'b0;
                            core_tx_tvalid = 1'b0;
                          end
      "tready_in_reset":  if (low >= 3) tx_tready = 1'b1;
      "spurious_start":   if (cycle == 3000) begin
                            tx_tready = 1'b1;
                            fb_tready = 1'b1;
                          end
      "coef_data":        if (beat == 7) coef_tdata = core_coef_tdata ^ 32'h1;
      "coef_last":        coef_tlast = core_coef_tlast | (core_coef_tvalid && beat == 14);
      "coef_hold":        if (core_coef_tvalid && !coef_tready && cycle[0]) coef_tdata = core_coef_tdata ^ 32'h10000;
      "coef_stuck":       core_coef_tready = 1'b0;
      default: ;
    endcase
  end

endmodule
