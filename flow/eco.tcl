# ECO on the routed database: last setup, hold, slew and load repairs

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 5_route/$design

set block [odb::get_block]
set reports $results/6_eco/reports
file mkdir $reports

# Parasitics
# ECO_SPEF names the parasitics folder of a sign-off run on the routed
# stage's DEF, with one SPEF for each corner. Without it the routes are
# extracted here, which reads setup about 0.06 ns worse than sign-off.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach corner $corners {
    set spef $::env(ECO_SPEF)/[dict get $cell_corner $corner].spef
    if {![file exists $spef]} {
      error "eco: no parasitics for the $corner corner in $::env(ECO_SPEF)"
    }
    read_spef -corner $corner $spef
  }
} else {
  corner_parasitics $reports/$design
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source [file dirname [info script]]/eco_routes.tcl

# Repair
set before [net_pins]
set masters [instance_masters]
remove_fillers
global_route -start_incremental
if {[llength [info procs clock_trim]]} {
  clock_trim $reports
}
repair_design
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.1
if {[llength [info procs pin_trim]]} {
  pin_trim $reports 1
}
place_changes $masters
route_changes $before $reports

save_stage 6_eco/$design
report_routed $reports

# Later pin trims
# Each round's new routes move a pin's figures by up to 0.05 ns, so a design
# that trims its pins trims them twice more, each time on the extracted
# routes of the round before.
if {[llength [info procs pin_trim]]} {
  foreach round {2 3} {
    set before [net_pins]
    set masters [instance_masters]
    remove_fillers
    global_route -start_incremental
    pin_trim $reports $round
    place_changes $masters
    route_changes $before $reports
    save_stage 6_eco/$design
    report_routed $reports
  }
}
