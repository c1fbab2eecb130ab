// Basis generator against the model's vectors
module tb_basis_gen;

  `include "counts.svh"

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic [31:0] out_b3;
  logic [31:0] out_b5;
  logic [31:0] out_b7;

  logic [127:0] vectors [BASIS_COUNT];
  string        vector_dir;
  int           sent = 0;
  int           received = 0;
  int           errors = 0;
  int           cycle = 0;
  int           latency = -1;
  int           sent_cycle [BASIS_COUNT];

  always #5 clk = ~clk;

  dpd_basis_gen u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_b3    (out_b3),
    .out_b5    (out_b5),
    .out_b7    (out_b7)
  );

  // one sample every two cycles, with a pause of two now and then
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !in_valid && sent < BASIS_COUNT && cycle % 2 == 0 && (cycle % 64) < 60) begin
      in_valid <= 1'b1;
      in_data  <= vectors[sent][127:96];
      sent_cycle[sent] = cycle;
      sent <= sent + 1;
    end else begin
      in_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (out_valid) begin
      if (received >= BASIS_COUNT) begin
        $display("FAIL: output %0d beyond the vectors", received);
        errors++;
      end else begin
        if ({out_b3, out_b5, out_b7} !== vectors[received][95:0]) begin
          $display("FAIL: sample %0d (%08h): b3 %08h b5 %08h b7 %08h, model %024h", received,
                   vectors[received][127:96], out_b3, out_b5, out_b7, vectors[received][95:0]);
          errors++;
        end
        if (latency < 0) begin
          latency = cycle - sent_cycle[received];
        end else if (cycle - sent_cycle[received] != latency) begin
          $display("FAIL: sample %0d latency %0d, not %0d", received,
                   cycle - sent_cycle[received], latency);
          errors++;
        end
      end
      received <= received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "FAIL: +vectors=DIR is missing");
    end
    $readmemh({vector_dir, "/basis.hex"}, vectors);
    if ($test$plusargs("corrupt")) begin
      vectors[BASIS_COUNT / 2][0] = ~vectors[BASIS_COUNT / 2][0];
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (sent == BASIS_COUNT);
    repeat (40) @(posedge clk);
    if (received != BASIS_COUNT) begin
      $display("FAIL: %0d of %0d samples came out", received, BASIS_COUNT);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: basis generator, %0d errors", errors);
    end
    $display("PASS: basis generator, %0d samples, latency %0d cycles", received, latency);
    $finish;
  end

endmodule
