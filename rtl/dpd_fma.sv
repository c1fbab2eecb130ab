// Binary32 fused multiply-add, one operation a cycle, result four cycles after
// the operands. We form the exact 48-bit product and place the addend beside it
// in a 76-bit window, add or subtract once, normalize, and round to nearest even.
// An addend far above the product is pinned two bits clear of it, where the
// product can only act as a sticky bit, and an addend far below collapses into
// the sticky bit at the foot of the window.
module dpd_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // operand classes
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        any_nan;
  logic        product_sign;
  logic        product_inf;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign c_zero = (c[30:23] == 8'd0);
  assign a_inf = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign c_inf = (c[30:23] == 8'hFF) & (c[22:0] == 23'd0);
  assign product_sign = a[31] ^ b[31];
  assign product_inf = a_inf | b_inf;

  assign any_nan = ((a[30:23] == 8'hFF) & (a[22:0] != 23'd0))
                 | ((b[30:23] == 8'hFF) & (b[22:0] != 23'd0))
                 | ((c[30:23] == 8'hFF) & (c[22:0] != 23'd0))
                 | (a_inf & b_zero)
                 | (b_inf & a_zero)
                 | (product_inf & c_inf & (product_sign != c[31]));

  // special results bypass the datapath
  logic        special;
  logic [31:0] special_value;

  always_comb begin
    special = 1'b1;
    special_value = CANONICAL_NAN;
    if (any_nan) begin
      special_value = CANONICAL_NAN;
    end else if (product_inf) begin
      special_value = {product_sign, 8'hFF, 23'd0};
    end else if (c_inf) begin
      special_value = {c[31], 8'hFF, 23'd0};
    end else begin
      special = 1'b0;
    end
  end

  // exact product
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;
  logic [47:0] product;

  assign a_mant = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign c_mant = c_zero ? 24'd0 : {1'b1, c[22:0]};
  assign product = a_mant * b_mant;

  // addend alignment
  // The window exponent is kept as the biased exponent a result would have
  // with its leading one in the top bit of the window.
  logic signed [10:0] exp_sum;
  logic signed [10:0] shift_raw;
  logic               pin_addend;
  logic [6:0]         shift;
  logic signed [10:0] window_exp;
  logic [98:0]        addend_wide;
  logic [74:0]        addend;

  assign exp_sum = $signed({3'd0, a[30:23]}) + $signed({3'd0, b[30:23]});
  assign shift_raw = exp_sum - $signed({3'd0, c[30:23]}) - 11'sd100;
  assign pin_addend = ~c_zero & ((a_zero | b_zero) | shift_raw[10]);

  always_comb begin
    if (pin_addend) begin
      shift = 7'd0;
      window_exp = $signed({3'd0, c[30:23]}) + 11'sd1;
    end else begin
      shift = (shift_raw > 11'sd98) ? 7'd98 : shift_raw[6:0];
      window_exp = exp_sum - 11'sd99;
    end
  end

  assign addend_wide = {c_mant, 75'd0} >> shift;
  assign addend = {addend_wide[98:25], |addend_wide[24:0]};

  // stage 1 registers
  logic               s1_valid;
  logic               s1_clk;
  logic [47:0]        s1_product;
  logic [74:0]        s1_addend;
  logic               s1_product_sign;
  logic               s1_addend_sign;
  logic signed [10:0] s1_exp;
  logic               s1_special;
  logic [31:0]        s1_special_value;

  dpd_clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_product <= '0;
      s1_addend <= '0;
      s1_product_sign <= 1'b0;
      s1_addend_sign <= 1'b0;
      s1_exp <= '0;
      s1_special <= 1'b0;
      s1_special_value <= '0;
    end else begin
      s1_product <= product;
      s1_addend <= addend;
      s1_product_sign <= product_sign;
      s1_addend_sign <= c[31];
      s1_exp <= window_exp;
      s1_special <= special;
      s1_special_value <= special_value;
    end
  end

  // add or subtract
  logic [75:0] product_field;
  logic [75:0] addend_field;
  logic [75:0] sum;
  logic [75:0] addend_minus_product;
  logic [75:0] product_minus_addend;
  logic        subtract;
  logic [75:0] magnitude;
  logic        sum_sign;

  assign product_field = {27'd0, s1_product, 1'b0};
  assign addend_field = {1'b0, s1_addend};
  assign subtract = s1_product_sign ^ s1_addend_sign;
  assign sum = addend_field + product_field;
  assign addend_minus_product = addend_field - product_field;
  assign product_minus_addend = product_field - addend_field;

  // An exact zero sum is +0, but (-0) + (-0) keeps its sign.
  always_comb begin
    if (!subtract) begin
      magnitude = sum;
      sum_sign = s1_addend_sign;
    end else if (addend_minus_product[75]) begin
      magnitude = product_minus_addend;
      sum_sign = s1_product_sign;
    end else begin
      magnitude = addend_minus_product;
      sum_sign = (addend_minus_product == 76'd0) ? 1'b0 : s1_addend_sign;
    end
  end

  // stage 2 registers
  logic               s2_valid;
  logic               s2_clk;
  logic [75:0]        s2_magnitude;
  logic               s2_sign;
  logic signed [10:0] s2_exp;
  logic               s2_special;
  logic [31:0]        s2_special_value;

  dpd_clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_magnitude <= '0;
      s2_sign <= 1'b0;
      s2_exp <= '0;
      s2_special <= 1'b0;
      s2_special_value <= '0;
    end else begin
      s2_magnitude <= magnitude;
      s2_sign <= sum_sign;
      s2_exp <= s1_exp;
      s2_special <= s1_special;
      s2_special_value <= s1_special_value;
    end
  end

  // normalize
  logic [6:0]  leading_zeros;
  logic        magnitude_zero;
  logic [75:0] normalized;

  always_comb begin
    leading_zeros = 7'd0;
    for (int bit_index = 0; bit_index < 76; bit_index++) begin
      if (s2_magnitude[bit_index]) begin
        leading_zeros = 7'(75 - bit_index);
      end
    end
  end

  assign magnitude_zero = (s2_magnitude == 76'd0);
  assign normalized = s2_magnitude << leading_zeros;

  // stage 3 registers
  logic               s3_valid;
  logic               s3_clk;
  logic [24:0]        s3_significand;
  logic               s3_round_bit;
  logic               s3_sticky;
  logic               s3_zero;
  logic               s3_sign;
  logic signed [10:0] s3_exp;
  logic               s3_special;
  logic [31:0]        s3_special_value;

  dpd_clock_gate u_gate_s3 (
    .clk     (clk),
    .en      (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_significand <= '0;
      s3_round_bit <= 1'b0;
      s3_sticky <= 1'b0;
      s3_zero <= 1'b0;
      s3_sign <= 1'b0;
      s3_exp <= '0;
      s3_special <= 1'b0;
      s3_special_value <= '0;
    end else begin
      s3_significand <= {1'b0, normalized[75:52]};
      s3_round_bit <= normalized[51];
      s3_sticky <= |normalized[50:0];
      s3_zero <= magnitude_zero;
      s3_sign <= s2_sign;
      s3_exp <= s2_exp - $signed({4'd0, leading_zeros});
      s3_special <= s2_special;
      s3_special_value <= s2_special_value;
    end
  end

  // round and pack
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [10:0] final_exp;
  logic [31:0]        packed_value;

  assign round_up = s3_round_bit & (s3_sticky | s3_significand[0]);
  assign rounded = s3_significand + {24'd0, round_up};
  assign final_exp = rounded[24] ? (s3_exp + 11'sd1) : s3_exp;

  always_comb begin
    if (s3_special) begin
      packed_value = s3_special_value;
    end else if (s3_zero) begin
      packed_value = {s3_sign, 31'd0};
    end else if (final_exp >= 11'sd255) begin
      packed_value = {s3_sign, 8'hFF, 23'd0};
    end else if (final_exp <= 11'sd0) begin
      packed_value = {s3_sign, 31'd0};
    end else begin
      packed_value = {s3_sign, final_exp[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

  // output register
  logic result_clk;

  dpd_clock_gate u_gate_out (
    .clk     (clk),
    .en      (s3_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= packed_value;
    end
  end

  // valid pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      out_valid <= s3_valid;
    end
  end

endmodule
