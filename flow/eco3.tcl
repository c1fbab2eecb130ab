# Spare-cell groups on eco2's routed database

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_routes.tcl

set eco $::env(ECO_DIR)
set reports $eco/reports
file mkdir $reports $eco/steps $eco/final
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

load_stage final/$design
set block [odb::get_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Group contents
# Fifteen logic cells and two of the design's scan flops, with the tie cells
# that their inputs need at the kit's fanout limit of 8.
set group_cells {
  inv_2 2  nand2_2 2  nor2_2 2  nand3_1 1  nor3_1 1  a21oi_1 1  o21ai_1 1
  mux2_1 1  xor2_1 1  buf_4 1  sdfrbpq_1 2
}
set fanout_limit 8
set flop sdfrbpq_1

# Clocks of the spare flops: tied low, or (SPARE_CLOCK=leaf) on the nearest
# leaf net of their clock's tree that is not behind a clock gate.
set clock_mode [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "tied"}]
if {$clock_mode ni {tied leaf}} {
  error "eco3: SPARE_CLOCK must be tied or leaf, not $clock_mode"
}

proc um {value} {
  expr {round($value * $::dbu)}
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc insts_matching {pattern} {
  lmap inst [$::block getInsts] {
    expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
  }
}

# Standard-cell area
# The rows less the macros and the placement blockages beside them.
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Grid
# Forty points over the rows, from the grid script; a point on a macro or a
# blockage was moved to the nearest free row.
set handle [open $::env(SPARE_POINTS)]
set lines [split [string trim [read $handle]] \n]
close $handle
if {![regexp {^pitch (\S+)$} [lindex $lines 0] -> pitch]} {
  error "eco3: $::env(SPARE_POINTS) does not start with the pitch"
}
set points [lmap line [lrange $lines 1 end] { list {*}$line }]
set places {}
set index 0
foreach point $points {
  lappend places [format g%02d $index] grid $point
  incr index
}

# Ring groups
# Two beside the ring node's cells and two beside the sequencer's state
# register, 40 um either side of each centre, for changes to what the host
# sees.
lassign [centre [insts_matching u_ring.*]] ring_x ring_y
lassign [centre [insts_matching {u_ctrl.state\[*}]] state_x state_y
foreach {role x y} [list ring_node [expr {$ring_x - [um 40]}] $ring_y ring_node [expr {$ring_x + [um 40]}] $ring_y \
                 sequencer [expr {$state_x - [um 40]}] $state_y sequencer [expr {$state_x + [um 40]}] $state_y] {
  lappend places [format g%02d $index] $role [list $x $y]
  incr index
}

# A trial takes the first SPARE_GROUPS groups alone.
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne "all"} {
  set places [lrange $places 0 [expr {3 * $::env(SPARE_GROUPS) - 1}]]
}

# Start state
corner_parasitics $reports/base
set handle [open $reports/slacks.txt w]
foreach corner $corners {
  foreach {side name} {max setup min hold} {
    puts $handle [format "%-12s %-5s %-4s %.4f" base $name $corner [lindex [slack_summary $side $corner] 0]]
  }
}
close $handle
set before [net_pins]
set masters [instance_masters]
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} continue
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# Cells and ties
# Each group is laid out from its point in two rows of cells, so that the
# legalizer moves it as little as it can; it then takes the nearest free sites.
proc input_pins {inst} {
  lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
  }
}

set added {}
set flops {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {group role point} $places {
  lassign $point x y
  set cells {}
  foreach {kind count} $group_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $block [$db findMaster sg13g2_$kind] spare_${group}_${kind}_$copy]
    }
  }

  # low ties: every input but the flops' resets, and their clocks when tied
  set low {}
  set high {}
  foreach inst $cells {
    foreach iterm [input_pins $inst] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        lappend high $iterm
      } elseif {$pin ne "CLK" || $clock_mode eq "tied"} {
        lappend low $iterm
      }
    }
    if {[[$inst getMaster] getName] eq "sg13g2_$flop"} {
      lappend flops [list $inst [expr {$role eq "grid" ? "clk" : "ring_clk"}]]
    }
  }
  set ties {}
  for {set first 0; set copy 0} {$first < [llength $low]} {incr first $fanout_limit; incr copy} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tielo_$copy]
    set net [odb::dbNet_create $block spare_${group}_tie_lo_$copy]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low $first [expr {$first + $fanout_limit - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${group}_tiehi_0]
  set net [odb::dbNet_create $block spare_${group}_tie_hi]
  [$tie findITerm L_HI] connect $net
  foreach iterm $high {
    $iterm connect $net
  }
  lappend ties $tie

  set insts [concat $cells $ties]
  set half [expr {([llength $insts] + 1) / 2}]
  set cursor 0
  set count 0
  foreach inst $insts {
    if {$count == $half} {
      set cursor 0
    }
    set line [expr {$count >= $half}]
    incr count
    $inst setLocation [expr {$x + $cursor}] [expr {$y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    lappend added $inst
  }
  dict set group_points $group [list $role $x $y]
}

# Spare flop clocks
# A leaf is a clock net that drives registers alone. It qualifies when its
# path back to the clock port passes no clock gate, and takes a group's n flops
# only while it drives at most 8 - n pins, counted again after each group.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return ""
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

if {$clock_mode eq "leaf"} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match spare_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {![llength $sinks]} continue
    set registers 1
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
        set registers 0
      }
    }
    if {!$registers} continue
    set root [clock_root $net]
    if {$root eq ""} continue
    dict set leaves [$net getName] [list $root [llength $sinks] [iterm_centre $driver]]
  }
  set handle [open $reports/clock_leaves.txt w]
  dict for {group entry} $group_points {
    lassign $entry role x y
    set clock [expr {$role eq "grid" ? "clk" : "ring_clk"}]
    set group_flops [lmap item $flops { expr {[string match spare_${group}_* [[lindex $item 0] getName]] ? [lindex $item 0] : [continue]} }]
    set count [llength $group_flops]
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf root sinks point
      if {$root ne $clock || $sinks > $fanout_limit - $count} continue
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco3: no $clock leaf with room for $count flops near $group"
    }
    set net [$block findNet $best]
    foreach inst $group_flops {
      [$inst findITerm CLK] connect $net
    }
    lassign [dict get $leaves $best] root sinks point
    dict set leaves $best [list $root [expr {$sinks + $count}] $point]
    puts $handle [format "%-4s %-9s %-24s %d -> %d pins, driver %.1f um away" $group $clock $best \
      $sinks [expr {$sinks + $count}] [expr {double($best_distance) / $dbu}]]
  }
  close $handle
}

global_connect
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
  error "eco3: [llength $moved] start cells moved, such as [lindex $moved 0]"
}
check_placement -verbose
write_db $eco/steps/1_cells.odb

# Routes of the tie nets and of the leaves that took flops
route_changes $before $reports
write_db $eco/steps/2_route.odb

# Timing after the change
corner_parasitics $reports/final
set handle [open $reports/slacks.txt a]
foreach corner $corners {
  foreach {side name} {max setup min hold} {
    puts $handle [format "%-12s %-5s %-4s %.4f" final $name $corner [lindex [slack_summary $side $corner] 0]]
  }
}
close $handle

write_db $eco/final/$design.odb
write_def $eco/final/$design.def
write_verilog -remove_cells $fillers $eco/final/$design.v

# Summary: each group's place, and the area the spares take
set groups_handle [open $eco/final/spare_groups.txt w]
puts $groups_handle "# spare groups of the final layout: group, role, centre x and y in um"
set handle [open $reports/changes.txt w]
puts $handle [format "grid pitch %.1f um, %d groups, spare flop clocks %s" $pitch [dict size $group_points] $clock_mode]
set spare_area 0.0
dict for {group entry} $group_points {
  set insts [insts_matching spare_${group}_*]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set spare_area [expr {$spare_area + $area}]
  lassign [centre $insts] x y
  puts $handle [format "  %-4s %-9s %3d cells %7.1f um2 at (%.1f, %.1f)" $group [lindex $entry 0] [llength $insts] $area \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts $groups_handle [format "%s %s %.1f %.1f" $group [lindex $entry 0] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fillers} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free 0.0
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set covered {}
  foreach box $keepouts {
    lassign $box k0 l0 k1 l1
    if {$middle >= $l0 && $middle < $l1 && $k1 > $x0 && $k0 < $x1} {
      lappend covered [list [expr {max($k0, $x0)}] [expr {min($k1, $x1)}]]
    }
  }
  set length [expr {$x1 - $x0}]
  set reach $x0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span k0 k1
    set k0 [expr {max($k0, $reach)}]
    if {$k1 > $k0} {
      set length [expr {$length - ($k1 - $k0)}]
      set reach $k1
    }
  }
  set free [expr {$free + double($length) * ($y1 - $y0) / $dbu / $dbu}]
}
close $groups_handle
puts $handle [format "spare cells %d, %.1f um2" [llength [insts_matching spare_*]] $spare_area]
puts $handle [format "standard cells %.1f um2 of %.1f um2 of rows: %.2f%% before, %.2f%% after" $cell_area $free \
  [expr {100.0 * ($cell_area - $spare_area) / $free}] [expr {100.0 * $cell_area / $free}]]
puts $handle "start cells moved: [llength $moved]"
close $handle
report_design_area
report_routed $eco/final/reports
puts [exec cat $reports/changes.txt $reports/slacks.txt]
