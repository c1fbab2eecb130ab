tests/unit/solver/sg13g2_slgcp_1.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_fma.sv
rtl/dpd_recip_seed.sv
rtl/dpd_solver.sv
tests/unit/solver/tb_dpd_solver.sv
