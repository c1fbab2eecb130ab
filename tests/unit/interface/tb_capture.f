tests/unit/interface/sg13g2_slgcp_1.sv
rtl/dpd_clock_gate.sv
rtl/dpd_capture_port.sv
rtl/dpd_capture.sv
tests/unit/interface/tb_capture.sv
