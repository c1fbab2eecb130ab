// Alignment lag sums against the model: one update of a case file through the ports, watched at the
// lanes and at the matrix memory.
//
// The specification's alignment: lane l of the pass whose lowest lag is L correlates lag L + l,
// c[lag] = sum over n = 0..511 of conj(TX[n]) * B1[n + lag] with B1[a] = 0 for a > 511, and
// c[lag] is stored at matrix word 152 + lag. B1 is read for 512 + LANES - 1 cycles, LANES - 1
// ahead of TX, so at two lanes each pass has a first cycle in which B1 leads and no lane may
// accumulate. The bench checks, for every lane:
//   - the products it is handed: each pass starts with a sample marked first, holds exactly 512
//     samples on consecutive cycles with a = TX[n] and b = B1[n + L + l] (0 past 511), and the
//     first samples of two passes lie 512 + LANES - 1 cycles apart; so a sample in the lead
//     cycle, a sample too many or too few, or a sample out of order fails;
//   - no sample from the end of the last pass for the 417 cycles of the lag search;
//   - at each write of matrix word 152 + lag, the 40-bit dump of the lane that correlated it
//     (lag mod LANES) equals the model's sum, re and im, and the written word equals the
//     model's binary32 pair; each of the 32 words is written exactly once in the update.
// +case=FILE is the case, +trace=DIR the model's trace of it (lag_sums_int.hex, lag_words.hex).
// +inject_lead=K (K >= 1, at two lanes or more) raises the sequencer's lane_valid in the first
// cycle of pass K, the cycle in which B1 leads TX, so that the lanes take a sample there; the run
// must then fail.
module tb_lag_sums #(
  parameter int LANES = 2
);

  localparam realtime CLK_PERIOD  = 8.695ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam int      PASSES      = (32 + LANES - 1) / LANES;
  localparam int      PASS_CYCLES = 512 + LANES - 1;
  localparam int      SEARCH      = 417;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [31:0] tx_tdata;
  logic        tx_tvalid;
  logic        tx_tready;
  logic [31:0] fb_tdata;
  logic        fb_tvalid;
  logic        fb_tready;
  logic [31:0] coef_tdata;
  logic        coef_tvalid;
  logic        coef_tlast;
  logic        coef_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  logic [31:0] case_words [1042];
  logic [79:0] model_sums [32];
  logic [63:0] model_words [32];
  string       case_file;
  string       trace_dir;
  int          errors = 0;
  int          tx_beat = 0;
  int          fb_beat = 0;
  logic [7:0]  ring_reply;
  logic [4:0]  lag_read;
  longint      cycle = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  wheatear_dpd #(
    .LANES (LANES)
  ) u_dut (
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
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  function automatic void fail(string msg);
    errors++;
    if (errors <= 20) $display("FAIL: %s", msg);
  endfunction

  // capture sources, one beat a cycle; the coefficient receiver is always ready
  assign tx_tvalid   = (tx_beat < 512);
  assign tx_tdata    = case_words[tx_beat < 512 ? tx_beat : 0];
  assign fb_tvalid   = (fb_beat < 512);
  assign fb_tdata    = case_words[512 + (fb_beat < 512 ? fb_beat : 0)];
  assign coef_tready = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tx_tvalid && tx_tready) tx_beat <= tx_beat + 1;
    if (fb_tvalid && fb_tready) fb_beat <= fb_beat + 1;
  end

  // B1 as the lanes must see it
  function automatic logic [31:0] b1_word(int address);
    return (address <= 511) ? case_words[512 + address] : 32'h0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Lanes: the products handed to each lane in the alignment, and its dump

  logic [39:0] lane_dump_re [LANES];
  logic [39:0] lane_dump_im [LANES];
  logic        lane_aligned [LANES];   // the lane has taken all its alignment passes
  int          lane_passes [LANES];
  event        pass_end;               // lane 0 took the last sample of pass pass_end_index
  int          pass_end_index;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wire        valid = u_dut.u_lane[l].u_lane.sample_valid;
    wire        first = u_dut.u_lane[l].u_lane.sample_first;
    wire [31:0] a     = u_dut.u_lane[l].u_lane.a_data;
    wire [31:0] b     = u_dut.u_lane[l].u_lane.b_data;

    assign lane_dump_re[l] = u_dut.u_lane[l].u_lane.dump_re;
    assign lane_dump_im[l] = u_dut.u_lane[l].u_lane.dump_im;

    int     pass = -1;
    int     n = 0;
    longint pass_start = 0;
    longint last_sample = 0;
    logic   done = 1'b0;

    assign lane_aligned[l] = done;
    assign lane_passes[l]  = pass + 1;

    always @(posedge clk) begin
      int lag;
      if (rst_n && valid) begin
        if (done) begin
          if (cycle - last_sample <= SEARCH)
            fail($sformatf("lane %0d: a sample %0d cycles after its last alignment pass, within the lag search",
                           l, cycle - last_sample));
        end else begin
          if (first) begin
            if (pass >= 0 && n != 512)
              fail($sformatf("lane %0d, pass %0d: a new pass after %0d samples", l, pass, n));
            if (pass >= 0 && cycle - pass_start != PASS_CYCLES)
              fail($sformatf("lane %0d: pass %0d starts %0d cycles after pass %0d, expected %0d",
                             l, pass + 1, cycle - pass_start, pass, PASS_CYCLES));
            pass++;
            n = 0;
            pass_start = cycle;
          end else if (pass < 0) begin
            fail($sformatf("lane %0d: a sample not marked first before the first pass (a = %08h, b = %08h)",
                           l, a, b));
          end else if (n >= 512) begin
            fail($sformatf("lane %0d, pass %0d: sample %0d, one past the 512 of the pass (a = %08h, b = %08h)",
                           l, pass, n, a, b));
          end else if (cycle != last_sample + 1) begin
            fail($sformatf("lane %0d, pass %0d: sample %0d %0d cycles after sample %0d",
                           l, pass, n, cycle - last_sample, n - 1));
          end
          if (pass >= 0) begin
            lag = pass * LANES + l;
            if (lag <= 31 && n < 512 && (a !== case_words[n] || b !== b1_word(n + lag)))
              fail($sformatf("lane %0d, pass %0d (lag %0d), sample %0d: a = %08h, b = %08h, expected TX[%0d] = %08h, B1[%0d] = %08h",
                             l, pass, lag, n, a, b, n, case_words[n], n + lag, b1_word(n + lag)));
            n++;
            last_sample = cycle;
            if (l == 0 && n == 512) begin
              pass_end_index = pass;
              -> pass_end;
            end
            if (pass == PASSES - 1 && n == 512) done = 1'b1;
          end
        end
      end
    end
  end

  // The negative run's sample in the first cycle of a pass: lane 0 took the last sample of the
  // pass before it at the edge just gone, so the next cycle is the first of pass K.
  int   inject_pass = -1;
  logic injected    = 1'b0;

  initial void'($value$plusargs("inject_lead=%d", inject_pass));

  always @(pass_end) begin
    if (inject_pass >= 1 && !injected && pass_end_index == inject_pass - 1) begin
      injected = 1'b1;
      @(negedge clk);
      force u_dut.u_ctrl.lane_valid = 1'b1;
      $display("inject: lane_valid raised in the first cycle of pass %0d (cycle %0d)", inject_pass, cycle);
      @(negedge clk);
      release u_dut.u_ctrl.lane_valid;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Matrix memory: the writes of the lag words

  int lag_writes [32];
  int lag_checked = 0;

  always @(posedge clk) begin
    int lag, lane;
    if (rst_n && u_dut.u_mem_mat.en && u_dut.u_mem_mat.we &&
        u_dut.u_mem_mat.addr >= 8'd152 && u_dut.u_mem_mat.addr <= 8'd183) begin
      lag  = int'(u_dut.u_mem_mat.addr) - 152;
      lane = lag % LANES;
      lag_writes[lag]++;
      if ({lane_dump_im[lane], lane_dump_re[lane]} !== model_sums[lag])
        fail($sformatf("lag %0d: lane %0d dump re %010h im %010h, model re %010h im %010h",
                       lag, lane, lane_dump_re[lane], lane_dump_im[lane], model_sums[lag][39:0],
                       model_sums[lag][79:40]));
      if (u_dut.u_mem_mat.wdata !== model_words[lag])
        fail($sformatf("lag %0d: matrix word %0d written %016h, model %016h", lag, 152 + lag,
                       u_dut.u_mem_mat.wdata, model_words[lag]));
      lag_checked++;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Ring

  int         out_position = 0;
  logic [7:0] last_reply;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (out_position == 3) last_reply <= ring_out_data;
      out_position <= out_position + 1;
    end else begin
      out_position <= 0;
    end
  end

  task automatic ring_frame(input logic [7:0] address_byte, input logic [7:0] data,
                            output logic [7:0] reply);
    logic [7:0] bytes [4];
    bytes = '{8'd5, address_byte, data, 8'h00};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (2) @(posedge ring_clk);
    for (int k = 0; k < 4; k++) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= bytes[k];
      @(posedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data  <= 8'h00;
    repeat (4) @(posedge ring_clk);
    reply = last_reply;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file)) $fatal(1, "FAIL: +case=FILE is missing");
    if (!$value$plusargs("trace=%s", trace_dir)) $fatal(1, "FAIL: +trace=DIR is missing");
    for (int i = 0; i < 32; i++) begin
      model_sums[i]  = 'x;
      model_words[i] = 'x;
      lag_writes[i]  = 0;
    end
    $readmemh(case_file, case_words);
    $readmemh({trace_dir, "/lag_sums_int.hex"}, model_sums);
    $readmemh({trace_dir, "/lag_words.hex"}, model_words);
    for (int i = 0; i < 32; i++)
      if ($isunknown(model_sums[i]) || $isunknown(model_words[i]))
        $fatal(1, "FAIL: the trace in %s lacks lag %0d", trace_dir, i);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    repeat (8) @(posedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_frame(8'h04, 8'h00, ring_reply);
    if (ring_reply !== 8'(LANES)) fail($sformatf("LANES reads %0d, the bench has %0d", ring_reply, LANES));
    ring_frame(8'h81, 8'h01, ring_reply);

    do begin
      ring_frame(8'h02, 8'h00, ring_reply);
    end while (ring_reply[1] !== 1'b1 && $time < 5ms);
    if (ring_reply[1] !== 1'b1) $fatal(1, "FAIL: no DONE");
    ring_frame(8'h03, 8'h00, ring_reply);
    lag_read = ring_reply[4:0];
    if (32'(lag_read) !== case_words[1024]) fail($sformatf("LAG %0d, model %0d", lag_read, case_words[1024]));

    for (int l = 0; l < LANES; l++)
      if (!lane_aligned[l]) fail($sformatf("lane %0d: %0d of %0d alignment passes", l, lane_passes[l], PASSES));
    for (int i = 0; i < 32; i++)
      if (lag_writes[i] != 1) fail($sformatf("matrix word %0d (lag %0d) written %0d times", 152 + i, i, lag_writes[i]));

    $display("LANES %0d, %0d passes of %0d cycles a lane, %0d lag words checked, LAG %0d", LANES, PASSES,
             PASS_CYCLES, lag_checked, lag_read);
    if (errors == 0) $display("PASS: lag sums, %s", case_file);
    else $fatal(1, "FAIL: lag sums, %s, %0d errors", case_file, errors);
    $finish;
  end

endmodule
