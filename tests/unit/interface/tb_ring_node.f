tests/unit/interface/sg13g2_slgcp_1.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sync.sv
rtl/dpd_ring_node.sv
tests/unit/interface/tb_ring_node.sv
