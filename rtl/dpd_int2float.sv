// 40-bit signed integer to binary32, round to nearest even, three-cycle latency.
// Stage 1 takes the magnitude, stage 2 normalizes it, and stage 3 rounds and packs.
// Zero gives +0, and every 40-bit value is in range, so there is no overflow case.
module dpd_int2float (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  logic        valid1;
  logic        valid2;
  logic        busy;
  logic        gclk;

  logic        sign1;
  logic [39:0] magnitude1;

  logic        sign2;
  logic        zero2;
  logic [7:0]  exponent2;
  logic [39:0] normal2;

  logic [5:0]  lead;
  logic [39:0] shifted;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  assign busy = in_valid | valid1 | valid2;

  dpd_clock_gate u_gate (
    .clk     (clk),
    .en      (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1    <= in_valid;
      valid2    <= valid1;
      out_valid <= valid2;
    end
  end

  // magnitude
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sign1      <= 1'b0;
      magnitude1 <= '0;
    end else begin
      sign1      <= in_data[39];
      magnitude1 <= in_data[39] ? 40'(-in_data) : in_data;
    end
  end

  // leading one
  always_comb begin
    lead = 6'd0;
    for (int k = 0; k < 40; k++) begin
      if (magnitude1[k]) begin
        lead = 6'(39 - k);
      end
    end
  end

  assign shifted = magnitude1 << lead;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sign2     <= 1'b0;
      zero2     <= 1'b1;
      exponent2 <= '0;
      normal2   <= '0;
    end else begin
      sign2     <= sign1;
      zero2     <= ~(|magnitude1);
      exponent2 <= 8'(127 + 39) - 8'(lead);
      normal2   <= shifted;
    end
  end

  // round to nearest even and pack
  assign kept     = normal2[39:16];
  assign guard    = normal2[15];
  assign sticky   = |normal2[14:0];
  assign round_up = guard & (sticky | kept[0]);
  assign rounded  = {1'b0, kept} + 25'(round_up);
  assign exponent = exponent2 + 8'(rounded[24]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (zero2) begin
      out_data <= '0;
    end else begin
      out_data <= {sign2, exponent, rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

endmodule
