// Unit testbench for dpd_coef_out
`timescale 1ns / 1ps

module tb_coef_out;

  localparam int PACKETS = 8;
  localparam int BEATS   = PACKETS * 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_re = '0;
  logic [31:0] in_im = '0;
  logic [31:0] coef_tdata;
  logic        coef_tvalid;
  logic        coef_tlast;
  logic        coef_tready = 1'b0;
  logic        packet_done;

  always #4.3475 clk = ~clk;

  dpd_coef_out u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_re       (in_re),
    .in_im       (in_im),
    .coef_tdata  (coef_tdata),
    .coef_tvalid (coef_tvalid),
    .coef_tlast  (coef_tlast),
    .coef_tready (coef_tready),
    .packet_done (packet_done)
  );

  // vectors
  logic [95:0] vectors [BEATS];
  string       vector_file;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/interface/coef_vectors.hex";
    end
    $readmemh(vector_file, vectors);
    if (vectors[BEATS - 1] === 'x) begin
      $fatal(1, "FAIL: no vectors in %s", vector_file);
    end
    if ($test$plusargs("corrupt")) begin
      vectors[37][0] = ~vectors[37][0];
    end
  end

  // ready patterns at the sink
  // 0 always ready, 1 random, 2 single-cycle gaps, 3 long stall mid-packet
  int ready_mode = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.5;
    case (ready_mode)
      0: coef_tready = 1'b1;
      1: coef_tready = 1'($urandom_range(0, 1));
      2: coef_tready = (cycle % 3) != 1;
      3: coef_tready = !(cycle % 400 >= 100 && cycle % 400 < 300);
      default: coef_tready = 1'b1;
    endcase
  end

  // source
  int sent = 0;
  int source_gaps = 0;

  task automatic send_packet(input int first);
    for (int beat = 0; beat < 16; beat++) begin
      while (source_gaps != 0 && $urandom_range(0, 3) == 0) begin
        @(posedge clk);
        #0.5;
      end
      in_valid = 1'b1;
      in_re    = vectors[first + beat][95:64];
      in_im    = vectors[first + beat][63:32];
      do begin
        @(posedge clk);
      end while (!in_ready);
      #0.5;
      in_valid = 1'b0;
      in_re    = $urandom;
      in_im    = $urandom;
      sent++;
    end
  endtask

  // sink checks
  int          received = 0;
  int          expected_index = 0;
  int          packets_done = 0;
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!coef_tvalid || coef_tdata !== held_data || coef_tlast !== held_last)) begin
        $display("ERROR: beat changed before it was taken at %0t", $time);
        errors++;
      end

      if (coef_tvalid && coef_tready) begin
        if (coef_tdata !== vectors[expected_index][31:0]) begin
          $display("ERROR: beat %0d is %08x, expected %08x", expected_index, coef_tdata,
                   vectors[expected_index][31:0]);
          errors++;
        end
        if (coef_tlast !== (received % 16 == 15)) begin
          $display("ERROR: tlast %0b on beat %0d of the packet", coef_tlast, received % 16);
          errors++;
        end
        received++;
        expected_index++;
      end

      if (packet_done) begin
        packets_done++;
      end

      held_valid <= coef_tvalid && !coef_tready;
      held_data  <= coef_tdata;
      held_last  <= coef_tlast;
    end else begin
      held_valid <= 1'b0;
    end
  end

  task automatic run_packets(input int mode, input int gaps, input int first, input int count);
    ready_mode  = mode;
    source_gaps = gaps;
    for (int packet = 0; packet < count; packet++) begin
      send_packet(first + 16 * packet);
    end
    repeat (400) @(posedge clk);
    #0.5;
  endtask

  // sequence
  initial begin
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.5;

    run_packets(0, 0, 0, 2);
    run_packets(1, 1, 32, 2);
    run_packets(2, 0, 64, 1);
    run_packets(2, 1, 80, 1);
    run_packets(3, 0, 96, 1);

    if (received != 112 || packets_done != 7) begin
      $display("ERROR: %0d beats and %0d packets after the ready patterns", received, packets_done);
      errors++;
    end

    // rst_n in mid-packet
    ready_mode = 0;
    fork
      send_packet(112);
      begin
        wait (received == 112 + 5);
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        #0.1;
        if (coef_tvalid !== 1'b0) begin
          $display("ERROR: coef_tvalid still high in reset");
          errors++;
        end
      end
    join_any
    disable fork;
    in_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (coef_tvalid !== 1'b0) begin
      $display("ERROR: coef_tvalid high in reset");
      errors++;
    end
    #0.5;
    rst_n = 1'b1;
    received       = 112;
    expected_index = 112;
    repeat (4) @(posedge clk);
    #0.5;
    run_packets(1, 1, 112, 1);

    if (received != 128 || packets_done != 8) begin
      $display("ERROR: %0d beats and %0d packets at the end", received, packets_done);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS: tb_coef_out %0d beats, %0d packets", received, packets_done);
    end else begin
      $fatal(1, "FAIL: tb_coef_out %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "FAIL: tb_coef_out watchdog");
  end

endmodule
