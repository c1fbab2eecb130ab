// Capture ports. After open each AXI4-Stream slave takes exactly 512 beats and
// writes beat n to address n of its SRAM one cycle after the beat. tready is a
// register, computed from the beat count and the incoming tvalid, so it drops
// right after the 512th beat and is otherwise high for the whole capture.
module dpd_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic [31:0] tx_tdata,
  input  logic        tx_tvalid,
  output logic        tx_tready,
  input  logic [31:0] fb_tdata,
  input  logic        fb_tvalid,
  output logic        fb_tready,
  output logic        tx_we,
  output logic [8:0]  tx_addr,
  output logic [31:0] tx_wdata,
  output logic        fb_we,
  output logic [8:0]  fb_addr,
  output logic [31:0] fb_wdata,
  output logic        done
);

  logic tx_full;
  logic fb_full;

  dpd_capture_port u_tx (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .open    (open),
    .tdata   (tx_tdata),
    .tvalid  (tx_tvalid),
    .tready  (tx_tready),
    .we      (tx_we),
    .addr    (tx_addr),
    .wdata   (tx_wdata),
    .full    (tx_full)
  );

  dpd_capture_port u_fb (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .open    (open),
    .tdata   (fb_tdata),
    .tvalid  (fb_tvalid),
    .tready  (fb_tready),
    .we      (fb_we),
    .addr    (fb_addr),
    .wdata   (fb_wdata),
    .full    (fb_full)
  );

  // both ports written
  logic pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      done    <= 1'b0;
    end else begin
      if (open) begin
        pending <= 1'b1;
        done    <= 1'b0;
      end else if (pending && tx_full && fb_full && !tx_we && !fb_we) begin
        pending <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

endmodule
