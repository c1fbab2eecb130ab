# Worst setup and hold path of each class on the final database

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
# STAGE names an earlier database, such as 5_route/global, which is timed on
# the router's estimates
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final/$design"}]
load_stage $stage
set reports $results/final/reports
file mkdir $reports

# SPEF_DIR names the parasitics of a sign-off run, one SPEF a corner, which
# are read in place of our own extraction.
if {$stage ne "final/$design"} {
  estimate_parasitics -global_routing
  set source "$stage, global route estimates"
} elseif {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  foreach corner $corners {
    set spef $::env(SPEF_DIR)/[dict get $cell_corner $corner].spef
    if {![file exists $spef]} {
      error "path classes: no parasitics for the $corner corner in $::env(SPEF_DIR)"
    }
    read_spef -corner $corner $spef
  }
  set source "sign-off parasitics"
} else {
  corner_parasitics $reports/$design
  set source "own extraction"
}

# Registers and macros by the start of their plain name, with the netlist's
# escapes dropped
if {![info exists instance_prefix]} {
  set instance_prefix ""
}
set registers [all_registers -cells]
proc cells_named {pattern} {
  set found {}
  foreach cell $::registers {
    if {[string match $::instance_prefix$pattern [string map {\\ {}} [get_full_name $cell]]]} {
      lappend found $cell
    }
  }
  return $found
}
proc macros_named {pattern} {
  get_cells -filter "ref_name =~ RM_IHPSG13_*" *$pattern*
}

set lanes 0
while {[llength [cells_named [format {u_lane\[%d\].*} $lanes]]]} {
  incr lanes
}
if {$lanes == 0} {
  error "path classes: no lane registers found"
}

# Classes
# Each is a list of -from and -to arguments for report_checks.
set classes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set classes "write to operand, lane $lane" \
    [list -from [cells_named u_regfile.entry*] -to [cells_named [format {u_lane\[%d\].*} $lane]]]
  dict set classes "multiply, lane $lane" \
    [list -from [cells_named [format {u_lane\[%d\].*} $lane]] -to [cells_named [format {u_lane\[%d\].u_lane.*_high*} $lane]]]
  dict set classes "accumulate, lane $lane" \
    [list -from [cells_named [format {u_lane\[%d\].*} $lane]] -to [cells_named [format {u_lane\[%d\].u_lane.acc_*} $lane]]]
}
dict set classes "solver FMA" [list -from [cells_named u_solver.*] -to [cells_named u_solver.u_fma.*]]
dict set classes "basis products" [list -from [cells_named u_basis.*] -to [cells_named u_basis.prod*]]
dict set classes "SRAM read" [list -from [macros_named u_mem_]]
dict set classes "SRAM inputs" [list -from $registers -to [macros_named u_mem_]]
dict set classes "transmit port in" [list -from [get_ports {tx_tdata* tx_tvalid}]]
dict set classes "transmit port out" [list -to [get_ports tx_tready]]
dict set classes "feedback port in" [list -from [get_ports {fb_tdata* fb_tvalid}]]
dict set classes "feedback port out" [list -to [get_ports fb_tready]]
dict set classes "coefficient port in" [list -from [get_ports coef_tready]]
dict set classes "coefficient port out" [list -to [get_ports {coef_tdata* coef_tvalid coef_tlast}]]
dict set classes "ring port in" [list -from [get_ports {ring_in_data* ring_in_valid}]]
dict set classes "ring port out" [list -to [get_ports {ring_out_data* ring_out_valid}]]

# Worst path of a class at one side and corner: slack, start and end
proc worst {arguments side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -scene $corner -digits 3 {*}$arguments
  }
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]
      || ![regexp -line {^Endpoint: (\S+)} $text -> end]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "path classes: no $side path at $corner for $arguments"
  }
  list $slack [string map {\\ {}} $start] [string map {\\ {}} $end]
}

set report $reports/path_classes[string map {/ _} [expr {$stage eq "final/$design" ? "" : "_$stage"}]].txt
set handle [open $report w]
puts $handle "$design, $source, slack in ns: setup at slow, hold at fast and slow"
dict for {name arguments} $classes {
  lassign [worst $arguments max slow] setup setup_start setup_end
  lassign [worst $arguments min fast] hold_fast hold_start hold_end
  lassign [worst $arguments min slow] hold_slow
  puts $handle [format "%-22s setup %7.3f  hold_fast %7.3f  hold_slow %7.3f" $name $setup $hold_fast $hold_slow]
  puts $handle "  setup $setup_start -> $setup_end"
  puts $handle "  hold  $hold_start -> $hold_end"
}
close $handle
puts [read [open $report]]
