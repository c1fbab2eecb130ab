# Stage by stage reading of one path class in every lane, on the final database

set corners slow
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
# STAGE names an earlier database, such as 5_route/global, which is timed on
# the router's estimates
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final/$design"}]
load_stage $stage
set reports $results/final/reports
file mkdir $reports

if {$stage ne "final/$design"} {
  estimate_parasitics -global_routing
  set source "$stage, global route estimates"
} elseif {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  set spef $::env(SPEF_DIR)/slow_1p08V_125C.spef
  if {![file exists $spef]} {
    error "path detail: no slow parasitics in $::env(SPEF_DIR)"
  }
  read_spef $spef
  set source "final, sign-off parasitics"
} else {
  corner_parasitics $reports/${design}_detail
  set source "final, own extraction"
}

if {![info exists instance_prefix]} {
  set instance_prefix ""
}
set block [odb::get_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# START and END name a register bit of the lane, such as b_im_booth[15]
set start_bit $::env(START)
set end_bit $::env(END)

proc plain {name} {
  string map {\\ {}} $name
}

# A lane's registers, all of them for *, or the one whose plain name is the
# bit followed by synthesis's suffix
proc lane_registers {lane bit} {
  set stem [format {%su_lane[%d].u_lane.} $::instance_prefix $lane]
  set found {}
  foreach cell [all_registers -cells] {
    set name [plain [get_full_name $cell]]
    if {[string first $stem $name] != 0} continue
    set rest [string range $name [string length $stem] end]
    if {$bit eq "*" || $rest eq $bit || [string first "$bit\$" $rest] == 0} {
      lappend found $cell
    }
  }
  return $found
}

# Boxes, in um
proc inst_box {inst} {
  set box [$inst getBBox]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / $::dbu} }
}

proc cells_box {prefix} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [plain [$inst getName]]] == 0} {
      lappend boxes [inst_box $inst]
    }
  }
  if {![llength $boxes]} {
    error "path detail: no cells under $prefix"
  }
  list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] \
    [llength $boxes]
}

proc centre {box} {
  list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}

# Register file and lane guides as placement drew them
set report $reports/path_detail[string map {/ _} [expr {$stage eq "final/$design" ? "" : "_$stage"}]].txt
set handle [open $report w]
lassign [cells_box ${instance_prefix}u_regfile.] left bottom right top count
puts $handle [format "%s, %s, setup at the slow corner, ns and um" $design $source]
puts $handle [format "register file cells: %d in %.1f %.1f %.1f %.1f" $count $left $bottom $right $top]

set lane 0
while {[llength [lane_registers $lane *]]} {
  set registers [lane_registers $lane *]
  set xs [lmap cell $registers { lindex [centre [inst_box [$block findInst [get_full_name $cell]]]] 0 }]
  set ys [lmap cell $registers { lindex [centre [inst_box [$block findInst [get_full_name $cell]]]] 1 }]
  lassign [cells_box [format {%su_lane[%d].} $instance_prefix $lane]] l b r t n
  puts $handle [format "lane %d: %d cells in %.1f %.1f %.1f %.1f, %d registers centred at %.1f %.1f" \
    $lane $n $l $b $r $t [llength $registers] \
    [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}] \
    [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]]
  incr lane
}
set lanes $lane
if {$lanes == 0} {
  error "path detail: no lane registers found"
}

# Coupling share of some nets in a SPEF: net name to {total coupling} in pF
proc spef_coupling {spef names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set ids [dict create]
  set found [dict create]
  set handle [open $spef]
  set current ""
  set in_caps 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set ids "*$id" $name
      }
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> id total]} {
      set current [expr {[dict exists $ids $id] ? [dict get $ids $id] : ""}]
      if {$current ne ""} {
        dict set found $current [list $total 0.0]
      }
      set in_caps 0
    } elseif {$current ne ""} {
      if {[string match {\*CAP*} $line]} {
        set in_caps 1
      } elseif {[string match {\*RES*} $line] || [string match {\*END*} $line]} {
        set in_caps 0
      } elseif {$in_caps && [llength $line] == 4} {
        lassign [dict get $found $current] total coupling
        dict set found $current [list $total [expr {$coupling + [lindex $line 3]}]]
      }
    }
  }
  close $handle
  foreach name $names {
    if {![dict exists $found $name]} {
      error "path detail: net $name not in $spef"
    }
  }
  return $found
}

proc routed_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $::dbu}
}

# Each lane's path, one line a stage: cell delay at the output pin, wire delay
# at the input pin, fanout, load and routed length of the net driven, and
# where the cell sits
set paths {}
set net_names {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set from [lane_registers $lane $start_bit]
  set to [lane_registers $lane $end_bit]
  if {![llength $from] || ![llength $to]} {
    error "path detail: lane $lane has no register $start_bit or $end_bit"
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    error "path detail: no path in lane $lane"
  }
  set end [lindex $ends 0]
  set launch [get_property [get_pins -of_objects [lindex $from 0] -filter "name == CLK"] arrival_max_rise]
  set capture [get_property [get_pins -of_objects [lindex $to 0] -filter "name == CLK"] arrival_max_rise]
  set rows {}
  set previous_arrival $launch
  set previous_xy {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous_arrival}]
    set previous_arrival $arrival
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [centre [inst_box $inst]] x y
    set row [dict create pin [plain [get_full_name $pin]] master [[$inst getMaster] getName] \
      sequential [[$inst getMaster] isSequential] arrival $arrival step $step x $x y $y]
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
      set name [plain [get_full_name $net]]
      lappend net_names $name
      dict set row net $name
      dict set row fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      dict set row load [get_property $net capacitance]
      dict set row routed [routed_length [$block findNet [get_full_name $net]]]
    } elseif {[llength $previous_xy]} {
      dict set row hop [expr {abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
    }
    set previous_xy [list $x $y]
    lappend rows $row
  }
  dict set paths $lane [dict create slack [get_property $end slack] required [get_property $end required] \
    launch $launch capture $capture from [plain [get_full_name [lindex $from 0]]] \
    to [plain [get_full_name [lindex $to 0]]] rows $rows]
}

# Coupling of each driven net, from the sign-off SPEF
set coupling [dict create]
if {[info exists spef]} {
  set coupling [spef_coupling $spef $net_names]
}

dict for {lane path} $paths {
  puts $handle ""
  puts $handle [format "lane %d: slack %.3f, from %s to %s" $lane [dict get $path slack] \
    [dict get $path from] [dict get $path to]]
  puts $handle [format "lane %d: clock at the launching register %.3f, at the capturing one %.3f, required %.3f" \
    $lane [dict get $path launch] [dict get $path capture] [dict get $path required]]
  puts $handle [format "%-44s %-16s %7s %7s %7s %6s %7s %8s %8s %8s %8s %7s" \
    pin cell arrival cell_ns wire_ns fanout load_pf coupled routed_um x y hop_um]
  set totals [dict create cells 0.0 wires 0.0 heavy 0.0 routed 0.0 wire_cap 0.0 coupled 0.0]
  set xs {}
  set ys {}
  foreach row [dict get $path rows] {
    set columns [list [dict get $row pin] [dict get $row master] [format %.3f [dict get $row arrival]]]
    if {[dict exists $row net]} {
      set load [dict get $row load]
      set share -
      if {[dict exists $coupling [dict get $row net]]} {
        lassign [dict get $coupling [dict get $row net]] total coupled
        set share [format %.0f%% [expr {100.0 * $coupled / $total}]]
        dict set totals wire_cap [expr {[dict get $totals wire_cap] + $total}]
        dict set totals coupled [expr {[dict get $totals coupled] + $coupled}]
      }
      lappend columns [format %.3f [dict get $row step]] - [dict get $row fanout] [format %.4f $load] $share \
        [format %.1f [dict get $row routed]]
      dict set totals cells [expr {[dict get $totals cells] + [dict get $row step]}]
      dict set totals routed [expr {[dict get $totals routed] + [dict get $row routed]}]
      if {$load >= 0.03} {
        dict set totals heavy [expr {[dict get $totals heavy] + [dict get $row step]}]
      }
      if {![dict get $row sequential]} {
        lappend xs [dict get $row x]
        lappend ys [dict get $row y]
      }
    } else {
      lappend columns - [format %.3f [dict get $row step]] - - - -
      dict set totals wires [expr {[dict get $totals wires] + [dict get $row step]}]
    }
    lappend columns [format %.1f [dict get $row x]] [format %.1f [dict get $row y]] \
      [expr {[dict exists $row hop] ? [format %.1f [dict get $row hop]] : "-"}]
    puts $handle [format "%-44s %-16s %7s %7s %7s %6s %7s %8s %8s %8s %8s %7s" {*}$columns]
  }
  puts $handle [format "lane %d totals: cells %.3f ns, %.3f ns of it driving 0.03 pF or more, wires %.3f ns, %.1f um routed" \
    $lane [dict get $totals cells] [dict get $totals heavy] [dict get $totals wires] [dict get $totals routed]]
  if {[dict get $totals wire_cap] > 0} {
    puts $handle [format "lane %d: %.4f pF on the driven nets in the SPEF, %.0f%% of it coupling" $lane \
      [dict get $totals wire_cap] [expr {100.0 * [dict get $totals coupled] / [dict get $totals wire_cap]}]]
  }
  puts $handle [format "lane %d: the path's gates lie in %.1f %.1f %.1f %.1f" $lane \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
close $handle
puts [read [open $report]]
