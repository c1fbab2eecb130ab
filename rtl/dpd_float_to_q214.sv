// binary32 to Q2.14, round to nearest even, saturating
module dpd_float_to_q214 (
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
  // From exponent 136 up the magnitude is at least 2^23 and saturates, and
  // below 112 it is under a quarter and rounds to zero.
  logic        saturate;
  logic        zero;
  logic [4:0]  shift;
  logic [47:0] aligned;
  logic [23:0] whole;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] magnitude;
  logic        overflow;

  assign saturate = exponent >= 8'd136;
  assign zero     = exponent < 8'd112;
  assign shift    = 5'(8'd136 - exponent);
  assign aligned  = {significand, 24'd0} >> shift;
  assign whole    = aligned[47:24];
  assign guard    = aligned[23];
  assign sticky   = |aligned[22:0];
  assign round_up = guard && (sticky || whole[0]);
  assign magnitude = whole + 24'(round_up);
  assign overflow  = saturate || |magnitude[23:15];

  always_comb begin
    if (zero) begin
      result = 16'd0;
    end else if (overflow) begin
      result = sign ? 16'h8000 : 16'h7FFF;
    end else if (sign) begin
      result = 16'(-magnitude[15:0]);
    end else begin
      result = magnitude[15:0];
    end
  end

endmodule
