// Wheatear-DPD at 125 MHz: the one-lane engine under the speed grade's own cell name,
// with the same ports, parameters and cycle counts as wheatear_dpd
module wheatear_dpd_125mhz #(
  parameter logic [7:0] NODE_ID = 8'd5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] tx_tdata,
  input  logic        tx_tvalid,
  output logic        tx_tready,
  input  logic [31:0] fb_tdata,
  input  logic        fb_tvalid,
  output logic        fb_tready,
  output logic [31:0] coef_tdata,
  output logic        coef_tvalid,
  output logic        coef_tlast,
  input  logic        coef_tready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  wheatear_dpd #(
    .LANES   (1),
    .NODE_ID (NODE_ID)
  ) u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tx_tdata       (tx_tdata),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .fb_tdata       (fb_tdata),
    .fb_tvalid      (fb_tvalid),
    .fb_tready      (fb_tready),
    .coef_tdata     (coef_tdata),
    .coef_tvalid    (coef_tvalid),
    .coef_tlast     (coef_tlast),
    .coef_tready    (coef_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
