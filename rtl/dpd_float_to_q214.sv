// binary32 to Q2.14, round to nearest even, saturating, across one register.
// The significand is aligned and the rounding decided ahead of the register,
// and the increment, sign and clamp are applied behind it, so result follows
// value by one edge of clk.
module dpd_float_to_q214 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] value,
  output logic [15:0] result
);

  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] significand;

  assign sign        = value[31];
  assign exponent    = value[30:23];
  assign significand = {1'b1, value[22:0]};

  // value * 2^14 = significand * 2^(exponent - 136)
  // From exponent 128 up the magnitude is at least 2^15 and saturates, and
  // below 112 it is under a quarter and rounds to zero. In between, the
  // exponent reads 0111xxxx and the right shift of the significand is
  // 9 + (127 - exponent), where 127 - exponent is the inverted low nibble.
  logic        saturate;
  logic        zero;
  logic [3:0]  shift;
  logic [39:0] aligned;
  logic [14:0] whole;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        overflow;

  assign saturate = exponent[7];
  assign zero     = !exponent[7] && exponent[6:4] != 3'b111;
  assign shift    = ~exponent[3:0];
  assign aligned  = {significand, 16'd0} >> shift;
  assign whole    = aligned[39:25];
  assign guard    = aligned[24];
  assign sticky   = |aligned[23:0];
  assign round_up = guard && (sticky || whole[0]);
  assign overflow = saturate || (&whole && round_up);

  // register
  logic        sign_reg;
  logic        zero_reg;
  logic        overflow_reg;
  logic [14:0] whole_reg;
  logic        round_up_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_reg     <= 1'b0;
      zero_reg     <= 1'b0;
      overflow_reg <= 1'b0;
      whole_reg    <= '0;
      round_up_reg <= 1'b0;
    end else begin
      sign_reg     <= sign;
      zero_reg     <= zero;
      overflow_reg <= overflow;
      whole_reg    <= whole;
      round_up_reg <= round_up;
    end
  end

  // increment, sign and clamp
  // A negative result -(whole + round_up) equals ~whole + (1 - round_up), so
  // one incrementer serves both signs.
  logic [15:0] signed_whole;
  logic [15:0] rounded;

  assign signed_whole = {1'b0, whole_reg} ^ {16{sign_reg}};
  assign rounded      = signed_whole + 16'(sign_reg ^ round_up_reg);

  always_comb begin
    if (zero_reg) begin
      result = 16'd0;
    end else if (overflow_reg) begin
      result = sign_reg ? 16'h8000 : 16'h7FFF;
    end else begin
      result = rounded;
    end
  end

endmodule
