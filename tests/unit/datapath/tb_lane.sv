// Multiply-accumulate lane against the model's vectors
module tb_lane;

  `include "counts.svh"

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] a_data = '0;
  logic [31:0] b_data = '0;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic        sample_dump = 1'b0;
  logic        flush = 1'b0;
  logic [39:0] dump_re;
  logic [39:0] dump_im;

  logic [67:0] vectors [LANE_COUNT];
  logic [79:0] dumps [LANE_DUMP_COUNT];
  string       vector_dir;
  int          sent = 0;
  int          received = 0;
  int          errors = 0;

  always #5 clk = ~clk;

  dpd_lane u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .a_data       (a_data),
    .b_data       (b_data),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_dump  (sample_dump),
    .flush        (flush),
    .dump_re      (dump_re),
    .dump_im      (dump_im)
  );

  always @(negedge clk) begin
    if (rst_n && sent < LANE_COUNT) begin
      {flush, sample_dump, sample_first, sample_valid} <= vectors[sent][67:64];
      a_data <= vectors[sent][63:32];
      b_data <= vectors[sent][31:0];
      sent <= sent + 1;
    end else begin
      {flush, sample_dump, sample_first, sample_valid} <= '0;
    end
  end

  // A dump reaches the dump register on the fourth edge after its control
  // word is taken, and a flush on the edge that takes it.
  logic [3:0] dump_pipe = '0;
  logic       flush_seen = 1'b0;

  always @(posedge clk) begin
    dump_pipe  <= {dump_pipe[2:0], (sample_valid & sample_dump)};
    flush_seen <= flush;
  end

  always @(negedge clk) begin
    if (dump_pipe[3] | flush_seen) begin
      if (received >= LANE_DUMP_COUNT) begin
        $display("FAIL: dump %0d beyond the vectors", received);
        errors++;
      end else if ({dump_im, dump_re} !== dumps[received]) begin
        $display("FAIL: dump %0d: im %010h re %010h, model %020h", received, dump_im, dump_re,
                 dumps[received]);
        errors++;
      end
      received <= received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "FAIL: +vectors=DIR is missing");
    end
    $readmemh({vector_dir, "/lane.hex"}, vectors);
    $readmemh({vector_dir, "/lane_dumps.hex"}, dumps);
    if ($test$plusargs("corrupt")) begin
      dumps[LANE_DUMP_COUNT / 2][0] = ~dumps[LANE_DUMP_COUNT / 2][0];
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (sent == LANE_COUNT);
    repeat (10) @(posedge clk);
    if (received != LANE_DUMP_COUNT) begin
      $display("FAIL: %0d of %0d dumps came out", received, LANE_DUMP_COUNT);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: lane, %0d errors", errors);
    end
    $display("PASS: lane, %0d dumps", received);
    $finish;
  end

endmodule
