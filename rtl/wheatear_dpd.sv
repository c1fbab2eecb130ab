// Wheatear-DPD adaptation engine
module wheatear_dpd #(
  parameter int         LANES   = 1,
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

  logic core_rst_n;
  logic ring_core_rst_n;

  // ring node
  logic        core_start;
  logic        core_ready;
  logic        core_done;
  logic        result_singular;
  logic [4:0]  result_lag;
  logic [23:0] result_build_cycles;

  // capture
  logic        capture_open;
  logic        capture_done;
  logic        capture_tx_we;
  logic [8:0]  capture_tx_addr;
  logic [31:0] capture_tx_wdata;
  logic        capture_fb_we;
  logic [8:0]  capture_fb_addr;
  logic [31:0] capture_fb_wdata;

  // sample memories
  logic        tx_en;
  logic        tx_we;
  logic [8:0]  tx_addr;
  logic [31:0] tx_rdata;
  logic        b1_en;
  logic        b1_we;
  logic [8:0]  b1_addr;
  logic [31:0] b1_rdata;
  logic        basis_en;
  logic        basis_we;
  logic [8:0]  basis_addr;
  logic [31:0] b3_rdata;
  logic [31:0] b5_rdata;
  logic [31:0] b7_rdata;

  // basis generator
  logic        basis_in_valid;
  logic        basis_out_valid;
  logic [31:0] basis_b3;
  logic [31:0] basis_b5;
  logic [31:0] basis_b7;

  // register file and lanes
  logic               window_advance;
  logic               window_clear;
  logic               window_zero;
  logic               select_load;
  logic [LANES*5-1:0] select_a;
  logic [LANES*5-1:0] select_b;
  logic [LANES*32-1:0] read_a;
  logic [LANES*32-1:0] read_b;
  logic               lane_valid;
  logic               lane_first;
  logic               lane_dump;
  logic               lane_flush;
  logic [LANES*40-1:0] lane_dump_re;
  logic [LANES*40-1:0] lane_dump_im;

  // converter
  logic        convert_valid;
  logic [39:0] convert_data;
  logic        converted_valid;
  logic [31:0] converted_data;

  // solver and matrix memory
  logic        lag_start;
  logic        solve_start;
  logic        solver_done;
  logic [4:0]  solver_lag;
  logic        solver_singular;
  logic        solver_mem_en;
  logic        solver_mem_we;
  logic [7:0]  solver_mem_addr;
  logic [63:0] solver_mem_wdata;
  logic        mat_en;
  logic        mat_we;
  logic [7:0]  mat_addr;
  logic [63:0] mat_wdata;
  logic [63:0] mat_rdata;

  // coefficients
  logic        coef_valid;
  logic        coef_ready;
  logic [31:0] coef_re;
  logic [31:0] coef_im;
  logic        packet_done;

  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

  // resets
  dpd_reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  dpd_reset_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_core_rst_n)
  );

  // register ring
  dpd_ring_node #(
    .NODE_ID (NODE_ID),
    .LANES   (LANES)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_core_rst_n),
    .scan_en           (scan_en),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_ready        (core_ready),
    .core_done         (core_done),
    .core_singular     (result_singular),
    .core_lag          (result_lag),
    .core_build_cycles (result_build_cycles),
    .core_start        (core_start)
  );

  // capture ports
  dpd_capture u_capture (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .open      (capture_open),
    .tx_tdata  (tx_tdata),
    .tx_tvalid (tx_tvalid),
    .tx_tready (tx_tready),
    .fb_tdata  (fb_tdata),
    .fb_tvalid (fb_tvalid),
    .fb_tready (fb_tready),
    .tx_we     (capture_tx_we),
    .tx_addr   (capture_tx_addr),
    .tx_wdata  (capture_tx_wdata),
    .fb_we     (capture_fb_we),
    .fb_addr   (capture_fb_addr),
    .fb_wdata  (capture_fb_wdata),
    .done      (capture_done)
  );

  // sequencer
  dpd_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .core_start          (core_start),
    .core_ready          (core_ready),
    .core_done           (core_done),
    .result_singular     (result_singular),
    .result_lag          (result_lag),
    .result_build_cycles (result_build_cycles),
    .capture_open        (capture_open),
    .capture_done        (capture_done),
    .capture_tx_we       (capture_tx_we),
    .capture_tx_addr     (capture_tx_addr),
    .capture_fb_we       (capture_fb_we),
    .capture_fb_addr     (capture_fb_addr),
    .tx_en               (tx_en),
    .tx_we               (tx_we),
    .tx_addr             (tx_addr),
    .b1_en               (b1_en),
    .b1_we               (b1_we),
    .b1_addr             (b1_addr),
    .basis_en            (basis_en),
    .basis_we            (basis_we),
    .basis_addr          (basis_addr),
    .basis_in_valid      (basis_in_valid),
    .basis_out_valid     (basis_out_valid),
    .window_advance      (window_advance),
    .window_clear        (window_clear),
    .window_zero         (window_zero),
    .select_load         (select_load),
    .select_a            (select_a),
    .select_b            (select_b),
    .lane_valid          (lane_valid),
    .lane_first          (lane_first),
    .lane_dump           (lane_dump),
    .lane_flush          (lane_flush),
    .lane_dump_re        (lane_dump_re),
    .lane_dump_im        (lane_dump_im),
    .convert_valid       (convert_valid),
    .convert_data        (convert_data),
    .converted_valid     (converted_valid),
    .converted_data      (converted_data),
    .lag_start           (lag_start),
    .solve_start         (solve_start),
    .solver_done         (solver_done),
    .solver_lag          (solver_lag),
    .solver_singular     (solver_singular),
    .solver_mem_en       (solver_mem_en),
    .solver_mem_we       (solver_mem_we),
    .solver_mem_addr     (solver_mem_addr),
    .solver_mem_wdata    (solver_mem_wdata),
    .mat_en              (mat_en),
    .mat_we              (mat_we),
    .mat_addr            (mat_addr),
    .mat_wdata           (mat_wdata),
    .packet_done         (packet_done)
  );

  // memories
  dpd_sram_512x32 u_mem_tx (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .en      (tx_en),
    .we      (tx_we),
    .addr    (tx_addr),
    .wdata   (capture_tx_wdata),
    .rdata   (tx_rdata)
  );

  dpd_sram_512x32 u_mem_b1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .en      (b1_en),
    .we      (b1_we),
    .addr    (b1_addr),
    .wdata   (capture_fb_wdata),
    .rdata   (b1_rdata)
  );

  dpd_sram_512x32 u_mem_b3 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .en      (basis_en),
    .we      (basis_we),
    .addr    (basis_addr),
    .wdata   (basis_b3),
    .rdata   (b3_rdata)
  );

  dpd_sram_512x32 u_mem_b5 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .en      (basis_en),
    .we      (basis_we),
    .addr    (basis_addr),
    .wdata   (basis_b5),
    .rdata   (b5_rdata)
  );

  dpd_sram_512x32 u_mem_b7 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .en      (basis_en),
    .we      (basis_we),
    .addr    (basis_addr),
    .wdata   (basis_b7),
    .rdata   (b7_rdata)
  );

  dpd_sram_256x64 u_mem_mat (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .en      (mat_en),
    .we      (mat_we),
    .addr    (mat_addr),
    .wdata   (mat_wdata),
    .rdata   (mat_rdata)
  );

  // basis generator
  dpd_basis_gen u_basis (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (basis_in_valid),
    .in_data   (b1_rdata),
    .out_valid (basis_out_valid),
    .out_b3    (basis_b3),
    .out_b5    (basis_b5),
    .out_b7    (basis_b7)
  );

  // register file
  dpd_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .advance     (window_advance),
    .clear       (window_clear),
    .zero        (window_zero),
    .tap_data    ({b7_rdata, b5_rdata, b3_rdata, b1_rdata}),
    .target_data (tx_rdata),
    .select_load (select_load),
    .select_a    (select_a),
    .select_b    (select_b),
    .read_a      (read_a),
    .read_b      (read_b)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    dpd_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .a_data       (read_a[32*l +: 32]),
      .b_data       (read_b[32*l +: 32]),
      .sample_valid (lane_valid),
      .sample_first (lane_first),
      .sample_dump  (lane_dump),
      .flush        (lane_flush),
      .dump_re      (lane_dump_re[40*l +: 40]),
      .dump_im      (lane_dump_im[40*l +: 40])
    );
  end

  // converter
  dpd_int2float u_int2float (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (convert_valid),
    .in_data   (convert_data),
    .out_valid (converted_valid),
    .out_data  (converted_data)
  );

  // solver
  dpd_solver u_solver (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lag_start   (lag_start),
    .solve_start (solve_start),
    .done        (solver_done),
    .lag         (solver_lag),
    .singular    (solver_singular),
    .mem_en      (solver_mem_en),
    .mem_we      (solver_mem_we),
    .mem_addr    (solver_mem_addr),
    .mem_wdata   (solver_mem_wdata),
    .mem_rdata   (mat_rdata),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_re     (coef_re),
    .coef_im     (coef_im)
  );

  // coefficient output
  dpd_coef_out u_coef_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (coef_valid),
    .in_ready    (coef_ready),
    .in_re       (coef_re),
    .in_im       (coef_im),
    .coef_tdata  (coef_tdata),
    .coef_tvalid (coef_tvalid),
    .coef_tlast  (coef_tlast),
    .coef_tready (coef_tready),
    .packet_done (packet_done)
  );

endmodule
