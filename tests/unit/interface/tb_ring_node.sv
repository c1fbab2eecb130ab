// Unit testbench for dpd_ring_node, with a model of the core on clk
`timescale 1ns / 1ps

module tb_ring_node;

  localparam logic [7:0] NODE    = 8'd5;
  localparam logic [7:0] FILLER  = 8'hA7;
  localparam int         RUN_LENGTH = 150;

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        core_ready;
  logic        core_done;
  logic        core_singular;
  logic [4:0]  core_lag;
  logic [23:0] core_build_cycles;
  logic        core_start;

  always #20 ring_clk = ~ring_clk;
  always #4.3475 clk = ~clk;

  dpd_ring_node #(
    .NODE_ID (NODE),
    .LANES   (2)
  ) u_dut (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (1'b0),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_ready        (core_ready),
    .core_done         (core_done),
    .core_singular     (core_singular),
    .core_lag          (core_lag),
    .core_build_cycles (core_build_cycles),
    .core_start        (core_start)
  );

  int   errors = 0;
  logic corrupt = 1'b0;

  initial begin
    corrupt = $test$plusargs("corrupt");
  end

  // core model
  // Results are not reset. They load 32 cycles before the end of an update,
  // DONE rises 16 cycles later and READY 16 cycles after DONE.
  int          core_count = 0;
  logic        core_running = 1'b0;
  int          starts = 0;
  int          accepted = 0;
  logic        next_singular = 1'b0;
  logic [4:0]  next_lag = '0;
  logic [23:0] next_build = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready   <= 1'b0;
      core_done    <= 1'b0;
      core_running <= 1'b0;
      core_count   <= 0;
    end else begin
      if (core_start) begin
        if (!core_ready || core_running) begin
          $display("ERROR: core_start while the core is not ready at %0t", $time);
          errors++;
        end
        core_ready   <= 1'b0;
        core_done    <= 1'b0;
        core_running <= 1'b1;
        core_count   <= RUN_LENGTH + 32 + $urandom_range(0, 15);
      end else if (core_running) begin
        core_count <= core_count - 1;
        if (core_count == 33) begin
          core_singular     <= next_singular;
          core_lag          <= next_lag;
          core_build_cycles <= next_build;
        end
        if (core_count == 17) begin
          core_done <= 1'b1;
        end
        if (core_count == 1) begin
          core_ready   <= 1'b1;
          core_running <= 1'b0;
        end
      end else begin
        core_ready <= 1'b1;
      end
    end
  end

  initial begin
    core_singular     = 1'b0;
    core_lag          = '0;
    core_build_cycles = '0;
  end

  logic start_last = 1'b0;

  always @(posedge clk) begin
    start_last <= core_start;
    if (core_start && start_last) begin
      $display("ERROR: core_start longer than one cycle at %0t", $time);
      errors++;
    end
    if (core_start) begin
      starts++;
      if (starts > accepted) begin
        $display("ERROR: start %0d with %0d STARTs accepted at %0t", starts, accepted, $time);
        errors++;
      end
    end
  end

  // accepted STARTs, seen at the request flop
  always @(posedge u_dut.request) begin
    accepted++;
  end

  // ring driver
  logic [8:0] stream [$];

  always @(posedge ring_clk) begin
    #1;
    if (stream.size() != 0) begin
      {ring_in_valid, ring_in_data} = stream.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 8'($urandom);
    end
  end

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      stream.push_back({1'b0, 8'($urandom)});
    end
  endtask

  task automatic byte_out(input logic [7:0] value);
    stream.push_back({1'b1, value});
  endtask

  task automatic frame(input logic [7:0] node, input logic [7:0] command, input logic [7:0] data);
    byte_out(node);
    byte_out(command);
    byte_out(data);
    byte_out(FILLER);
    idle(1);
  endtask

  task automatic drain;
    while (stream.size() != 0) begin
      @(posedge ring_clk);
    end
    repeat (4) @(posedge ring_clk);
  endtask

  // output model
  // The node answers in_q when the last six pin samples since reset read
  // idle, four valid bytes with the node number first, idle.
  logic [8:0] sample [5];
  int         samples = 0;
  logic       model_valid = 1'b0;
  logic [7:0] model_data = '0;
  logic       model_answer = 1'b0;
  logic [7:0] model_command = '0;
  logic [7:0] model_wdata = '0;
  byte        responses [$];

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      samples      = 0;
      model_valid  = 1'b0;
      model_answer = 1'b0;
      for (int i = 0; i < 5; i++) begin
        sample[i] = '0;
      end
    end else begin
      model_answer  = samples >= 5 && !sample[4][8] && sample[3][8] && sample[2][8] && sample[1][8]
                      && sample[0][8] && !ring_in_valid && sample[3][7:0] == NODE;
      model_valid   = sample[0][8] && samples >= 1;
      model_data    = sample[0][7:0];
      model_command = sample[2][7:0];
      model_wdata   = sample[1][7:0];
      for (int i = 4; i > 0; i--) begin
        sample[i] = sample[i - 1];
      end
      sample[0] = {ring_in_valid, ring_in_data};
      samples++;
    end
  end

  function automatic logic [7:0] fixed_read(input logic [6:0] address, output logic known);
    known = 1'b1;
    case (address)
      7'h00: fixed_read = corrupt ? 8'hD4 : 8'hD5;
      7'h04: fixed_read = 8'd2;
      7'h02, 7'h03, 7'h05, 7'h06, 7'h07: begin
        known      = 1'b0;
        fixed_read = 8'd0;
      end
      default: fixed_read = 8'd0;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    #0.5;
    if (ring_rst_n) begin
      logic       known;
      logic [7:0] value;

      if (ring_out_valid !== model_valid) begin
        $display("ERROR: ring_out_valid %0b, expected %0b at %0t", ring_out_valid, model_valid, $time);
        errors++;
      end else if (model_valid && !model_answer && ring_out_data !== model_data) begin
        $display("ERROR: ring_out_data %02x, forwarded %02x at %0t", ring_out_data, model_data, $time);
        errors++;
      end else if (model_answer) begin
        value = fixed_read(model_command[6:0], known);
        if (model_command[7]) begin
          value = model_wdata;
          known = 1'b1;
        end
        if (known && ring_out_data !== value) begin
          $display("ERROR: response %02x to %02x, expected %02x at %0t", ring_out_data, model_command,
                   value, $time);
          errors++;
        end
        responses.push_back(ring_out_data);
      end
    end else if (ring_out_valid !== 1'b0) begin
      $display("ERROR: ring_out_valid high in reset");
      errors++;
    end
  end

  // register access
  task automatic read_reg(input logic [6:0] address, output logic [7:0] value);
    drain();
    responses.delete();
    frame(NODE, {1'b0, address}, 8'($urandom));
    drain();
    if (responses.size() != 1) begin
      $display("ERROR: %0d responses to a read of %02x", responses.size(), address);
      errors++;
      value = 'x;
    end else begin
      value = responses.pop_front();
    end
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [7:0] data);
    idle(1);
    frame(NODE, {1'b1, address}, data);
    drain();
  endtask

  task automatic wait_request;
    fork
      begin
        @(posedge u_dut.request);
      end
      begin
        repeat (20) @(posedge ring_clk);
        $display("ERROR: no request after a START");
        errors++;
      end
    join_any
    disable fork;
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [7:0] mask, input logic [7:0] expected,
                            input string what);
    logic [7:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask)) begin
      $display("ERROR: %s: register %02x reads %02x, expected %02x under %02x", what, address, value,
               expected, mask);
      errors++;
    end
  endtask

  task automatic wait_not_busy(input string what);
    logic [7:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      read_reg(7'h02, value);
      if (!value[0]) begin
        return;
      end
    end
    $display("ERROR: %s: BUSY never fell", what);
    errors++;
  endtask

  // results
  int          copies_kept = 0;
  logic        copy_singular = 1'b0;
  logic [4:0]  copy_lag = '0;
  logic [23:0] copy_build = '0;

  task automatic new_results;
    next_singular = 1'($urandom);
    next_lag      = 5'($urandom);
    next_build    = 24'($urandom) & 24'h5F5F5F;
  endtask

  task automatic check_copy(input string what);
    expect_reg(7'h02, 8'h04, {5'd0, copy_singular, 2'd0}, what);
    expect_reg(7'h03, 8'hFF, {3'd0, copy_lag}, what);
    expect_reg(7'h05, 8'hFF, copy_build[7:0], what);
    expect_reg(7'h06, 8'hFF, copy_build[15:8], what);
    expect_reg(7'h07, 8'hFF, copy_build[23:16], what);
  endtask

  task automatic take_results;
    copy_singular = next_singular;
    copy_lag      = next_lag;
    copy_build    = next_build;
  endtask

  // a clean update from START to DONE
  task automatic full_update(input string what);
    int earlier;
    earlier = starts;
    new_results();
    write_reg(7'h01, 8'h01);
    wait_not_busy(what);
    take_results();
    if (starts != earlier + 1) begin
      $display("ERROR: %s: %0d starts for one START", what, starts - earlier);
      errors++;
    end
    expect_reg(7'h02, 8'h0F, {5'd0, copy_singular, 1'b1, 1'b0}, what);
    check_copy(what);
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.5;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  // BUSY for two ring_clk cycles after ring_rst_n
  always @(posedge ring_rst_n) begin
    #2;
    if (!u_dut.busy) begin
      $display("ERROR: BUSY low in the first cycle after ring_rst_n");
      errors++;
    end
    @(posedge ring_clk);
    #2;
    if (!u_dut.busy) begin
      $display("ERROR: BUSY low in the second cycle after ring_rst_n");
      errors++;
    end
  end

  // sequence
  initial begin
    logic [7:0] value;
    int         earlier;
    int         latency;

    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    idle(4);
    drain();

    // registers after reset
    expect_reg(7'h00, 8'hFF, 8'hD5, "ID");
    expect_reg(7'h04, 8'hFF, 8'd2, "LANES");
    expect_reg(7'h02, 8'h0F, 8'h00, "STATUS after reset");
    expect_reg(7'h08, 8'hFF, 8'h00, "unused address");
    expect_reg(7'h7F, 8'hFF, 8'h00, "unused address");
    check_copy("copy after reset");

    // forwarding latency
    drain();
    fork
      begin
        byte_out(8'h3C);
        idle(1);
      end
      begin
        @(posedge ring_in_valid);
        latency = 0;
        while (!(ring_out_valid && ring_out_data == 8'h3C)) begin
          @(posedge ring_clk);
          #1;
          latency++;
        end
        if (latency != 2) begin
          $display("ERROR: forwarding latency %0d", latency);
          errors++;
        end
      end
    join
    drain();

    // frames for other nodes and writes that do nothing
    earlier = accepted;
    frame(8'd4, 8'h81, 8'h01);
    frame(8'd6, 8'h81, 8'h01);
    frame(8'd0, 8'h81, 8'h01);
    frame(8'hFF, 8'h81, 8'h01);
    write_reg(7'h01, 8'h00);
    write_reg(7'h02, 8'hFF);
    write_reg(7'h03, 8'h1F);
    write_reg(7'h40, 8'h01);
    drain();
    expect_reg(7'h02, 8'h0F, 8'h00, "after writes that do nothing");
    if (accepted != earlier) begin
      $display("ERROR: a START was accepted from a frame that is not one");
      errors++;
    end

    // updates and ignored STARTs
    full_update("first update");
    new_results();
    write_reg(7'h01, 8'h01);
    expect_reg(7'h02, 8'h0B, 8'h01, "STATUS while busy");
    write_reg(7'h01, 8'h01);
    expect_reg(7'h02, 8'h09, 8'h09, "START while busy");
    wait_not_busy("second update");
    take_results();
    expect_reg(7'h02, 8'h0F, {4'd0, 1'b1, copy_singular, 1'b1, 1'b0}, "ignored flag kept");
    check_copy("second update");
    write_reg(7'h01, 8'h01);
    expect_reg(7'h02, 8'h0B, 8'h01, "accepted START clears DONE and the flag");
    wait_not_busy("third update");
    full_update("fourth update");
    if (starts != 4) begin
      $display("ERROR: %0d starts after four updates", starts);
      errors++;
    end

    // runts, long runs, gaps and back-to-back frames
    earlier = accepted;
    idle(2);
    byte_out(NODE);
    idle(1);
    byte_out(NODE);
    byte_out(8'h81);
    idle(1);
    byte_out(NODE);
    byte_out(8'h81);
    byte_out(8'h01);
    idle(1);
    byte_out(NODE);
    byte_out(8'h81);
    byte_out(8'h01);
    byte_out(FILLER);
    byte_out(FILLER);
    idle(1);
    byte_out(8'h11);
    byte_out(NODE);
    byte_out(8'h81);
    byte_out(8'h01);
    byte_out(FILLER);
    idle(1);
    for (int length = 6; length < 12; length++) begin
      for (int i = 0; i < length; i++) begin
        byte_out(i % 4 == 0 ? NODE : (i % 4 == 1 ? 8'h81 : 8'h01));
      end
      idle(1);
    end
    byte_out(NODE);
    byte_out(8'h81);
    idle(1);
    byte_out(8'h01);
    byte_out(FILLER);
    idle(1);
    byte_out(NODE);
    idle(1);
    byte_out(8'h81);
    byte_out(8'h01);
    byte_out(FILLER);
    idle(1);
    drain();
    if (accepted != earlier) begin
      $display("ERROR: a START was accepted from a malformed run");
      errors++;
    end
    expect_reg(7'h02, 8'h0F, {5'd0, copy_singular, 1'b1, 1'b0}, "after malformed runs");

    for (int i = 0; i < 40; i++) begin
      frame(NODE, 8'(i % 8), 8'($urandom));
      frame(8'(i + 16), 8'h81, 8'h01);
    end
    drain();

    // random traffic with no writes
    for (int i = 0; i < 3000; i++) begin
      case ($urandom_range(0, 5))
        0: stream.push_back({1'b0, 8'($urandom)});
        1: stream.push_back({1'b1, NODE});
        2: stream.push_back({1'b1, 8'($urandom_range(0, 8))});
        default: stream.push_back({1'b1, 8'($urandom) & 8'h7F});
      endcase
    end
    drain();
    if (accepted != earlier) begin
      $display("ERROR: a START was accepted from random reads");
      errors++;
    end

    // ring_rst_n released in each byte of a frame
    for (int offset = 0; offset < 5; offset++) begin
      fork
        begin
          for (int i = 0; i < 20; i++) begin
            frame(NODE, 8'(i % 8), 8'h00);
          end
        end
        begin
          repeat (10 + offset) @(posedge ring_clk);
          ring_reset(4);
        end
      join
      drain();
      copy_singular = core_singular;
      copy_lag      = core_lag;
      copy_build    = core_build_cycles;
      expect_reg(7'h02, 8'h0F, {5'd0, copy_singular, 1'b1, 1'b0}, "DONE copied again after ring_rst_n");
      check_copy("copy again after ring_rst_n");
    end
    full_update("update after ring resets");

    // rst_n alone in each clk cycle of the START handshake
    for (int delay = 0; delay < 60; delay++) begin
      earlier = starts;
      new_results();
      idle(1);
      frame(NODE, 8'h81, 8'h01);
      wait_request();
      repeat (delay) @(posedge clk);
      core_reset(4);
      drain();
      wait_not_busy("rst_n in the handshake");
      if (starts > earlier + 1) begin
        $display("ERROR: rst_n after %0d cycles: %0d starts", delay, starts - earlier);
        errors++;
      end
      full_update("update after rst_n in the handshake");
    end

    // START landing while rst_n is asserted
    for (int length = 4; length < 80; length += 25) begin
      earlier = starts;
      idle(1);
      frame(NODE, 8'h81, 8'h01);
      @(posedge u_dut.start_write);
      core_reset(length);
      drain();
      wait_not_busy("START during rst_n");
      repeat (50) @(posedge ring_clk);
      if (starts != earlier) begin
        $display("ERROR: START during rst_n started an update");
        errors++;
      end
      expect_reg(7'h02, 8'h0B, 8'h00, "START lost in rst_n");
      full_update("update after START during rst_n");
    end

    // ring_rst_n alone in each ring_clk cycle of the START handshake
    for (int delay = 0; delay < 14; delay++) begin
      earlier = starts;
      new_results();
      idle(1);
      frame(NODE, 8'h81, 8'h01);
      wait_request();
      repeat (delay) @(posedge ring_clk);
      ring_reset(4);
      idle(2);
      drain();
      wait_not_busy("ring_rst_n in the handshake");
      if (starts > earlier + 1) begin
        $display("ERROR: ring_rst_n after %0d cycles: %0d starts", delay, starts - earlier);
        errors++;
      end
      // DONE of this update, or of the last one if the request was lost
      copy_singular = core_singular;
      copy_lag      = core_lag;
      copy_build    = core_build_cycles;
      expect_reg(7'h02, 8'h0F, {5'd0, copy_singular, 1'b1, 1'b0}, "update across ring_rst_n");
      check_copy("update across ring_rst_n");
      full_update("update after ring_rst_n in the handshake");
    end

    // rst_n just after DONE
    for (int delay = 0; delay < 16; delay++) begin
      logic [7:0] status;
      earlier = starts;
      new_results();
      write_reg(7'h01, 8'h01);
      @(posedge core_done);
      repeat (delay) @(posedge clk);
      core_reset(4);
      wait_not_busy("rst_n after DONE");
      read_reg(7'h02, status);
      if (status[1]) begin
        take_results();
        copies_kept++;
      end
      check_copy("rst_n after DONE");
      full_update("update after rst_n after DONE");
    end

    if (errors == 0) begin
      $display("PASS: tb_ring_node %0d starts from %0d accepted STARTs, %0d of 16 DONEs kept across rst_n",
               starts, accepted, copies_kept);
    end else begin
      $fatal(1, "FAIL: tb_ring_node %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $fatal(1, "FAIL: tb_ring_node watchdog");
  end

endmodule
