# Placement reports: timing, area and a trial global route for congestion

source [file dirname [info script]]/setup.tcl
load_stage 3_place/$design
set reports $results/3_place/reports
file mkdir $reports

# Timing on placement estimates, as the repair saw it
estimate_parasitics -placement
set placed_wns [sta::worst_slack -max]
report_checks -path_delay max -group_path_count 1 -digits 3 > $reports/setup_placed.rpt

# Global route
# Congestion shows only in a real global route. The adjustments are those the
# router will get, so the overflow seen here is the one to expect.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set routable [check_routability -allow_congestion -report_file $reports/congestion.rpt]
global_route -allow_congestion -congestion_report_file $reports/overflow.rpt
estimate_parasitics -global_routing

# Timing
report_checks -path_delay max -path_group clk -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/setup_groups.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.rpt

# Area over the L-shaped core: every row site plus the SRAMs and their keep-outs
set block [odb::get_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set handle [open $reports/summary.txt w]
puts $handle "setup_wns_placed_ns [format %.3f $placed_wns]"
puts $handle "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $handle "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
puts $handle "routable $routable"
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "macro_area_um2 [format %.1f $macro_area]"
puts $handle "instances [llength [$block getInsts]]"
close $handle
