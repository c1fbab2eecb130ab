// Integer to binary32 converter against the model's vectors
module tb_int2float;

  `include "counts.svh"

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [39:0] in_data = '0;
  logic        out_valid;
  logic [31:0] out_data;

  logic [71:0] vectors [INT2FLOAT_COUNT];
  string       vector_dir;
  int          sent = 0;
  int          received = 0;
  int          errors = 0;
  int          cycle = 0;

  always #5 clk = ~clk;

  dpd_int2float u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // back to back, with a gap every seventh cycle
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && sent < INT2FLOAT_COUNT && cycle % 7 != 3) begin
      in_valid <= 1'b1;
      in_data  <= vectors[sent][71:32];
      sent <= sent + 1;
    end else begin
      in_valid <= 1'b0;
      in_data  <= 40'hx_xxxx_xxxx;
    end
  end

  always @(posedge clk) begin
    if (out_valid) begin
      if (received >= INT2FLOAT_COUNT) begin
        $display("FAIL: output %0d beyond the vectors", received);
        errors++;
      end else if (out_data !== vectors[received][31:0]) begin
        $display("FAIL: %010h gives %08h, model %08h", vectors[received][71:32], out_data,
                 vectors[received][31:0]);
        errors++;
      end
      received <= received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "FAIL: +vectors=DIR is missing");
    end
    $readmemh({vector_dir, "/int2float.hex"}, vectors);
    if ($test$plusargs("corrupt")) begin
      vectors[INT2FLOAT_COUNT / 2][0] = ~vectors[INT2FLOAT_COUNT / 2][0];
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (sent == INT2FLOAT_COUNT);
    repeat (10) @(posedge clk);
    if (received != INT2FLOAT_COUNT) begin
      $display("FAIL: %0d of %0d values came out", received, INT2FLOAT_COUNT);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: converter, %0d errors", errors);
    end
    $display("PASS: converter, %0d values", received);
    $finish;
  end

endmodule
