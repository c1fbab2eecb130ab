// dpd_solver on the matrix SRAM against the reference model, case by case
module tb_dpd_solver;

  localparam int TIMEOUT = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lag_start = 1'b0;
  logic        solve_start = 1'b0;
  logic        done;
  logic [4:0]  lag;
  logic        singular;
  logic        coef_valid;
  logic        coef_ready = 1'b0;
  logic [31:0] coef_re;
  logic [31:0] coef_im;

  logic        solver_en;
  logic        solver_we;
  logic [7:0]  solver_addr;
  logic [63:0] solver_wdata;
  logic        bench_owns = 1'b1;
  logic        bench_en = 1'b0;
  logic        bench_we = 1'b0;
  logic [7:0]  bench_addr = '0;
  logic [63:0] bench_wdata = '0;
  logic [63:0] rdata;

  always #5 clk = ~clk;

  dpd_solver dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .lag_start   (lag_start),
    .solve_start (solve_start),
    .done        (done),
    .lag         (lag),
    .singular    (singular),
    .mem_en      (solver_en),
    .mem_we      (solver_we),
    .mem_addr    (solver_addr),
    .mem_wdata   (solver_wdata),
    .mem_rdata   (rdata),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_re     (coef_re),
    .coef_im     (coef_im)
  );

  dpd_sram_256x64 u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .en      (bench_owns ? bench_en : solver_en),
    .we      (bench_owns ? bench_we : solver_we),
    .addr    (bench_owns ? bench_addr : solver_addr),
    .wdata   (bench_owns ? bench_wdata : solver_wdata),
    .rdata   (rdata)
  );

  logic [63:0] build_image [256];
  logic [63:0] end_image [256];
  logic [63:0] expect_words [18];
  int          failures = 0;
  int          checks = 0;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the solver touches the SRAM only between a start and its done
  always @(posedge clk) begin
    if (bench_owns && solver_en) begin
      $error("solver drives the SRAM while idle");
      failures++;
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      if (failures < 30) begin
        $display("FAIL %s: got %h expected %h", what, got, want);
      end
    end
  endtask

  // The bench drives and samples on the falling edge, clear of the solver's edge.
  task automatic load_image();
    @(negedge clk);
    bench_owns = 1'b1;
    for (int address = 0; address < 256; address++) begin
      bench_en = 1'b1;
      bench_we = 1'b1;
      bench_addr = 8'(address);
      bench_wdata = build_image[address];
      @(negedge clk);
    end
    bench_en = 1'b0;
    bench_we = 1'b0;
  endtask

  // a word addressed in one cycle is in the read register two cycles later
  task automatic compare_image(input string name);
    for (int address = 0; address < 258; address++) begin
      bench_en = (address < 256);
      bench_we = 1'b0;
      bench_addr = 8'(address);
      if (address >= 2) begin
        check($sformatf("%s word %0d", name, address - 2), rdata, end_image[address - 2]);
      end
      @(negedge clk);
    end
    bench_en = 1'b0;
  endtask

  task automatic run_command(input bit solve_command, output int cycles);
    int start;
    @(negedge clk);
    bench_owns = 1'b0;
    start = cycle;
    if (solve_command) begin
      solve_start = 1'b1;
    end else begin
      lag_start = 1'b1;
    end
    @(negedge clk);
    solve_start = 1'b0;
    lag_start = 1'b0;
    while (!done) begin
      if (cycle - start > TIMEOUT) begin
        $fatal(1, "no done after %0d cycles", TIMEOUT);
      end
      @(negedge clk);
    end
    cycles = cycle - start;
    @(negedge clk);
    bench_owns = 1'b1;
  endtask

  // coefficient receiver with random stalls
  int          beats = 0;
  int          solve_cycles = 0;
  int          solve_begin = 0;
  bit          solving = 1'b0;

  always @(posedge clk) begin
    coef_ready <= ($urandom_range(0, 3) != 0);
    if (coef_valid && coef_ready) begin
      if (beats < 16) begin
        check($sformatf("coefficient %0d", beats), {coef_im, coef_re}, expect_words[2 + beats]);
      end else begin
        $error("more than 16 coefficients");
        failures++;
      end
      beats <= beats + 1;
    end
    if (solving && coef_valid && solve_cycles == 0) begin
      solve_cycles <= cycle - solve_begin;
    end
  end

  int    list_file;
  int    lag_cycles;
  int    total_cycles;
  int    cases = 0;
  string list;
  string dir;

  initial begin
    if (!$value$plusargs("cases=%s", list)) begin
      list = "build/solver/cases/cases.txt";
    end
    list_file = $fopen(list, "r");
    if (list_file == 0) begin
      $fatal(1, "cannot open %s", list);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(list_file, "%s\n", dir) == 1) begin
      for (int n = 0; n < 256; n++) begin
        build_image[n] = 'x;
        end_image[n] = 'x;
      end
      $readmemh({dir, "/build.hex"}, build_image);
      $readmemh({dir, "/end.hex"}, end_image);
      $readmemh({dir, "/expect.hex"}, expect_words);

      load_image();
      run_command(1'b0, lag_cycles);
      check({dir, " lag"}, 64'(lag), expect_words[0]);

      beats = 0;
      solve_cycles = 0;
      solve_begin = cycle;
      solving = 1'b1;
      run_command(1'b1, total_cycles);
      solving = 1'b0;
      check({dir, " singular"}, 64'(singular), expect_words[1]);
      check({dir, " beats"}, 64'(beats), (expect_words[1] != 64'd0) ? 64'd0 : 64'd16);
      compare_image({dir, " image"});
      $display("%s: lag %0d in %0d cycles, singular %0d, solve %0d cycles, done after %0d",
               dir, lag, lag_cycles, singular, solve_cycles, total_cycles);
      cases++;
    end
    $fclose(list_file);

    if (cases == 0) begin
      $fatal(1, "no cases in %s", list);
    end
    $display("solver: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "dpd_solver: %0d failures in %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
