// Basis generator for orders 3, 5 and 7.
// Takes one feedback sample every two cycles (samples must be an even number of
// cycles apart) and returns y*abs(y)^2, y*abs(y)^4 and y*abs(y)^6 ten cycles after
// the sample, in the same order. Five multipliers are shared between two groups
// of products that fall in alternate cycles: the squares and the order-3 products
// in one, the order-5 and order-7 products in the other.
module dpd_basis_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_b3,
  output logic [31:0] out_b5,
  output logic [31:0] out_b7
);

  // stage valids, stage k holds the sample that arrived k cycles ago
  logic [9:1]  valid;
  logic        busy;
  logic        gclk;

  logic signed [15:0] i_pipe [1:7];
  logic signed [15:0] q_pipe [1:7];
  logic        [16:0] m2_pipe [3:5];
  logic        [17:0] m4;
  logic signed [15:0] b3_i [5:9];
  logic signed [15:0] b3_q [5:9];
  logic signed [15:0] b5_i [8:9];
  logic signed [15:0] b5_q [8:9];

  // multiplier operands and products
  logic signed [18:0] op0_a;
  logic signed [17:0] op0_b;
  logic signed [15:0] op1_a;
  logic signed [18:0] op1_b;
  logic signed [18:0] op2_a;
  logic signed [18:0] op2_b;
  logic signed [15:0] op3_a;
  logic signed [19:0] op3_b;
  logic signed [15:0] op4_a;
  logic signed [19:0] op4_b;
  logic signed [36:0] prod0;
  logic signed [34:0] prod1;
  logic signed [37:0] prod2;
  logic signed [35:0] prod3;
  logic signed [35:0] prod4;

  logic        [16:0] m2_next;
  logic        [17:0] m4_next;
  logic        [18:0] m6_next;
  logic        [32:0] squares;

  // one product of a sample component and a power, rounded and clamped
  function automatic logic signed [15:0] round_sat(input logic signed [37:0] product);
    logic signed [37:0] shifted;
    shifted = (product + 38'sd16384) >>> 15;
    if (shifted > 38'sd32767) begin
      round_sat = 16'sh7fff;
    end else if (shifted < -38'sd32768) begin
      round_sat = 16'sh8000;
    end else begin
      round_sat = shifted[15:0];
    end
  endfunction

  // pipeline enable
  assign busy = in_valid | (|valid);

  dpd_clock_gate u_gate (
    .clk     (clk),
    .en      (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:1], in_valid};
    end
  end

  // powers of the magnitude
  assign squares = prod0[32:0] + prod1[32:0];
  assign m2_next = 17'((squares + 33'd16384) >> 15);
  assign m4_next = 18'((prod2[33:0] + 34'd16384) >> 15);
  assign m6_next = 19'((prod0[35:0] + 36'd16384) >> 15);

  // sample and power pipelines
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 7; k++) begin
        i_pipe[k] <= '0;
        q_pipe[k] <= '0;
      end
      for (int k = 3; k <= 5; k++) begin
        m2_pipe[k] <= '0;
      end
      m4 <= '0;
      for (int k = 5; k <= 9; k++) begin
        b3_i[k] <= '0;
        b3_q[k] <= '0;
      end
      for (int k = 8; k <= 9; k++) begin
        b5_i[k] <= '0;
        b5_q[k] <= '0;
      end
    end else begin
      i_pipe[1] <= in_data[15:0];
      q_pipe[1] <= in_data[31:16];
      for (int k = 2; k <= 7; k++) begin
        i_pipe[k] <= i_pipe[k-1];
        q_pipe[k] <= q_pipe[k-1];
      end

      m2_pipe[3] <= m2_next;
      m2_pipe[4] <= m2_pipe[3];
      m2_pipe[5] <= m2_pipe[4];

      m4 <= m4_next;
      b3_i[5] <= round_sat(38'(prod3));
      b3_q[5] <= round_sat(38'(prod4));
      for (int k = 6; k <= 9; k++) begin
        b3_i[k] <= b3_i[k-1];
        b3_q[k] <= b3_q[k-1];
      end

      b5_i[8] <= round_sat(38'(prod1));
      b5_q[8] <= round_sat(38'(prod2));
      b5_i[9] <= b5_i[8];
      b5_q[9] <= b5_q[8];
    end
  end

  // Operand selection. The squares and the order-3 products are loaded for
  // samples at stages 0 and 2, the order-5 and order-7 products for samples at
  // stages 5 and 7. With samples an even number of cycles apart, the two
  // groups never meet in one cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      op0_a <= '0;
      op0_b <= '0;
      op1_a <= '0;
      op1_b <= '0;
      op2_a <= '0;
      op2_b <= '0;
      op3_a <= '0;
      op3_b <= '0;
      op4_a <= '0;
      op4_b <= '0;
    end else begin
      if (valid[5]) begin
        op0_a <= $signed({1'b0, m4});
        op0_b <= $signed({1'b0, m2_pipe[5]});
        op1_a <= i_pipe[5];
        op1_b <= $signed({1'b0, m4});
        op2_a <= 19'(q_pipe[5]);
        op2_b <= $signed({1'b0, m4});
      end else begin
        op0_a <= 19'($signed(in_data[15:0]));
        op0_b <= 18'($signed(in_data[15:0]));
        op1_a <= in_data[31:16];
        op1_b <= 19'($signed(in_data[31:16]));
        op2_a <= $signed({2'b00, m2_next});
        op2_b <= $signed({2'b00, m2_next});
      end

      if (valid[7]) begin
        op3_a <= i_pipe[7];
        op3_b <= $signed({1'b0, m6_next});
        op4_a <= q_pipe[7];
        op4_b <= $signed({1'b0, m6_next});
      end else begin
        op3_a <= i_pipe[2];
        op3_b <= $signed({3'b000, m2_next});
        op4_a <= q_pipe[2];
        op4_b <= $signed({3'b000, m2_next});
      end
    end
  end

  // multipliers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod0 <= '0;
      prod1 <= '0;
      prod2 <= '0;
      prod3 <= '0;
      prod4 <= '0;
    end else begin
      prod0 <= op0_a * op0_b;
      prod1 <= op1_a * op1_b;
      prod2 <= op2_a * op2_b;
      prod3 <= op3_a * op3_b;
      prod4 <= op4_a * op4_b;
    end
  end

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[9];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_b3 <= '0;
      out_b5 <= '0;
      out_b7 <= '0;
    end else begin
      out_b3 <= {b3_q[9], b3_i[9]};
      out_b5 <= {b5_q[9], b5_i[9]};
      out_b7 <= {round_sat(38'(prod4)), round_sat(38'(prod3))};
    end
  end

endmodule
