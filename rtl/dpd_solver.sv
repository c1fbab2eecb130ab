// Lag search and LDL^H solve on the matrix SRAM, with one shared FMA.
// Every solve step is an "element": a complex accumulator read from memory,
// a run of k steps of four FMAs each (the real and imaginary chains
// interleaved, so each k step takes two FMA latencies), an optional scaling
// by a real factor, and a write back. The factorization's v, D and U rows,
// the substitutions and the diagonal scaling are all elements that differ
// only in their addresses and signs, and D feeds the reciprocal sequence.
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

  localparam int FMA_LATENCY = 4;
  localparam int STEP_CYCLES = 2 * FMA_LATENCY;

  localparam logic [7:0]  P_BASE = 8'd136;
  localparam logic [7:0]  LAG_BASE = 8'd152;
  localparam logic [7:0]  V_BASE = 8'd184;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  typedef enum logic [3:0] {
    IDLE,
    LAG_READ,
    LAG_WAIT,
    HEAD,
    STEP,
    TAIL,
    RECIP,
    OUT_READ,
    OUT_WAIT,
    OUT_HOLD
  } state_t;

  typedef enum logic [2:0] {
    PH_V,
    PH_D,
    PH_E,
    PH_FWD,
    PH_SCALE,
    PH_BACK
  } phase_t;

  state_t      state;
  phase_t      phase;
  logic [4:0]  count;
  logic [3:0]  j;
  logic [3:0]  e;
  logic [3:0]  k;
  logic        first_step;

  logic [31:0] acc_re;
  logic [31:0] acc_im;
  logic [31:0] x_re;
  logic [31:0] x_im;
  logic [31:0] y_re;
  logic [31:0] y_im;
  logic [31:0] scale;
  logic [31:0] hold_re;
  logic [31:0] pivot;
  logic [31:0] x1;
  logic [31:0] best_metric;
  logic [4:0]  lag_index;

  logic        fma_valid;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_out;

  // matrix word of entry (row, col), row <= col
  function automatic logic [7:0] idx(input logic [3:0] row, input logic [3:0] col);
    logic [8:0] base;
    base = ({5'd0, row} * (9'd33 - {5'd0, row})) >> 1;
    return base[7:0] + {4'd0, col} - {4'd0, row};
  endfunction

  // element description
  logic        back;
  logic        re_only;
  logic        scale_from_memory;
  logic        scale_from_pivot;
  logic        no_steps;
  logic        last_step;
  logic [3:0]  k_last;
  logic [3:0]  fetch_k;
  logic [3:0]  fetch_e;
  logic        prefetch;
  logic        fetching;
  logic [7:0]  acc_addr;
  logic [7:0]  scale_addr;
  logic [7:0]  x_addr;
  logic [7:0]  y_addr;
  logic [7:0]  write_addr;

  assign back = (phase == PH_BACK);
  assign re_only = (phase == PH_D);
  assign scale_from_memory = (phase == PH_V) | (phase == PH_SCALE);
  assign scale_from_pivot = (phase == PH_E);

  // The next V, E or scaling element of a run is fetched during this one's
  // tail. These runs never read a word that the element before wrote.
  assign prefetch = ((phase == PH_V) & (e != j - 4'd1))
                  | ((phase == PH_E) & (e != 4'd15))
                  | ((phase == PH_SCALE) & (e != 4'd15));
  assign fetching = (state == HEAD) | ((state == TAIL) & prefetch);
  assign fetch_e = (state == TAIL) ? e + 4'd1 : e;
  assign fetch_k = (state == HEAD) ? k : (state == TAIL) ? 4'd0 : k + 4'd1;

  always_comb begin
    k_last = 4'd0;
    no_steps = 1'b1;
    acc_addr = P_BASE + {4'd0, fetch_e};
    scale_addr = idx(fetch_e, fetch_e);
    x_addr = V_BASE + {4'd0, fetch_k};
    y_addr = idx(fetch_k, fetch_e);
    write_addr = P_BASE + {4'd0, e};
    unique case (phase)
      PH_V: begin
        acc_addr = idx(fetch_e, j);
        write_addr = V_BASE + {4'd0, e};
      end
      PH_D, PH_E: begin
        k_last = j - 4'd1;
        no_steps = (j == 4'd0);
        acc_addr = idx(j, fetch_e);
        write_addr = idx(j, e);
      end
      PH_FWD: begin
        k_last = e - 4'd1;
        no_steps = (e == 4'd0);
        x_addr = idx(fetch_k, e);
        y_addr = P_BASE + {4'd0, fetch_k};
      end
      PH_BACK: begin
        k_last = 4'd15;
        no_steps = (e == 4'd15);
        x_addr = idx(e, fetch_k);
        y_addr = P_BASE + {4'd0, fetch_k};
      end
      default: begin
      end
    endcase
  end

  assign last_step = (k == k_last);

  // singular test and reciprocal seed
  logic        pivot_ok;
  logic [31:0] seed;
  logic [31:0] source_re;
  logic [31:0] source_im;

  assign source_re = no_steps ? acc_re : fma_out;
  assign source_im = no_steps ? acc_im : fma_out;

  assign pivot_ok = ~source_re[31] & (source_re[30:23] != 8'd0) & (source_re[30:23] != 8'hFF);

  dpd_recip_seed u_seed (
    .d    (pivot),
    .seed (seed)
  );

  // FMA operands

  always_comb begin
    fma_valid = 1'b0;
    fma_a = x_re;
    fma_b = y_re;
    fma_c = fma_out;
    unique case (state)
      LAG_WAIT: begin
        if (count == 5'd3) begin
          fma_valid = 1'b1;
          fma_a = x_re;
          fma_b = x_re;
          fma_c = 32'd0;
        end else if (count == 5'(3 + FMA_LATENCY)) begin
          fma_valid = 1'b1;
          fma_a = x_im;
          fma_b = x_im;
          fma_c = fma_out;
        end
      end
      STEP: begin
        if (count == 5'd0) begin
          fma_valid = 1'b1;
          fma_a = {~x_re[31], x_re[30:0]};
          fma_b = y_re;
          fma_c = first_step ? acc_re : fma_out;
        end else if (count == 5'd1) begin
          fma_valid = ~re_only;
          fma_a = {~x_re[31], x_re[30:0]};
          fma_b = y_im;
          fma_c = first_step ? acc_im : fma_out;
        end else if (count == 5'(FMA_LATENCY)) begin
          fma_valid = 1'b1;
          fma_a = {x_im[31] ^ ~back, x_im[30:0]};
          fma_b = y_im;
          fma_c = fma_out;
        end else if (count == 5'(FMA_LATENCY + 1)) begin
          fma_valid = ~re_only;
          fma_a = {x_im[31] ^ back, x_im[30:0]};
          fma_b = y_re;
          fma_c = fma_out;
        end
      end
      TAIL: begin
        if (count == 5'd0) begin
          fma_valid = scale_from_memory | scale_from_pivot;
          fma_a = source_re;
          fma_b = scale;
          fma_c = 32'd0;
        end else if (count == 5'd1) begin
          fma_valid = scale_from_memory | scale_from_pivot;
          fma_a = source_im;
          fma_b = scale;
          fma_c = 32'd0;
        end
      end
      RECIP: begin
        if (count == 5'd1) begin
          fma_valid = 1'b1;
          fma_a = {~pivot[31], pivot[30:0]};
          fma_b = seed;
          fma_c = ONE;
        end else if (count == 5'(1 + FMA_LATENCY)) begin
          fma_valid = 1'b1;
          fma_a = seed;
          fma_b = fma_out;
          fma_c = seed;
        end else if (count == 5'(1 + 2 * FMA_LATENCY)) begin
          fma_valid = 1'b1;
          fma_a = {~pivot[31], pivot[30:0]};
          fma_b = fma_out;
          fma_c = ONE;
        end else if (count == 5'(1 + 3 * FMA_LATENCY)) begin
          fma_valid = 1'b1;
          fma_a = x1;
          fma_b = fma_out;
          fma_c = x1;
        end
      end
      default: begin
      end
    endcase
  end

  dpd_fma u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (fma_valid),
    .a         (fma_a),
    .b         (fma_b),
    .c         (fma_c),
    .out_valid (),
    .result    (fma_out)
  );

  // matrix port
  logic tail_write;

  always_comb begin
    if (scale_from_memory | scale_from_pivot) begin
      tail_write = (state == TAIL) & (count == 5'(FMA_LATENCY + 1));
    end else begin
      tail_write = (state == TAIL) & (count == 5'd1) & ~re_only;
    end
  end

  always_comb begin
    mem_en = 1'b0;
    mem_we = 1'b0;
    mem_addr = acc_addr;
    mem_wdata = {fma_out, hold_re};
    unique case (state)
      LAG_READ: begin
        mem_en = 1'b1;
        mem_addr = LAG_BASE + {3'd0, lag_index};
      end
      STEP: begin
        if (count == 5'(FMA_LATENCY)) begin
          mem_en = ~last_step;
          mem_addr = x_addr;
        end else if (count == 5'(FMA_LATENCY + 1)) begin
          mem_en = ~last_step;
          mem_addr = y_addr;
        end
      end
      TAIL: begin
        mem_en = tail_write;
        mem_we = 1'b1;
        mem_addr = write_addr;
        mem_wdata = (scale_from_memory | scale_from_pivot) ? {fma_out, hold_re}
                                                           : {source_im, hold_re};
      end
      RECIP: begin
        mem_en = (count == 5'(1 + 4 * FMA_LATENCY));
        mem_we = 1'b1;
        mem_addr = idx(j, j);
        mem_wdata = {fma_out, pivot};
      end
      OUT_READ: begin
        mem_en = 1'b1;
        mem_addr = P_BASE + {4'd0, e};
      end
      default: begin
      end
    endcase

    if (fetching && count < 5'd4) begin
      mem_we = 1'b0;
      if (count == 5'd0) begin
        mem_en = 1'b1;
        mem_addr = acc_addr;
      end else if (count == 5'd1) begin
        mem_en = scale_from_memory;
        mem_addr = scale_addr;
      end else if (count == 5'd2) begin
        mem_en = ~no_steps;
        mem_addr = x_addr;
      end else if (count == 5'd3) begin
        mem_en = ~no_steps;
        mem_addr = y_addr;
      end
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= PH_V;
      count <= '0;
      j <= '0;
      e <= '0;
      k <= '0;
      first_step <= 1'b0;
      lag_index <= '0;
      done <= 1'b0;
      lag <= '0;
      singular <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      count <= count + 5'd1;
      unique case (state)
        IDLE: begin
          count <= '0;
          if (lag_start) begin
            state <= LAG_READ;
            lag_index <= '0;
          end else if (solve_start) begin
            state <= HEAD;
            singular <= 1'b0;
            phase <= PH_D;
            j <= '0;
            e <= '0;
            k <= '0;
          end
        end

        LAG_READ: begin
          state <= LAG_WAIT;
          count <= '0;
        end

        // word in at 1, products issued at 3 and 3 + latency
        LAG_WAIT: begin
          if (count == 5'(3 + 2 * FMA_LATENCY)) begin
            if (lag_index == 5'd0 || fma_out > best_metric) begin
              lag <= lag_index;
            end
            lag_index <= lag_index + 5'd1;
            if (lag_index == 5'd31) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= LAG_READ;
            end
          end
        end

        HEAD: begin
          if (count == 5'd3 && no_steps) begin
            state <= TAIL;
            count <= '0;
          end else if (count == 5'd5) begin
            state <= STEP;
            count <= '0;
            first_step <= 1'b1;
          end
        end

        STEP: begin
          if (count == 5'(STEP_CYCLES - 1)) begin
            count <= '0;
            first_step <= 1'b0;
            if (last_step) begin
              state <= TAIL;
            end else begin
              k <= k + 4'd1;
            end
          end
        end

        TAIL: begin
          if (re_only) begin
            state <= RECIP;
            count <= '0;
            if (!pivot_ok) begin
              state <= IDLE;
              singular <= 1'b1;
              done <= 1'b1;
            end
          end else if (tail_write && prefetch) begin
            state <= no_steps ? TAIL : STEP;
            count <= '0;
            first_step <= 1'b1;
            e <= e + 4'd1;
            k <= '0;
          end else if (tail_write) begin
            state <= HEAD;
            count <= '0;
            unique case (phase)
              PH_V: begin
                if (e == j - 4'd1) begin
                  phase <= PH_D;
                  e <= j;
                end else begin
                  e <= e + 4'd1;
                end
                k <= '0;
              end
              PH_E: begin
                if (e == 4'd15) begin
                  if (j == 4'd15) begin
                    phase <= PH_FWD;
                    e <= '0;
                  end else begin
                    phase <= PH_V;
                    j <= j + 4'd1;
                    e <= '0;
                  end
                end else begin
                  e <= e + 4'd1;
                end
                k <= '0;
              end
              PH_FWD: begin
                if (e == 4'd15) begin
                  phase <= PH_SCALE;
                  e <= '0;
                end else begin
                  e <= e + 4'd1;
                end
                k <= '0;
              end
              PH_SCALE: begin
                if (e == 4'd15) begin
                  phase <= PH_BACK;
                  e <= 4'd15;
                  k <= '0;
                end else begin
                  e <= e + 4'd1;
                end
              end
              default: begin
                if (e == 4'd0) begin
                  state <= OUT_READ;
                end else begin
                  e <= e - 4'd1;
                  k <= e;
                end
              end
            endcase
          end
        end

        // seed at 1, Newton FMAs every latency, (D, r) written at the end
        RECIP: begin
          if (count == 5'(1 + 4 * FMA_LATENCY)) begin
            count <= '0;
            k <= '0;
            if (j == 4'd15) begin
              state <= HEAD;
              phase <= PH_FWD;
              e <= '0;
            end else begin
              state <= HEAD;
              phase <= PH_E;
              e <= j + 4'd1;
            end
          end
        end

        OUT_READ: begin
          state <= OUT_WAIT;
          count <= '0;
        end

        OUT_WAIT: begin
          if (count == 5'd1) begin
            state <= OUT_HOLD;
            coef_valid <= 1'b1;
          end
        end

        OUT_HOLD: begin
          if (coef_ready) begin
            coef_valid <= 1'b0;
            if (e == 4'd15) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= OUT_READ;
              e <= e + 4'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
      x_re <= '0;
      x_im <= '0;
      y_re <= '0;
      y_im <= '0;
      scale <= '0;
      hold_re <= '0;
      pivot <= '0;
      x1 <= '0;
      best_metric <= '0;
      coef_re <= '0;
      coef_im <= '0;
    end else begin
      if (fetching) begin
        if (count == 5'd2) begin
          {acc_im, acc_re} <= mem_rdata;
        end
        if (count == 5'd3 && !scale_from_pivot) begin
          scale <= (phase == PH_V) ? mem_rdata[31:0] : mem_rdata[63:32];
        end
        if (count == 5'd4) begin
          {x_im, x_re} <= mem_rdata;
        end
        if (count == 5'd5) begin
          {y_im, y_re} <= mem_rdata;
        end
      end

      unique case (state)
        LAG_WAIT: begin
          if (count == 5'd1) begin
            {x_im, x_re} <= mem_rdata;
          end
          if (count == 5'(3 + 2 * FMA_LATENCY) && (lag_index == 5'd0 || fma_out > best_metric)) begin
            best_metric <= fma_out;
          end
        end
        STEP: begin
          if (count == 5'(FMA_LATENCY + 2)) begin
            {x_im, x_re} <= mem_rdata;
          end
          if (count == 5'(FMA_LATENCY + 3)) begin
            {y_im, y_re} <= mem_rdata;
          end
        end
        TAIL: begin
          if (scale_from_memory | scale_from_pivot) begin
            if (count == 5'(FMA_LATENCY)) begin
              hold_re <= fma_out;
            end
          end else if (count == 5'd0) begin
            hold_re <= source_re;
            pivot <= source_re;
          end
        end
        RECIP: begin
          if (count == 5'(1 + 2 * FMA_LATENCY)) begin
            x1 <= fma_out;
          end
          if (count == 5'(1 + 4 * FMA_LATENCY)) begin
            scale <= fma_out;
          end
        end
        OUT_WAIT: begin
          if (count == 5'd1) begin
            {coef_im, coef_re} <= mem_rdata;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
