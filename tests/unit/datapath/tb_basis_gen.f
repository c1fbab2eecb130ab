tests/unit/datapath/sg13g2_slgcp_1.v
rtl/dpd_clock_gate.sv
rtl/dpd_basis_gen.sv
tests/unit/datapath/tb_basis_gen.sv
