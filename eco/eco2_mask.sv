// eco2's mask logic alone, as the ECO inserts it
module eco2_mask #(
  parameter int LANES = 1
) (
  input  logic [3:0] state,
  input  logic [7:0] base,
  output logic       tx_mask,
  output logic       b1_mask,
  output logic       b3_mask,
  output logic       b5_mask,
  output logic       b7_mask
);

  // The sequencer's state register holds BUILD as 8, the ninth of its states.
  localparam logic [3:0] BUILD = 4'd8;

  dpd_build_mask #(
    .LANES (LANES)
  ) u_build_mask (
    .build    (state == BUILD),
    .term     (base),
    .tx_mask  (tx_mask),
    .b1_mask  (b1_mask),
    .b3_mask  (b3_mask),
    .b5_mask  (b5_mask),
    .b7_mask  (b7_mask)
  );

endmodule
