// Reset synchronizer. Both the assertion and the release are taken through two
// flops, so that every register of the domain, the port registers included,
// changes only after a clock edge. test_mode hands the reset straight to scan.
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  assign rst_sync_n = test_mode ? rst_n : held;

endmodule
