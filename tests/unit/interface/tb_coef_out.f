tests/unit/interface/sg13g2_slgcp_1.sv
rtl/dpd_clock_gate.sv
rtl/dpd_float_to_q214.sv
rtl/dpd_coef_out.sv
tests/unit/interface/tb_coef_out.sv
