// dpd_fma against vectors from the reference model
module tb_dpd_fma;

  localparam int LATENCY = 4;
  localparam int MAX_VECTORS = 1 << 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic        out_valid;
  logic [31:0] result;

  logic [127:0] vectors [MAX_VECTORS];
  int           count = 0;
  int           issued = 0;
  int           checked = 0;
  int           mismatches = 0;
  int           issue_cycle [$];
  int           cycle = 0;
  string        path;

  always #5 clk = ~clk;

  dpd_fma dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .result    (result)
  );

  int           vector_file;
  logic [127:0] word;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/solver/fma_vectors.hex";
    end
    vector_file = $fopen(path, "r");
    if (vector_file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (count < MAX_VECTORS && $fscanf(vector_file, "%h\n", word) == 1) begin
      vectors[count] = word;
      count++;
    end
    $fclose(vector_file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("%0d vectors from %s", count, path);
  end

  // drive, with an idle cycle now and then
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && issued < count && (cycle % 97) != 13) begin
      in_valid <= 1'b1;
      a <= vectors[issued][127:96];
      b <= vectors[issued][95:64];
      c <= vectors[issued][63:32];
      issue_cycle.push_back(cycle + 1);
      issued <= issued + 1;
    end else begin
      in_valid <= 1'b0;
      a <= $urandom();
      b <= $urandom();
      c <= $urandom();
    end
  end

  // check in order, at the fixed latency
  always @(posedge clk) begin
    if (out_valid) begin
      logic [31:0] expected;
      int          sent;
      if (issue_cycle.size() == 0) begin
        $error("result with nothing issued");
        mismatches++;
      end else begin
        sent = issue_cycle.pop_front();
        expected = vectors[checked][31:0];
        if (cycle - sent != LATENCY) begin
          $error("vector %0d: latency %0d", checked, cycle - sent);
          mismatches++;
        end
        if (result !== expected) begin
          if (mismatches < 20) begin
            $display("MISMATCH %0d: a=%08h b=%08h c=%08h got %08h expected %08h", checked,
                     vectors[checked][127:96], vectors[checked][95:64], vectors[checked][63:32],
                     result, expected);
          end
          mismatches++;
        end
        checked <= checked + 1;
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (count > 0 && checked == count);
    repeat (2) @(posedge clk);
    $display("fma: %0d passed, %0d failed", checked - mismatches, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "dpd_fma: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
