tests/unit/solver/sg13g2_slgcp_1.sv
rtl/dpd_clock_gate.sv
rtl/dpd_fma.sv
tests/unit/solver/tb_dpd_fma.sv
