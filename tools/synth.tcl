# Synthesis with gatesyn.
# SYNTH_TOP=TOP SYNTH_PARAMETERS="NAME=VALUE.." gatesyn tools/synth.tcl OUT_DIR LANES SDC RTL_FILES..

lassign $argv out lanes sdc
set sources [lrange $argv 3 end]
file mkdir $out
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "wheatear_dpd"}]
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : "LANES=$lanes"}]

# slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# cells left to later steps
# Delay cells are for hold repair after the clock tree, scan flops for scan
# insertion, and the antenna diode for the router. The design has no latch
# and no internal three-state bus, so those cells are barred too. The
# platform bars sg13g2_dfrbp_2 and sg13g2_lgcp_1 (no test enable). The
# RTL's own sg13g2_slgcp_1 gates stay, so that cell is not barred.
set_dont_use {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_antennanp sg13g2_sighold
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_dfrbp_2 sg13g2_lgcp_1
}
unset_dont_use sg13g2_slgcp_1

set_thread_count 4

# Registers keep their names and polarity, so that the netlist pairs with
# the RTL register by register in equivalence and in sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}[concat {*}[lmap parameter $parameters { list -parameter $parameter }]] {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_netlist $out/$top.v

# summary
set cells [get_cells *]
set buffers 0
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr buffers }
}
set registers [llength [all_registers -cells]]
set macros [llength [get_cells -filter "is_memory == true || is_macro == true" *]]

set summary [open $out/report.txt w]
puts $summary "$top synthesis, LANES = $lanes, [file tail $sdc]"
puts $summary ""
puts $summary [format "%-34s %12d" "cells" [llength $cells]]
puts $summary [format "%-34s %12d" "cells without buffers and inverters" [expr {[llength $cells] - $buffers}]]
puts $summary [format "%-34s %12d" "registers" $registers]
puts $summary [format "%-34s %12d" "macros" $macros]
puts $summary [format "%-34s %12.1f" "area (um2, macros included)" $area]
puts $summary [format "%-34s %12.3f" "worst setup slack (ns, ideal)" [worst_slack -max]]
puts $summary [format "%-34s %12.3f" "total negative slack (ns)" [total_negative_slack -max]]
puts $summary ""
puts $summary "Worst paths (ideal clocks, wires by fan-out):"
puts $summary [format "%-9s %-5s  %s" "slack" "depth" "start -> end"]

# one line per path of paths.txt
set report [open $out/paths.txt r]
set endpoint ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> endpoint slack]} {
    set depth 0
  } elseif {[regexp {^Startpoint (\S+),} $line -> start]} {
  } elseif {[string match "* -> *" $line]} {
    incr depth
  } elseif {$endpoint ne "" && [string match "*slack*" $line]} {
    puts $summary [format "%-9s %-5d  %s -> %s" $slack [expr {$depth - 1}] $start $endpoint]
    set endpoint ""
  }
}
close $report
close $summary
