// Stand-in for the solver in the datapath smoke testbench. It checks the matrix
// words that the datapath wrote against the model's trace (+trace=DIR) and then
// answers with the model's lag, SINGULAR flag and solution.
module dpd_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lag_start,
  input  logic        solve_start,
  output logic        done,
  output logic [4:0]  lag,
  output logic        singular,
  output logic        mem_en,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [31:0] coef_re,
  output logic [31:0] coef_im
);

  logic [63:0] lag_words [32];
  logic [63:0] build_words [256];
  logic [63:0] final_words [256];
  logic [31:0] expected [18];
  string       trace;
  int          mismatches;

  initial begin
    if (!$value$plusargs("trace=%s", trace)) begin
      $fatal(1, "FAIL: stub solver, +trace=DIR is missing");
    end
    $readmemh({trace, "/lag_words.hex"}, lag_words);
    $readmemh({trace, "/mat_build.hex"}, build_words);
    $readmemh({trace, "/mat_final.hex"}, final_words);
    $readmemh({trace, "/expected.hex"}, expected);
    mismatches = 0;
  end

  assign mem_we    = 1'b0;
  assign mem_wdata = '0;

  // the word of an address issued in cycle c is in mem_rdata in cycle c + 2
  logic       check_valid [2];
  logic [7:0] check_addr [2];
  logic       check_lag;

  always @(posedge clk) begin
    check_valid[0] <= mem_en;
    check_addr[0]  <= mem_addr;
    check_valid[1] <= check_valid[0];
    check_addr[1]  <= check_addr[0];
    if (check_valid[1]) begin
      if (check_lag && mem_rdata !== lag_words[check_addr[1] - 8'd152]) begin
        $display("FAIL: lag word %0d: %016h, model %016h", check_addr[1] - 8'd152, mem_rdata,
                 lag_words[check_addr[1] - 8'd152]);
        mismatches++;
      end
      if (!check_lag && mem_rdata !== build_words[check_addr[1]]) begin
        $display("FAIL: matrix word %0d: %016h, model %016h", check_addr[1], mem_rdata,
                 build_words[check_addr[1]]);
        mismatches++;
      end
    end
  end

  task automatic read_words(input int first, input int number, input bit is_lag);
    check_lag = is_lag;
    for (int k = 0; k < number; k++) begin
      mem_en   <= 1'b1;
      mem_addr <= 8'(first + k);
      @(posedge clk);
    end
    mem_en <= 1'b0;
    repeat (3) @(posedge clk);
    if (mismatches != 0) begin
      $fatal(1, "FAIL: stub solver, %0d matrix words differ from the model", mismatches);
    end
  endtask

  initial begin
    done       = 1'b0;
    lag        = '0;
    singular   = 1'b0;
    mem_en     = 1'b0;
    mem_addr   = '0;
    coef_valid = 1'b0;
    coef_re    = '0;
    coef_im    = '0;
    forever begin
      @(posedge clk);
      if (lag_start) begin
        read_words(152, 32, 1'b1);
        repeat (20) @(posedge clk);
        lag  <= expected[0][4:0];
        done <= 1'b1;
        @(posedge clk);
        done <= 1'b0;
      end else if (solve_start) begin
        read_words(0, 152, 1'b0);
        repeat (100) @(posedge clk);
        singular <= expected[1][0];
        if (!expected[1][0]) begin
          // Drive a little after the edge and look at coef_ready in mid-cycle,
          // to stay clear of the order of events at the edge.
          for (int i = 0; i < 16; i++) begin
            #1;
            coef_valid = 1'b1;
            coef_re    = final_words[136 + i][31:0];
            coef_im    = final_words[136 + i][63:32];
            @(negedge clk);
            while (!coef_ready) begin
              @(negedge clk);
            end
            @(posedge clk);
          end
          #1;
          coef_valid = 1'b0;
        end
        @(posedge clk);
        #1;
        done = 1'b1;
        @(posedge clk);
        #1;
        done = 1'b0;
      end
    end
  end

  final begin
    $display("stub solver: %0d matrix word mismatches", mismatches);
  end

endmodule
