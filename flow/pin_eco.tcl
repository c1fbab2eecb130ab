# Pin-load ECO on a routed, signed-off database

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/port_registers.tcl

# The start is RESULTS/final/DESIGN.odb. Steps, reports and the ECO's
# database, DEF and netlist go to ECO_DIR; the bounds are in pF.
set eco $::env(ECO_DIR)
set bound(data) $::env(PIN_LOAD_MAX)
set bound(clock) $::env(CLOCK_PIN_LOAD_MAX)
set reports $eco/reports
set steps $eco/steps
file mkdir $reports $steps $eco/final

load_stage final/$design
set block [odb::get_block]
set dbu [$block getDbUnitsPerMicron]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_master sg13g2_antennanp
# buffers that a pin may get, weakest first
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Largest product of a new buffer's drive resistance (kohm) and the load
# that it takes over (pF), in ns. At 0.1 ns the far end's transition at the
# slow corner is no slower than the chip's own drivers gave these loads at
# the start (the specification's sg13g2_buf_8 on a clock pin, sg13g2_buf_2
# on a data pin).
set max_rc 0.1

proc save_step {name} {
  write_db $::steps/$name.odb
}

# Loads
# The load of a port is its net's total capacitance, wire and pins, as the
# chip's driver sees it: the figure that the hand-off Liberty gives the pin.
proc port_load {port corner} {
  set net [get_nets -of_objects [get_ports $port]]
  with_output_to_variable text { report_net -corner $corner -digits 5 [get_full_name $net] }
  if {![regexp -line {^\s*Total capacitance: ([0-9.]+)(?:-([0-9.]+))?$} $text -> low high]} {
    error "pin_eco: no total capacitance for $port at the $corner corner:\n$text"
  }
  expr {$high eq "" ? $low : max($low, $high)}
}

proc clock_ports {} {
  lsort -unique [lmap clock [all_clocks] {
    set source [get_property $clock sources]
    if {$source eq ""} continue
    get_full_name $source
  }]
}

proc input_ports {} {
  lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# Every input port's load at both corners, with what its net drives
proc port_table {} {
  set table {}
  set clocks [clock_ports]
  foreach port [input_ports] {
    set kind [expr {$port in $clocks ? "clock" : "data"}]
    set loads {}
    foreach corner $::corners {
      lappend loads [port_load $port $corner]
    }
    dict set table $port [list $kind {*}$loads]
  }
  return $table
}

proc write_port_table {table file} {
  set handle [open $file w]
  puts $handle [format "%-18s %-6s %9s %9s %9s %s" port kind slow_pF fast_pF bound_pF over]
  dict for {port row} $table {
    lassign $row kind slow fast
    set over [expr {max($slow, $fast) > $::bound($kind) ? "yes" : "no"}]
    puts $handle [format "%-18s %-6s %9.5f %9.5f %9.3f %s" $port $kind $slow $fast $::bound($kind) $over]
  }
  close $handle
}

# Parasitics of the start, as the layout's reports extract them
corner_parasitics $reports/start
set start_table [port_table]
write_port_table $start_table $reports/loads_start.txt
write_port_register_clocks $reports/port_clocks_start.txt

# Outputs: each port's driver, how far it sits from the pin, and the net's
# load. The ECO changes no output; the report is for the run record.
proc write_output_table {file} {
  set handle [open $file w]
  puts $handle [format "%-18s %-44s %-16s %9s %9s %9s" port driver master from_pin_um slow_pF fast_pF]
  foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    set bterm [$::block findBTerm $port]
    lassign [pin_center $bterm] px py
    set driver -
    set master -
    set distance -
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set driver [$inst getName]/[[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]]
    }
    puts $handle [format "%-18s %-44s %-16s %9s %9.5f %9.5f" $port $driver $master $distance \
      [port_load $port slow] [port_load $port fast]]
  }
  close $handle
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
write_output_table $reports/outputs_start.txt

# What each overloaded port drives, and how far away
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

set overloaded {}
dict for {port row} $start_table {
  lassign $row kind slow fast
  if {max($slow, $fast) > $bound($kind)} {
    lappend overloaded $port
  }
}
if {![llength $overloaded]} {
  error "pin_eco: no input port is over its bound; there is nothing to change"
}
puts "pin_eco: [llength $overloaded] ports over their bound: $overloaded"

set handle [open $reports/causes.txt w]
puts $handle "What each overloaded port drove at the start, um from its pin"
foreach port $overloaded {
  set bterm [$block findBTerm $port]
  lassign [pin_center $bterm] px py
  puts $handle "$port pin at ([microns $px], [microns $py]), [dict get $start_table $port]"
  foreach sink [net_sinks [$bterm getNet]] {
    lassign $sink name pin master x y
    puts $handle [format "  %-40s %-16s at (%s, %s), %s um" $name/$pin $master [microns $x] [microns $y] \
      [microns [expr {abs($x - $px) + abs($y - $py)}]]]
  }
}
close $handle

# Sites
# Each row's fillers, as runs of abutting fillers. A buffer goes on the run
# nearest its pin that is wide enough, at the place in it nearest the pin,
# and the fillers that it covers are taken out.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$row getOrient] [[$row getSite] getWidth]]
}
set row_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fillers} continue
  set box [$inst getBBox]
  dict lappend row_fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc filler_runs {y} {
  set runs {}
  set start {}
  set end {}
  set members {}
  foreach entry [lsort -integer -index 0 [dict get $::row_fillers $y]] {
    lassign $entry x0 x1 inst
    if {$start ne "" && $x0 == $end} {
      set end $x1
      lappend members $inst
      continue
    }
    if {$start ne ""} {
      lappend runs [list $start $end $members]
    }
    set start $x0
    set end $x1
    set members [list $inst]
  }
  if {$start ne ""} {
    lappend runs [list $start $end $members]
  }
  return $runs
}

proc find_site {px py width} {
  set best {}
  dict for {name row} $::rows {
    lassign $row x0 y0 x1 y1 orient site
    if {![dict exists $::row_fillers $y0]} continue
    set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
    if {$best ne "" && $dy > [lindex $best 0]} continue
    foreach run [filler_runs $y0] {
      lassign $run start end members
      if {$end - $start < $width} continue
      # the nearest site-aligned place in the run
      set x [expr {min(max($px - $width / 2, $start), $end - $width)}]
      set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
      if {$x + $width > $end} {
        set x [expr {$x - $site}]
      }
      if {$x < $start} continue
      set dx [expr {$px < $x ? $x - $px : ($px > $x + $width ? $px - $x - $width : 0)}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y0 $orient $members]
      }
    }
  }
  return $best
}

# the larger of the corners' input capacitance
proc input_capacitance {master} {
  tcl::mathfunc::max {*}[lmap cell [get_lib_cells */$master] {
    get_property [get_lib_pins [get_full_name $cell]/A] capacitance
  }]
}

proc drive_resistance {master} {
  set cell [lindex [get_lib_cells */$master] 0]
  get_property [get_lib_pins [get_full_name $cell]/X] drive_resistance
}

# The smallest buffer whose drive resistance times the load that it takes
# over is at most max_rc, and whose input takes at most two thirds of the
# bound, which leaves the rest for the pin's diode and wire; where none drives
# the load so, the strongest that fits under the bound
proc choose_buffer {driven kind} {
  set fitting {}
  foreach master $::buffers {
    if {[input_capacitance $master] > 2.0 / 3.0 * $::bound($kind)} break
    lappend fitting $master
    if {[drive_resistance $master] * $driven <= $::max_rc} {
      return $master
    }
  }
  if {![llength $fitting]} {
    error "pin_eco: no buffer's input fits under the $kind bound"
  }
  lindex $fitting end
}

proc diode_pin {iterm} {
  expr {[[[$iterm getInst] getMaster] getName] eq $::diode_master}
}

# Step 1: a buffer beside each pin
global_route -start_incremental
set added {}
set removed {}
set touched {}
foreach port $overloaded {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [dict get $start_table $port] kind slow fast
  set loads {}
  set diode_load 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[diode_pin $iterm]} {
      set diode_load [expr {$diode_load + [get_property [get_property $pin liberty_port] capacitance]}]
      continue
    }
    lappend loads $pin
  }
  if {![llength $loads]} {
    error "pin_eco: $port drives nothing but its diode"
  }
  set driven [expr {max($slow, $fast) - $diode_load}]
  set master [choose_buffer $driven $kind]
  set width [[[ord::get_db] findMaster $master] getWidth]
  lassign [pin_center $bterm] px py
  set site [find_site $px $py $width]
  if {$site eq ""} {
    error "pin_eco: no row near $port has room for $master"
  }
  lassign $site distance x y orient members
  set gone {}
  foreach filler $members {
    set box [$filler getBBox]
    if {[$box xMax] <= $x || [$box xMin] >= $x + $width} continue
    lappend removed [$filler getName]
    lappend gone $filler
    odb::dbInst_destroy $filler
  }
  dict set row_fillers $y [lmap entry [dict get $row_fillers $y] {
    expr {[lindex $entry 2] in $gone ? [continue] : $entry}
  }]
  # The clock tree's cells and nets are held against change: the hold is
  # lifted for the insertion and put back on them and on the new cell and net.
  set held {}
  foreach object [list $net {*}[lmap pin $loads { $block findInst [get_full_name [get_property $pin instance]] }]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set base pin_eco_[regsub -all {[^A-Za-z0-9]+} $port _]
  set buffer [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $base -net_name ${base}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set inst [$block findInst [get_full_name $buffer]]
  if {$inst eq "NULL"} {
    error "pin_eco: the buffer inserted for $port is not in the database"
  }
  if {[llength $held]} {
    lappend held $inst [[$inst findITerm X] getNet]
    foreach object $held {
      $object setDoNotTouch 1
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out [[$inst findITerm X] getNet]
  lappend touched [$net getName] [$out getName]
  lappend added [list $port $kind [$inst getName] $master $driven [microns $x] [microns $y] [microns $distance]]
  puts "pin_eco: $port ([format %.4f $driven] pF driven) gets $master [$inst getName] at\
    ([microns $x], [microns $y]), [microns $distance] um from its pin"
}

# Only the new buffers may move while the placement is legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match pin_eco_* [$inst getName]] == 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set places [lmap entry $added {
  set inst [$block findInst [lindex $entry 2]]
  list $inst [$inst getLocation]
}]
detailed_placement
foreach place $places {
  lassign $place inst before
  if {[$inst getLocation] ne $before} {
    error "pin_eco: legalization moved [$inst getName] from $before to [$inst getLocation]"
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
save_step 1_buffers

# Step 2: the changed nets lose their wires and are routed again.
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt -droute_time_limit 3600 -verbose 1
save_step 2_route

# Step 3: what the change broke, from extracted parasitics
proc violations {} {
  set found {}
  foreach corner $::corners {
    foreach {side name} {max setup min hold} {
      lassign [slack_summary $side $corner] slack total
      if {$slack < 0} {
        lappend found "$name $corner [format %.3f $slack]"
      }
    }
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  if {[regexp {VIOLATED} $text]} {
    lappend found "electrical:\n$text"
  }
  return $found
}

corner_parasitics $reports/routed
set broken [violations]
set handle [open $reports/repair.txt w]
if {![llength $broken]} {
  puts $handle "nothing broken: setup and hold met at both corners, no slew, capacitance or fanout violation"
  close $handle
} else {
  puts $handle "broken after routing:\n[join $broken \n]"
  close $handle
  error "pin_eco: the change broke timing or an electrical limit; see $reports/repair.txt"
}
save_step 3_repair

# Step 4: fill the gaps that the buffers left, and join the new cells' supplies
filler_placement -prefix eco_fill_ $fillers
global_connect
check_placement -verbose
save_step 4_fill

# ECO database, DEF and netlist
write_db $eco/final/$design.odb
write_def $eco/final/$design.def
write_verilog -remove_cells $fillers $eco/final/$design.v

# Summary: what was added, taken out and rerouted, and the loads after
set handle [open $reports/changes.txt w]
puts $handle [format "%-18s %-6s %-28s %-14s %10s %9s %9s %9s" port kind buffer master driven_pF x_um y_um from_pin_um]
foreach entry $added {
  lassign $entry port kind name master driven x y distance
  puts $handle [format "%-18s %-6s %-28s %-14s %10.5f %9s %9s %9s" $port $kind $name $master $driven $x $y $distance]
}
puts $handle "fillers removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $handle "  $name"
}
set new_fillers [lmap inst [$block getInsts] {
  expr {[string match eco_fill_* [$inst getName]] ? [$inst getName] : [continue]}
}]
puts $handle "fillers added: [llength $new_fillers]"
puts $handle "nets rerouted: [llength [lsort -unique $touched]]"
foreach name [lsort -unique $touched] {
  puts $handle "  $name"
}
close $handle

report_routed $eco/final/reports
write_port_table [port_table] $reports/loads_eco.txt
write_output_table $reports/outputs_eco.txt
write_port_register_clocks $reports/port_clocks_eco.txt
puts [exec cat $reports/changes.txt]
puts [exec cat $reports/loads_eco.txt]
