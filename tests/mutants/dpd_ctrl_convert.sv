// Sequencer with its converter, the smallest unit that closes the dump writer's loop
module dpd_ctrl_convert #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ring node
  input  logic                core_start,
  output logic                core_ready,
  output logic                core_done,
  output logic                result_singular,
  output logic [4:0]          result_lag,
  output logic [23:0]         result_build_cycles,

  // capture
  output logic                capture_open,
  input  logic                capture_done,
  input  logic                capture_tx_we,
  input  logic [8:0]          capture_tx_addr,
  input  logic                capture_fb_we,
  input  logic [8:0]          capture_fb_addr,

  // sample memories
  output logic                tx_en,
  output logic                tx_we,
  output logic [8:0]          tx_addr,
  output logic                b1_en,
  output logic                b1_we,
  output logic [8:0]          b1_addr,
  output logic                basis_en,
  output logic                basis_we,
  output logic [8:0]          basis_addr,

  // basis generator
  output logic                basis_in_valid,
  input  logic                basis_out_valid,

  // register file
  output logic                window_advance,
  output logic                window_clear,
  output logic                window_zero,
  output logic                select_load,
  output logic [LANES*5-1:0]  select_a,
  output logic [LANES*5-1:0]  select_b,

  // lanes
  output logic                lane_valid,
  output logic                lane_first,
  output logic                lane_dump,
  output logic                lane_flush,
  input  logic [LANES*40-1:0] lane_dump_re,
  input  logic [LANES*40-1:0] lane_dump_im,

  // converter, seen from outside
  output logic                convert_valid,
  output logic [39:0]         convert_data,
  output logic                converted_valid,
  output logic [31:0]         converted_data,

  // solver
  output logic                lag_start,
  output logic                solve_start,
  input  logic                solver_done,
  input  logic [4:0]          solver_lag,
  input  logic                solver_singular,
  input  logic                solver_mem_en,
  input  logic                solver_mem_we,
  input  logic [7:0]          solver_mem_addr,
  input  logic [63:0]         solver_mem_wdata,

  // matrix memory
  output logic                mat_en,
  output logic                mat_we,
  output logic [7:0]          mat_addr,
  output logic [63:0]         mat_wdata,

  // coefficient output
  input  logic                packet_done
);

  dpd_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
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

  dpd_int2float u_int2float (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (convert_valid),
    .in_data   (convert_data),
    .out_valid (converted_valid),
    .out_data  (converted_data)
  );

endmodule
