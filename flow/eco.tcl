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

# Pins and places of every net, to find the ones that the repair touches
proc net_pins {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc instance_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Only new and resized cells move: the rest are locked while the new ones
# are legalized, and placed again after. Nets whose pins changed or moved
# lose their wires and are routed again, and the fill goes back.
proc route_changes {before masters reports} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set after [net_pins]
  set touched 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: $touched nets touched"
  global_route -end_incremental

  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $reports/route_drc.rpt -droute_time_limit 3600 -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}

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
route_changes $before $masters $reports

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
    route_changes $before $masters $reports
    save_stage 6_eco/$design
    report_routed $reports
  }
}
