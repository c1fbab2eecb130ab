# Libraries, corners and parasitics shared by every stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set design wheatear_dpd

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/flow/1_synth/$design.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow"}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}

# The slow corner alone sets setup up to placement. The fast one joins for hold
# once the clock tree is built.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

# Repair adds no clock gate, bus holder or the platform's barred flop. The
# netlist's own slgcp gates stay where they are.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Stage databases: each stage reads the last one and leaves an .odb and a .def.
proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_sdc $::sdc
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  file mkdir [file dirname $::results/$stage]
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}
