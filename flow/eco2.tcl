# Power recovery ECO eco2 on a released routed database

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_routes.tcl

set eco $::env(ECO_DIR)
set reports $eco/reports
set steps $eco/steps
file mkdir $reports $steps $eco/final
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set and_cell sg13g2_and2_1
set memories {tx b1 b3 b5 b7}
# the engine's instances, under the top's own prefix in the derivative and the grade
set prefix [expr {[info exists instance_prefix] ? $instance_prefix : ""}]
# the wrapper pins that a memory's enable reaches
set enable_pins {u_macro/A_MEN u_macro/A_REN u_macro/A_WEN read_pending/D}

load_stage final/$design
set block [odb::get_block]
set dbu [$block getDbUnitsPerMicron]

proc save_step {name} {
  write_db $::steps/$name.odb
}

# Instances by their netlist names, which the database keeps escaped
proc find_instance {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "$::prefix$name"} {
      return $inst
    }
  }
  error "eco2: no instance $name"
}

proc registers {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$::prefix$name\$_" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc find_register {name} {
  set found [registers $name]
  if {[llength $found] != 1} {
    error "eco2: [llength $found] registers named $::prefix$name"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Slack of the paths to a set of pins, setup and hold at each corner
proc path_slacks {label pins file} {
  set handle [open $file a]
  foreach corner $::corners {
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -to $pins -path_delay $side -scene $corner -group_path_count 1]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts $handle [format "%-34s %-5s %-4s %s" $label $name $corner $slack]
      if {[llength $paths]} {
        with_output_to_variable text { report_checks -to $pins -path_delay $side -scene $corner -digits 3 -fields {fanout cap slew} }
        puts $::path_handle "$label, $name, $corner corner\n$text"
      }
    }
  }
  close $handle
}

# Worst setup slack of the whole block at the slow corner
proc block_setup_slack {} {
  set paths [find_timing_paths -path_delay max -scene slow -group_path_count 1]
  if {![llength $paths]} {
    error "eco2: no setup path at the slow corner"
  }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# Start: the base extracted, its worst setup slack, and the select logic's own paths
corner_parasitics $reports/base
set path_handle [open $reports/paths.txt w]
set base_setup [block_setup_slack]
set select_pins {}
for {set bit 0} {[llength [registers u_ctrl.select_a\[$bit\]]]} {incr bit} {
  foreach select {select_a select_b} {
    lappend select_pins [get_pins -of_objects [get_cells [[find_register u_ctrl.$select\[$bit\]] getName]] -filter "name == D"]
  }
}
file delete $reports/slacks.txt
path_slacks "select registers, base" $select_pins $reports/slacks.txt
set enable_targets {}
foreach memory $memories {
  foreach pin $enable_pins {
    lassign [split $pin /] cell port
    set inst [expr {$cell eq "read_pending" ? [find_register u_mem_$memory.read_pending] : [find_instance u_mem_$memory.$cell]}]
    lappend enable_targets [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $port"]
  }
}
path_slacks "memory enable pins, base" $enable_targets $reports/slacks.txt

# Mask logic
# The mask module's netlist is copied in cell by cell. Its inputs are the
# outputs of the state register and of the pass's first term (base).
set handle [open $::env(MASK_NETLIST)]
set text [read $handle]
close $handle
set module_cells [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
if {![llength $module_cells]} {
  error "eco2: no cells in $::env(MASK_NETLIST)"
}
if {[regexp {\massign\M} $text]} {
  error "eco2: $::env(MASK_NETLIST) has an assignment, which the copy does not take"
}

# Synthesis removes a register that never leaves its reset value of 0 (at
# two lanes the pass's first term is even, so base[0] may go). Such an input
# is tied low.
set inputs {}
set tied {}
foreach {- width port} [regexp -all -inline -line {^\s*input\s+\[(\d+):0\]\s+(\w+)\s*;} $text] {
  for {set bit 0} {$bit <= $width} {incr bit} {
    set found [registers u_ctrl.$port\[$bit\]]
    if {[llength $found] > 1} {
      error "eco2: [llength $found] registers named $prefix\u_ctrl.$port\[$bit\]"
    }
    if {[llength $found]} {
      dict set inputs $port\[$bit\] [pin_net [lindex $found 0] Q]
    } else {
      lappend tied $port\[$bit\]
    }
  }
}
if {![dict exists $inputs state\[3\]] || ![dict exists $inputs base\[7\]]} {
  error "eco2: the mask logic's inputs state\[3:0\] and base\[7:0\] were not found in $::env(MASK_NETLIST)"
}

proc module_net {name} {
  if {[dict exists $::inputs $name]} {
    return [dict get $::inputs $name]
  }
  if {$name in $::tied} {
    set net [$::block findNet eco2_tie_low]
    if {$net eq "NULL"} {
      set tie [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_tielo] eco2_mask_tie_low]
      set net [odb::dbNet_create $::block eco2_tie_low]
      [$tie findITerm L_LO] connect $net
      lappend ::added $tie
      puts "eco2: $name has no register, and is tied low"
    }
    return $net
  }
  set net_name eco2_[regsub -all {[^A-Za-z0-9]+} $name _]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  return $net
}

set before [net_pins]
set masters [instance_masters]
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} continue
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

set added {}
foreach {- master name pins} $module_cells {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco2_mask[string trim $name _]]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
    [$inst findITerm $pin] connect [module_net $net]
  }
  lappend added $inst
}

# Input buffers
# The base register's outputs already drive the library's fanout limit, so
# each input of the mask logic comes through a buffer beside its register.
# The buffer also takes the register's scan-chain load (SCD), so that the
# register drives no more pins than before.
set fanout_limit 8
set input_buffer sg13g2_buf_2
dict for {name net} $inputs {
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $input_buffer] eco2_input_$suffix]
  set buffered [odb::dbNet_create $block eco2_input_${suffix}_buffered]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[string match eco2_mask* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] eq "SCD"} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lappend added $buffer
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  if {$loads > $fanout_limit} {
    error "eco2: $name drives $loads pins with its buffer, over the limit of $fanout_limit"
  }
}

# Enable gates
# Each net that a memory's enable pins share gets its own AND gate with that
# memory's mask, so that B3, B5 and B7, which share their enable nets, are
# split apart. A mask crosses up to 1,200 um of the memory strip to its
# gates, so it gets a buffer beside the mask logic.
set gates {}
set mask_buffer sg13g2_buf_4
foreach memory $memories {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $mask_buffer] eco2_mask_buffer_$memory]
  set mask [odb::dbNet_create $block eco2_${memory}_mask_far]
  [$buffer findITerm A] connect [module_net ${memory}_mask]
  [$buffer findITerm X] connect $mask
  lappend added $buffer
  set groups {}
  foreach pin $enable_pins {
    lassign [split $pin /] cell port
    set inst [expr {$cell eq "read_pending" ? [find_register u_mem_$memory.read_pending] : [find_instance u_mem_$memory.$cell]}]
    set iterm [$inst findITerm $port]
    dict lappend groups [[pin_net $inst $port] getName] $iterm
  }
  set index 0
  dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $and_cell] eco2_enable_${memory}_$index]
    set out [odb::dbNet_create $block eco2_enable_${memory}_${index}_out]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $mask
    [$gate findITerm X] connect $out
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
    lappend gates [list $gate $iterms]
    lappend added $gate
    incr index
  }
}
foreach memory $memories {
  set mask [$block findNet eco2_${memory}_mask]
  if {[llength [lmap iterm [$mask getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]] != 1} {
    error "eco2: the $memory mask has no single driver in the mask logic"
  }
}
global_connect

# Places
# An enable gate starts at the middle of the pins that it drives. The mask
# logic starts where its inputs and the enable gates balance, and the
# legalizer puts each new cell on the nearest free sites. A design's settings
# may start the mask logic (eco2_mask_location) and some mask buffers
# (eco2_buffer_locations) at places of their own, in um, to keep the new
# wires out of a critical area.
proc center {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set gate_points {}
foreach entry $gates {
  lassign $entry gate iterms
  set point [center [lmap iterm $iterms { iterm_center $iterm }]]
  $gate setLocation {*}$point
  $gate setPlacementStatus PLACED
  lappend gate_points $point
}
set input_points {}
foreach net [dict values $inputs] {
  set driver [center [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [iterm_center $iterm] : [continue]} }]]
  lappend input_points $driver
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match eco2_input_* [$inst getName]]} {
      $inst setLocation {*}$driver
      $inst setPlacementStatus PLACED
    }
  }
}
lassign [center [list [center $input_points] [center $gate_points]]] mask_x mask_y
if {[info exists eco2_mask_location]} {
  lassign [lmap value $eco2_mask_location { expr {round($value * $dbu)} }] mask_x mask_y
}
foreach inst $added {
  if {[string match eco2_mask* [$inst getName]]} {
    $inst setLocation $mask_x $mask_y
    $inst setPlacementStatus PLACED
  }
}
if {[info exists eco2_buffer_locations]} {
  dict for {memory location} $eco2_buffer_locations {
    [$block findInst eco2_mask_buffer_$memory] setLocation {*}[lmap value $location { expr {round($value * $dbu)} }]
  }
}
place_changes $masters

# No start cell moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $start_places $name]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco2: [llength $moved] start cells moved, such as [lindex $moved 0]"
}
check_placement -verbose
save_step 1_cells

# Routes of the changed nets
route_changes $before $reports
save_step 2_route

corner_parasitics $reports/routed
set gate_loads [concat {*}[lmap entry $gates {
  lmap iterm [lindex $entry 1] {
    get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
  }
}]]
path_slacks "new paths, routed" $gate_loads $reports/slacks.txt

# Repair
# Only the new cells may be sized or buffered: every other cell and net is
# held while the repair runs, and released after.
set before [net_pins]
set masters [instance_masters]
remove_fillers
global_route -start_incremental
set new_names [lmap inst $added { $inst getName }]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_names || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [string match eco2_* [$net getName]]} continue
  set new_net 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $new_names && [$iterm isOutputSignal]} {
      set new_net 1
    }
  }
  if {$new_net} continue
  $net setDoNotTouch 1
  lappend held $net
}

repair_design
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.1
foreach object $held {
  $object setDoNotTouch 0
}
set repaired [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ? $name : [continue]}
}]
set handle [open $reports/repair.txt w]
puts $handle "cells added or resized by the repair: [llength $repaired]"
foreach name $repaired {
  puts $handle "  $name"
}
close $handle
foreach name $repaired {
  if {[dict exists $masters $name] && $name ni $new_names} {
    error "eco2: the repair resized the start cell $name"
  }
}
place_changes $masters
route_changes $before $reports
save_step 3_repair

# New paths' slack on the final routes
corner_parasitics $reports/final
path_slacks "new paths, final" $gate_loads $reports/slacks.txt
close $path_handle
set handle [open $reports/slacks.txt]
set slacks [read $handle]
close $handle
puts $slacks
if {![regexp -line {^new paths, final\s+setup slow (\S+)$} $slacks -> new_setup]} {
  error "eco2: no setup slack of the new paths at the slow corner"
}

# The new paths stay above the base's worst setup slack, the released one
# or this extraction's, whichever is higher, and the whole block's worst
# moves by 0.02 ns at most.
set target [expr {max($::env(BASE_SETUP_SLACK), $base_setup)}]
if {$new_setup <= $target} {
  error "eco2: the new paths' setup slack at the slow corner, $new_setup ns, is not above +$target ns"
}
foreach {- side corner slack} [regexp -all -inline -line {^new paths, final\s+(\S+) (\S+) (\S+)$} $slacks] {
  if {$slack < 0} {
    error "eco2: the new paths miss $side at the $corner corner by $slack ns"
  }
}
set final_setup [block_setup_slack]
set handle [open $reports/slacks.txt a]
puts $handle [format "%-34s %-5s %-4s %.3f" "whole block, base" setup slow $base_setup]
puts $handle [format "%-34s %-5s %-4s %.3f" "whole block, final" setup slow $final_setup]
puts $handle [format "%-34s %-5s %-4s %.3f" "new paths' target" setup slow $target]
close $handle
if {$final_setup < $base_setup - 0.02} {
  error "eco2: the block's worst setup slack at the slow corner fell from $base_setup to $final_setup ns"
}

# ECO database, DEF and netlist
write_db $eco/final/$design.odb
write_def $eco/final/$design.def
write_verilog -remove_cells $fillers $eco/final/$design.v

# Summary
set handle [open $reports/changes.txt w]
set cells [lmap inst [$block getInsts] {
  expr {[string match eco2_* [$inst getName]] && [[$inst getMaster] getName] ni $fillers ? [$inst getName] : [continue]}
}]
puts $handle "cells added: [llength $cells]"
foreach name [lsort -dictionary $cells] {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  puts $handle [format "  %-24s %-16s at (%.2f, %.2f)" $name [[$inst getMaster] getName] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
puts $handle "start cells moved: [llength $moved]"
close $handle
report_routed $eco/final/reports
puts [exec cat $reports/changes.txt]
