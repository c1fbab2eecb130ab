// Basis window and target beside the lanes, in flops.
// Entry 4 * order_index + tap holds one tap of one order and entry 16 the target.
// Each advance writes tap 0 of every order and the target and shifts taps 1 to
// 3, and a clear on the same advance zeroes the older taps. Every lane has an a
// and a b read port, with one-hot selects registered once a pass, so that the
// path from an entry to a lane operand register is a single AND-OR level.
module dpd_regfile #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 clear,
  input  logic                 zero,
  input  logic [127:0]         tap_data,
  input  logic [31:0]          target_data,
  input  logic                 select_load,
  input  logic [LANES*5-1:0]   select_a,
  input  logic [LANES*5-1:0]   select_b,
  output logic [LANES*32-1:0]  read_a,
  output logic [LANES*32-1:0]  read_b
);

  localparam int ENTRIES = 17;

  logic [31:0]         entry [ENTRIES];
  logic [ENTRIES-1:0]  onehot_a [LANES];
  logic [ENTRIES-1:0]  onehot_b [LANES];
  logic                window_clk;
  logic                select_clk;

  // window
  dpd_clock_gate u_window_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry[e] <= '0;
      end
    end else begin
      for (int order = 0; order < 4; order++) begin
        entry[4*order] <= zero ? 32'd0 : tap_data[32*order +: 32];
        for (int tap = 1; tap < 4; tap++) begin
          entry[4*order+tap] <= clear ? 32'd0 : entry[4*order+tap-1];
        end
      end
      entry[16] <= target_data;
    end
  end

  // read selects
  dpd_clock_gate u_select_gate (
    .clk     (clk),
    .en      (select_load),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        onehot_a[l] <= '0;
        onehot_b[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          onehot_a[l][e] <= (select_a[5*l +: 5] == 5'(e));
          onehot_b[l][e] <= (select_b[5*l +: 5] == 5'(e));
        end
      end
    end
  end

  // read ports
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_a[32*l +: 32] = '0;
      read_b[32*l +: 32] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        read_a[32*l +: 32] = read_a[32*l +: 32] | ({32{onehot_a[l][e]}} & entry[e]);
        read_b[32*l +: 32] = read_b[32*l +: 32] | ({32{onehot_b[l][e]}} & entry[e]);
      end
    end
  end

endmodule
