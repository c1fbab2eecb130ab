// Sequencer of one update: capture, alignment, lag search, basis, build, solve,
// output and finish. In alignment and build it issues one read to the sample
// memories every cycle and sends flags down a pipeline that matches the read
// registers, the register file and the lanes. Each dump of the lanes is
// converted to binary32 and written to the matrix memory while the next pass runs.
module dpd_ctrl #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ring node
  input  logic                core_start,
  output logic                core_ready,
  output logic                core_done,
  output logic                result_singular,
  output logic [4:0]          result_lag,
  output logic [23:0]         result_build_cycles,

  // capture
  output logic                capture_open,
  input  logic                capture_done,
  input  logic                capture_tx_we,
  input  logic [8:0]          capture_tx_addr,
  input  logic                capture_fb_we,
  input  logic [8:0]          capture_fb_addr,

  // sample memories
  output logic                tx_en,
  output logic                tx_we,
  output logic [8:0]          tx_addr,
  output logic                b1_en,
  output logic                b1_we,
  output logic [8:0]          b1_addr,
  output logic                basis_en,
  output logic                basis_we,
  output logic [8:0]          basis_addr,

  // basis generator
  output logic                basis_in_valid,
  input  logic                basis_out_valid,

  // register file
  output logic                window_advance,
  output logic                window_clear,
  output logic                window_zero,
  output logic                select_load,
  output logic [LANES*5-1:0]  select_a,
  output logic [LANES*5-1:0]  select_b,

  // lanes
  output logic                lane_valid,
  output logic                lane_first,
  output logic                lane_dump,
  output logic                lane_flush,
  input  logic [LANES*40-1:0] lane_dump_re,
  input  logic [LANES*40-1:0] lane_dump_im,

  // converter
  output logic                convert_valid,
  output logic [39:0]         convert_data,
  input  logic                converted_valid,
  input  logic [31:0]         converted_data,

  // solver
  output logic                lag_start,
  output logic                solve_start,
  input  logic                solver_done,
  input  logic [4:0]          solver_lag,
  input  logic                solver_singular,
  input  logic                solver_mem_en,
  input  logic                solver_mem_we,
  input  logic [7:0]          solver_mem_addr,
  input  logic [63:0]         solver_mem_wdata,

  // matrix memory
  output logic                mat_en,
  output logic                mat_we,
  output logic [7:0]          mat_addr,
  output logic [63:0]         mat_wdata,

  // coefficient output
  input  logic                packet_done
);

  localparam int ALIGN_PASSES = (32 + LANES - 1) / LANES;
  localparam int BUILD_PASSES = (152 + LANES - 1) / LANES;
  localparam int ALIGN_LENGTH = 512 + LANES - 1;
  localparam int LAG_WORD     = 152;
  localparam int LAG_END      = 184;

  typedef enum logic [3:0] {
    IDLE,
    OPEN,
    CAPTURE,
    ALIGN,
    ALIGN_TAIL,
    SEARCH,
    BASIS,
    BASIS_TAIL,
    BUILD,
    BUILD_TAIL,
    SOLVE,
    OUTPUT,
    FINISH
  } state_t;

  state_t      state;

  // issue counters
  logic [9:0]  count;
  logic [7:0]  pass;
  logic [7:0]  base;
  logic [9:0]  b_addr;
  logic [9:0]  tx_count;
  logic        first_pass;
  logic [4:0]  lag;
  logic [9:0]  row_last;
  logic        last_pass;
  logic [9:0]  pass_end;
  logic        pass_done;

  // issue flags
  logic        issue;
  logic        product0;
  logic        first0;
  logic        dump0;
  logic        clear0;
  logic        last0;
  logic        basis0;

  // flag pipeline, index = cycle after issue
  logic [2:1]  advance_pipe;
  logic [3:1]  product_pipe;
  logic [3:1]  first_pipe;
  logic [7:1]  dump_pipe;
  logic [2:1]  clear_pipe;
  logic [2:1]  zero_pipe;
  logic [8:1]  last_pipe;
  logic [2:1]  basis_pipe;

  // basis writes
  logic [9:0]  basis_count;

  // dump writer
  logic        in_align;
  logic [7:0]  write_pass;
  logic [7:0]  write_base;
  logic        feed_active;
  logic [2:0]  feed_index;
  logic [2:0]  slot_last;
  logic [2:0]  result_index;
  logic [31:0] real_hold;
  logic        write_start;
  logic [7:0]  remaining;
  logic [2:0]  lanes_in_pass;
  logic        writer_word;
  logic        writer_last;
  logic [7:0]  write_passes;

  // results
  logic        packet_seen;
  logic [23:0] build_count;
  logic [4:0]  finish_count;
  logic        result_load;
  logic        result_clk;

  // selects of a build pass
  logic [LANES*5-1:0] next_select_a;
  logic [LANES*5-1:0] next_select_b;

  // Term t of the build: the row i of the upper triangle that holds it and the
  // column j, or for the cross terms the function t - 136 against the target.
  function automatic logic [9:0] term_select(input logic [7:0] term);
    logic [4:0] row;
    logic [7:0] row_start;
    logic [4:0] column;
    row       = 5'd0;
    row_start = 8'd0;
    for (int i = 1; i < 16; i++) begin
      if (term >= 8'(16 * i - i * (i - 1) / 2)) begin
        row       = 5'(i);
        row_start = 8'(16 * i - i * (i - 1) / 2);
      end
    end
    column = 5'(term - row_start + 8'(row));
    if (term >= 8'd136) begin
      term_select = {5'(term - 8'd136), 5'd16};
    end else begin
      term_select = {row, column};
    end
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (state == BUILD) begin
        {next_select_a[5*l +: 5], next_select_b[5*l +: 5]} = term_select(base + 8'(l));
      end else begin
        next_select_a[5*l +: 5] = 5'd16;
        next_select_b[5*l +: 5] = 5'(LANES - 1 - l);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_a <= '0;
      select_b <= '0;
    end else begin
      select_a <= next_select_a;
      select_b <= next_select_b;
    end
  end

  // issue
  assign issue     = (state == ALIGN) | (state == BUILD);
  assign last_pass = (state == ALIGN) ? (pass == 8'(ALIGN_PASSES - 1)) : (pass == 8'(BUILD_PASSES - 1));
  assign pass_end  = (state == ALIGN) ? 10'(ALIGN_LENGTH - 1) : 10'd511;
  assign pass_done = issue & (count == pass_end);

  // The build sums only the rows whose four taps lie inside the capture,
  // which are n = 3 to 511 - lag. Alignment sums every TX sample.
  always_comb begin
    if (state == ALIGN) begin
      product0 = ~tx_count[9];
      first0   = (tx_count == 10'd0);
    end else begin
      product0 = (state == BUILD) & (count >= 10'd3) & (count <= row_last);
      first0   = (state == BUILD) & (count == 10'd3);
    end
  end

  assign dump0    = first0 & ~first_pass;
  assign clear0   = (state == BUILD) & (tx_count == 10'd0);
  assign last0    = pass_done & last_pass;
  assign basis0   = (state == BASIS) & ~count[0];

  // sample memory ports
  always_comb begin
    tx_en   = capture_tx_we | product0;
    tx_we   = capture_tx_we;
    tx_addr = capture_tx_we ? capture_tx_addr : tx_count[8:0];

    b1_en   = capture_fb_we | (issue & ~b_addr[9]) | basis0;
    b1_we   = capture_fb_we;
    if (capture_fb_we) begin
      b1_addr = capture_fb_addr;
    end else if (state == BASIS) begin
      b1_addr = count[9:1];
    end else begin
      b1_addr = b_addr[8:0];
    end

    basis_en   = basis_out_valid | ((state == BUILD) & ~b_addr[9]);
    basis_we   = basis_out_valid;
    basis_addr = basis_out_valid ? basis_count[8:0] : b_addr[8:0];
  end

  // flag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_pipe <= '0;
      product_pipe <= '0;
      first_pipe   <= '0;
      dump_pipe    <= '0;
      clear_pipe   <= '0;
      zero_pipe    <= '0;
      last_pipe    <= '0;
      basis_pipe   <= '0;
    end else begin
      advance_pipe <= {advance_pipe[1], issue};
      product_pipe <= {product_pipe[2:1], product0};
      first_pipe   <= {first_pipe[2:1], first0};
      dump_pipe    <= {dump_pipe[6:1], dump0};
      clear_pipe   <= {clear_pipe[1], clear0};
      zero_pipe    <= {zero_pipe[1], issue & b_addr[9]};
      last_pipe    <= {last_pipe[7:1], last0};
      basis_pipe   <= {basis_pipe[1], basis0};
    end
  end

  assign window_advance = advance_pipe[2];
  assign window_clear   = clear_pipe[2];
  assign window_zero    = zero_pipe[2];
  assign select_load    = first_pipe[2];
  assign basis_in_valid = basis_pipe[2];
  assign lane_valid     = product_pipe[3];
  assign lane_first     = first_pipe[3];
  assign lane_dump      = dump_pipe[3];
  assign lane_flush     = last_pipe[7];
  assign write_start    = dump_pipe[7] | last_pipe[8];

  // dump writer
  assign write_passes  = in_align ? 8'(ALIGN_PASSES) : 8'(BUILD_PASSES);
  assign remaining     = (in_align ? 8'(LAG_END) : 8'(LAG_WORD)) - write_base;
  assign lanes_in_pass = (remaining >= 8'(LANES)) ? 3'(LANES) : remaining[2:0];

  always_comb begin
    convert_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (feed_index == 3'(2 * l)) begin
        convert_data = lane_dump_re[40*l +: 40];
      end
      if (feed_index == 3'(2 * l + 1)) begin
        convert_data = lane_dump_im[40*l +: 40];
      end
    end
  end

  assign convert_valid = feed_active;
  assign writer_word   = converted_valid & result_index[0];
  assign writer_last   = writer_word & (result_index == slot_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active  <= 1'b0;
      feed_index   <= '0;
      slot_last    <= '0;
      result_index <= '0;
      real_hold    <= '0;
    end else begin
      if (write_start) begin
        feed_active <= 1'b1;
        feed_index  <= '0;
        slot_last   <= 3'(2 * lanes_in_pass - 1);
      end else if (feed_active) begin
        feed_index <= feed_index + 3'd1;
        if (feed_index == slot_last) begin
          feed_active <= 1'b0;
        end
      end

      if (converted_valid) begin
        if (!result_index[0]) begin
          real_hold <= converted_data;
        end
        result_index <= writer_last ? 3'd0 : result_index + 3'd1;
      end
    end
  end

  // matrix memory, the solver's between its start and done
  always_comb begin
    if ((state == SEARCH) | (state == SOLVE)) begin
      mat_en    = solver_mem_en;
      mat_we    = solver_mem_we;
      mat_addr  = solver_mem_addr;
      mat_wdata = solver_mem_wdata;
    end else begin
      mat_en    = writer_word;
      mat_we    = 1'b1;
      mat_addr  = write_base + 8'(result_index[2:1]);
      mat_wdata = {converted_data, real_hold};
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      count        <= '0;
      pass         <= '0;
      base         <= '0;
      b_addr       <= '0;
      tx_count     <= '0;
      first_pass   <= 1'b0;
      lag          <= '0;
      row_last     <= '0;
      in_align     <= 1'b0;
      write_pass   <= '0;
      write_base   <= '0;
      build_count  <= '0;
      finish_count <= '0;
      packet_seen  <= 1'b0;
      capture_open <= 1'b0;
      lag_start    <= 1'b0;
      solve_start  <= 1'b0;
      core_ready   <= 1'b0;
      core_done    <= 1'b0;
    end else begin
      capture_open <= 1'b0;
      lag_start    <= 1'b0;
      solve_start  <= 1'b0;

      if (writer_last) begin
        write_pass <= write_pass + 8'd1;
        write_base <= write_base + 8'(LANES);
      end

      if (packet_done) begin
        packet_seen <= 1'b1;
      end

      if ((state == BUILD) | ((state == BUILD_TAIL) & (write_pass != write_passes))) begin
        build_count <= build_count + 24'd1;
      end

      case (state)
        IDLE: begin
          core_ready <= 1'b1;
          if (core_start & core_ready) begin
            state        <= OPEN;
            capture_open <= 1'b1;
            core_ready   <= 1'b0;
            core_done    <= 1'b0;
          end
        end

        OPEN: begin
          state <= CAPTURE;
        end

        // alignment starts with B1 read LANES - 1 cycles ahead of TX
        CAPTURE: begin
          if (capture_done) begin
            state      <= ALIGN;
            count      <= '0;
            pass       <= '0;
            base       <= '0;
            b_addr     <= '0;
            tx_count   <= 10'(-(LANES - 1));
            first_pass <= 1'b1;
            in_align   <= 1'b1;
            write_pass <= '0;
            write_base <= 8'(LAG_WORD);
          end
        end

        ALIGN: begin
          count    <= count + 10'd1;
          b_addr   <= b_addr + 10'd1;
          tx_count <= tx_count + 10'd1;
          if (pass_done) begin
            count      <= '0;
            pass       <= pass + 8'd1;
            base       <= base + 8'(LANES);
            b_addr     <= 10'(base + 8'(LANES));
            tx_count   <= 10'(-(LANES - 1));
            first_pass <= 1'b0;
            if (last_pass) begin
              state <= ALIGN_TAIL;
            end
          end
        end

        ALIGN_TAIL: begin
          if (write_pass == write_passes) begin
            state     <= SEARCH;
            lag_start <= 1'b1;
          end
        end

        SEARCH: begin
          if (solver_done) begin
            lag   <= solver_lag;
            state <= BASIS;
            count <= '0;
          end
        end

        // one B1 read every other cycle
        BASIS: begin
          count <= count + 10'd1;
          if (count == 10'd1023) begin
            state <= BASIS_TAIL;
          end
        end

        BASIS_TAIL: begin
          if (basis_count == 10'd512) begin
            state       <= BUILD;
            count       <= '0;
            pass        <= '0;
            base        <= '0;
            b_addr      <= 10'(lag);
            row_last    <= 10'd511 - 10'(lag);
            tx_count    <= '0;
            first_pass  <= 1'b1;
            in_align    <= 1'b0;
            write_pass  <= '0;
            write_base  <= '0;
            build_count <= '0;
          end
        end

        BUILD: begin
          count    <= count + 10'd1;
          b_addr   <= b_addr + 10'd1;
          tx_count <= tx_count + 10'd1;
          if (pass_done) begin
            count      <= '0;
            pass       <= pass + 8'd1;
            base       <= base + 8'(LANES);
            b_addr     <= 10'(lag);
            tx_count   <= '0;
            first_pass <= 1'b0;
            if (last_pass) begin
              state <= BUILD_TAIL;
            end
          end
        end

        BUILD_TAIL: begin
          if (write_pass == write_passes) begin
            state       <= SOLVE;
            solve_start <= 1'b1;
            packet_seen <= 1'b0;
          end
        end

        SOLVE: begin
          if (solver_done) begin
            finish_count <= '0;
            state        <= solver_singular ? FINISH : OUTPUT;
          end
        end

        OUTPUT: begin
          if (packet_seen) begin
            state        <= FINISH;
            finish_count <= '0;
          end
        end

        FINISH: begin
          finish_count <= finish_count + 5'd1;
          if (finish_count == 5'd15) begin
            core_done <= 1'b1;
          end
          if (finish_count == 5'd31) begin
            state      <= IDLE;
            core_ready <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_count <= '0;
    end else if (state == SEARCH) begin
      basis_count <= '0;
    end else if (basis_out_valid) begin
      basis_count <= basis_count + 10'd1;
    end
  end

  // Result registers, kept through rst_n, so that the ring side can still
  // copy a consistent set after a reset that follows DONE.
  assign result_load = ((state == SOLVE) & solver_done & solver_singular)
                     | ((state == OUTPUT) & packet_seen);

  dpd_clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_load),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // a load in SOLVE is a singular solve
  always_ff @(posedge result_clk) begin
    result_singular     <= (state == SOLVE);
    result_lag          <= lag;
    result_build_cycles <= build_count;
  end

endmodule
