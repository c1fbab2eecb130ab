tests/unit/datapath/sg13g2_slgcp_1.v
rtl/dpd_clock_gate.sv
rtl/dpd_int2float.sv
tests/unit/datapath/tb_int2float.sv
