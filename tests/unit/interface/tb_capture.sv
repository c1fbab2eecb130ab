// Unit testbench for dpd_capture
`timescale 1ns / 1ps

module tb_capture;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        open = 1'b0;
  logic [31:0] tx_tdata = '0;
  logic        tx_tvalid = 1'b0;
  logic        tx_tready;
  logic [31:0] fb_tdata = '0;
  logic        fb_tvalid = 1'b0;
  logic        fb_tready;
  logic        tx_we;
  logic [8:0]  tx_addr;
  logic [31:0] tx_wdata;
  logic        fb_we;
  logic [8:0]  fb_addr;
  logic [31:0] fb_wdata;
  logic        done;

  always #4.3475 clk = ~clk;

  dpd_capture u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .open      (open),
    .tx_tdata  (tx_tdata),
    .tx_tvalid (tx_tvalid),
    .tx_tready (tx_tready),
    .fb_tdata  (fb_tdata),
    .fb_tvalid (fb_tvalid),
    .fb_tready (fb_tready),
    .tx_we     (tx_we),
    .tx_addr   (tx_addr),
    .tx_wdata  (tx_wdata),
    .fb_we     (fb_we),
    .fb_addr   (fb_addr),
    .fb_wdata  (fb_wdata),
    .done      (done)
  );

  int   errors = 0;
  logic corrupt = 1'b0;

  initial begin
    corrupt = $test$plusargs("corrupt");
  end

  // Sources: beat n of run r carries {r, port, n}. A source offers beats past
  // 512 so that a 513th take would show, and holds its beat until taken.
  int tx_percent = 100;
  int fb_percent = 100;
  int run = 0;
  int tx_next = 0;
  int fb_next = 0;

  function automatic logic [31:0] beat_word(input int port, input int number);
    return {8'(run), 8'(port), 16'(number)};
  endfunction

  always @(posedge clk) begin
    if (tx_tvalid && tx_tready) begin
      tx_next <= tx_next + 1;
    end
    if (fb_tvalid && fb_tready) begin
      fb_next <= fb_next + 1;
    end
    #0.5;
    if (!tx_tvalid || tx_tready) begin
      tx_tvalid = $urandom_range(1, 100) <= tx_percent;
    end
    if (!fb_tvalid || fb_tready) begin
      fb_tvalid = $urandom_range(1, 100) <= fb_percent;
    end
    tx_tdata = tx_tvalid ? beat_word(1, tx_next) : $urandom;
    fb_tdata = fb_tvalid ? beat_word(2, fb_next) : $urandom;
  end

  // SRAM models and checks
  logic [31:0] tx_memory [512];
  logic [31:0] fb_memory [512];
  int          tx_taken = 0;
  int          fb_taken = 0;
  int          tx_writes = 0;
  int          fb_writes = 0;
  logic        capturing = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (tx_tvalid && tx_tready) begin
        tx_taken++;
      end
      if (fb_tvalid && fb_tready) begin
        fb_taken++;
      end

      if (tx_we) begin
        if (tx_addr != 9'(tx_writes) || tx_writes >= 512) begin
          $display("ERROR: TX write %0d to address %0d", tx_writes, tx_addr);
          errors++;
        end
        tx_memory[tx_addr] = tx_wdata;
        tx_writes++;
      end
      if (fb_we) begin
        if (fb_addr != 9'(fb_writes) || fb_writes >= 512) begin
          $display("ERROR: B1 write %0d to address %0d", fb_writes, fb_addr);
          errors++;
        end
        fb_memory[fb_addr] = fb_wdata;
        fb_writes++;
      end

      // a port that has not finished never holds back its source
      if (capturing && tx_taken < 512 && !tx_tready) begin
        $display("ERROR: tx_tready low after %0d beats", tx_taken);
        errors++;
      end
      if (capturing && fb_taken < 512 && !fb_tready) begin
        $display("ERROR: fb_tready low after %0d beats", fb_taken);
        errors++;
      end
      if (done && (tx_writes != 512 || fb_writes != 512)) begin
        $display("ERROR: done after %0d and %0d writes", tx_writes, fb_writes);
        errors++;
      end
    end
  end

  task automatic check_closed(input string when);
    if (tx_tready || fb_tready) begin
      $display("ERROR: a port is ready %s", when);
      errors++;
    end
  endtask

  task automatic capture(input int tx_rate, input int fb_rate);
    tx_percent = tx_rate;
    fb_percent = fb_rate;
    repeat ($urandom_range(3, 20)) @(posedge clk);
    check_closed("before open");
    run++;
    tx_next = 0;
    fb_next = 0;
    #0.5;
    open = 1'b1;
    @(posedge clk);
    #0.5;
    open      = 1'b0;
    tx_taken  = 0;
    fb_taken  = 0;
    tx_writes = 0;
    fb_writes = 0;
    capturing = 1'b1;
    if (!tx_tready || !fb_tready) begin
      $display("ERROR: ports not ready in the cycle after open");
      errors++;
    end
    while (!done) begin
      @(posedge clk);
    end
    capturing = 1'b0;
    repeat (10) @(posedge clk);
    check_closed("after the capture");
    if (tx_taken != 512 || fb_taken != 512 || tx_writes != 512 || fb_writes != 512) begin
      $display("ERROR: took %0d and %0d beats, wrote %0d and %0d", tx_taken, fb_taken, tx_writes, fb_writes);
      errors++;
    end
    for (int address = 0; address < 512; address++) begin
      if (tx_memory[address] !== beat_word(1, address) + 32'(corrupt && address == 300)) begin
        $display("ERROR: TX[%0d] is %08x", address, tx_memory[address]);
        errors++;
      end
      if (fb_memory[address] !== beat_word(2, address)) begin
        $display("ERROR: B1[%0d] is %08x", address, fb_memory[address]);
        errors++;
      end
    end
    if (!done) begin
      $display("ERROR: done did not hold");
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check_closed("out of reset");

    capture(100, 100);
    capture(50, 50);
    capture(90, 20);
    capture(5, 95);
    capture(30, 100);
    for (int trial = 0; trial < 5; trial++) begin
      capture($urandom_range(1, 100), $urandom_range(1, 100));
    end

    // rst_n in mid-capture closes both ports
    tx_percent = 60;
    fb_percent = 60;
    run++;
    tx_next = 0;
    fb_next = 0;
    #0.5;
    open = 1'b1;
    @(posedge clk);
    #0.5;
    open      = 1'b0;
    tx_writes = 0;
    fb_writes = 0;
    repeat (200) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    #0.1;
    check_closed("in reset");
    if (done) begin
      $display("ERROR: done in reset");
      errors++;
    end
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check_closed("after reset");
    capture(70, 40);

    if (errors == 0) begin
      $display("PASS: tb_capture %0d captures", run);
    end else begin
      $fatal(1, "FAIL: tb_capture %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "FAIL: tb_capture watchdog");
  end

endmodule
