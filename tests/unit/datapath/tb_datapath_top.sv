// Datapath smoke testbench: one update of a case file through the ports
module tb_datapath_top #(
  parameter int LANES = 2
);

  localparam realtime CLK_PERIOD  = 8.695ns;
  localparam realtime RING_PERIOD = 40ns;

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
  string       case_file;
  int          errors = 0;
  int          tx_beat = 0;
  int          fb_beat = 0;
  int          coef_beat = 0;
  logic [7:0]  ring_reply;
  logic [23:0] build_cycles;
  logic [4:0]  lag_read;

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

  // capture sources, one beat a cycle
  assign tx_tvalid = (tx_beat < 512);
  assign tx_tdata  = case_words[tx_beat < 512 ? tx_beat : 0];
  assign fb_tvalid = (fb_beat < 512);
  assign fb_tdata  = case_words[512 + (fb_beat < 512 ? fb_beat : 0)];

  always @(posedge clk) begin
    if (tx_tvalid && tx_tready) begin
      tx_beat <= tx_beat + 1;
    end
    if (fb_tvalid && fb_tready) begin
      fb_beat <= fb_beat + 1;
    end
  end

  // coefficient receiver with a stall every fifth cycle
  int stall = 0;
  always @(posedge clk) begin
    stall <= (stall + 1) % 5;
  end
  assign coef_tready = (stall != 0);

  always @(posedge clk) begin
    if (coef_tvalid && coef_tready) begin
      if (coef_beat > 15) begin
        $display("FAIL: coefficient beat %0d beyond the packet", coef_beat);
        errors++;
      end else begin
        if (coef_tdata !== case_words[1026 + coef_beat]) begin
          $display("FAIL: coefficient %0d: %08h, expected %08h", coef_beat, coef_tdata,
                 case_words[1026 + coef_beat]);
          errors++;
        end
        if (coef_tlast !== (coef_beat == 15)) begin
          $display("FAIL: coefficient %0d: tlast %b", coef_beat, coef_tlast);
          errors++;
        end
      end
      coef_beat <= coef_beat + 1;
    end
  end

  // phase lengths from the sequencer state
  int    phase_cycles [16];
  int    last_state = 0;
  string phase_names [13] = '{"idle", "open", "capture", "alignment", "alignment_tail",
                              "lag_search", "basis", "basis_tail", "build", "build_tail",
                              "solve", "output", "finish"};

  always @(posedge clk) begin
    if (rst_n) begin
      phase_cycles[int'(u_dut.u_ctrl.state)]++;
    end
  end

  // byte 3 of every run of valid bytes that leaves the ring
  int         out_position = 0;
  logic [7:0] last_reply;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (out_position == 3) begin
        last_reply <= ring_out_data;
      end
      out_position <= out_position + 1;
    end else begin
      out_position <= 0;
    end
  end

  // One frame on the ring, returning the byte that comes back in slot 3.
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
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "FAIL: +case=FILE is missing");
    end
    $readmemh(case_file, case_words);
    if ($test$plusargs("corrupt")) begin
      case_words[1024] = case_words[1024] ^ 32'd1;
      case_words[1033] = case_words[1033] ^ 32'd1;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    repeat (8) @(posedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    ring_frame(8'h00, 8'h00, ring_reply);
    if (ring_reply !== 8'hd5) begin
      $display("FAIL: ID reads %02h", ring_reply);
      errors++;
    end

    ring_frame(8'h81, 8'h01, ring_reply);

    // wait for DONE
    do begin
      ring_frame(8'h02, 8'h00, ring_reply);
    end while (ring_reply[1] !== 1'b1 && $time < 5ms);
    if (ring_reply[1] !== 1'b1) begin
      $fatal(1, "FAIL: no DONE");
    end
    if (ring_reply[2] !== case_words[1025][0]) begin
      $display("FAIL: SINGULAR %b, expected %0d", ring_reply[2], case_words[1025]);
      errors++;
    end

    ring_frame(8'h03, 8'h00, ring_reply);
    lag_read = ring_reply[4:0];
    if (32'(lag_read) !== case_words[1024]) begin
      $display("FAIL: LAG %0d, expected %0d", lag_read, case_words[1024]);
      errors++;
    end
    ring_frame(8'h05, 8'h00, ring_reply);
    build_cycles[7:0] = ring_reply;
    ring_frame(8'h06, 8'h00, ring_reply);
    build_cycles[15:8] = ring_reply;
    ring_frame(8'h07, 8'h00, ring_reply);
    build_cycles[23:16] = ring_reply;

    if (!case_words[1025][0] && coef_beat != 16) begin
      $display("FAIL: %0d coefficient beats", coef_beat);
      errors++;
    end

    for (int s = 0; s < 13; s++) begin
      $display("phase %s %0d cycles", phase_names[s], phase_cycles[s]);
    end
    $display("LANES %0d", LANES);
    $display("LAG %0d", lag_read);
    $display("BUILD_CYCLES %0d", build_cycles);
    $display("build cycles a term a lane %0.2f",
             real'(build_cycles) * LANES / 152.0);
    if (errors == 0) begin
      $display("PASS: datapath smoke");
    end else begin
      $fatal(1, "FAIL: datapath smoke, %0d errors", errors);
    end
    $finish;
  end

endmodule
