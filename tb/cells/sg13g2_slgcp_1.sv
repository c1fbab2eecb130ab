// Clock gate for Verilator runs, which ignore the kit model's specify block
// and with it the delayed copies of CLK and GATE that drive its latch.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
