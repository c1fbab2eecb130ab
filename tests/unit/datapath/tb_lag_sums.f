tests/unit/datapath/sg13g2_slgcp_1.v
rtl/dpd_clock_gate.sv
rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_sram_512x32.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_fma.sv
rtl/dpd_recip_seed.sv
rtl/dpd_solver.sv
rtl/dpd_int2float.sv
rtl/dpd_float_to_q214.sv
rtl/dpd_coef_out.sv
rtl/dpd_capture_port.sv
rtl/dpd_capture.sv
rtl/dpd_ring_node.sv
rtl/dpd_basis_gen.sv
rtl/dpd_regfile.sv
rtl/dpd_lane.sv
rtl/dpd_ctrl.sv
rtl/wheatear_dpd.sv
tests/unit/datapath/tb_lag_sums.sv
