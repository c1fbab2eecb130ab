// One capture slave: 512 beats after open, beat n written to address n
module dpd_capture_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  output logic        we,
  output logic [8:0]  addr,
  output logic [31:0] wdata,
  output logic        full
);

  // The count starts at 512 so that the port is closed out of reset.
  logic [9:0] count;
  logic       take;
  logic       last;

  assign take = tvalid && tready;
  assign last = count == 10'd511;
  assign full = count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= 10'd512;
      tready <= 1'b0;
      we     <= 1'b0;
    end else begin
      if (open) begin
        count  <= '0;
        tready <= 1'b1;
      end else if (take) begin
        count  <= count + 10'd1;
        tready <= !last;
      end
      we <= take;
    end
  end

  // beat and its address, loaded at the pins
  logic beat_clk;

  dpd_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata <= '0;
      addr  <= '0;
    end else begin
      wdata <= tdata;
      addr  <= count[8:0];
    end
  end

endmodule
