# Hand-off views of the final layout, one VIEW a session: slow, fast, abstract or shift

set view $::env(VIEW)
set corners [expr {$view in {abstract shift} ? "slow" : $view}]
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set handoff $::env(HANDOFF)
file mkdir $handoff
read_db $results/final/$design.odb
source $platform/setRC.tcl

# The die split into rectangles, one row of them between each pair of
# corner heights, in microns
proc die_rectangles {} {
  set block [odb::get_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set points [[$block getDieAreaPolygon] getPoints]
  set count [llength $points]
  set uprights {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $y0 != $y1} {
      lappend uprights [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set heights [lsort -unique -integer [lmap point $points { lindex $point 1 }]]
  set rectangles {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings [lsort -integer [lmap edge $uprights {
      lassign $edge x low high
      expr {$low < $middle && $middle < $high ? $x : [continue]}
    }]]
    foreach {left right} $crossings {
      lappend rectangles [lmap value [list $left $bottom $right $top] { expr {$value / $dbu} }]
    }
  }
  return $rectangles
}

# The abstract blocks every layer in use over the die's bounding box. The
# notch belongs to the actuator's coefficient table and TopMetal2 to the chip,
# so the obstructions are cut to the L, TopMetal2 is freed, and the L is
# drawn on the OVERLAP layer for the chip's placer.
proc shape_abstract {lef} {
  set block [odb::get_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set width [expr {[$die dx] / $dbu}]
  set height [expr {[$die dy] / $dbu}]
  set rectangles [lmap box [die_rectangles] { format "     RECT  %g %g %g %g ;" {*}$box }]

  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set shaped {}
  set inside 0
  set freed 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
      lappend shaped $line "    LAYER OVERLAP ;" {*}$rectangles
      continue
    }
    if {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    }
    if {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set freed [expr {$layer eq "TopMetal2"}]
    }
    if {$inside && $freed} continue
    if {$inside && [regexp {^\s*RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> right top]
        && $right == $width && $top == $height} {
      lappend shaped {*}$rectangles
      incr cut
      continue
    }
    lappend shaped $line
  }
  if {!$cut} {
    error "views: no obstruction over the whole die in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $shaped \n]
  close $handle
}

# Shift mode's constraints, written as the functional ones are
if {$view eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $handoff/${design}_shift.sdc
  exit
}

if {$view eq "abstract"} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc $handoff/${design}_func.sdc
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  shape_abstract $handoff/$design.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $handoff/$design.v
  exit
}

# Timing views
# set_driving_cell names a cell of the slow library, and the timing model
# counts that driver into every arc from the port, at the fast corner too,
# which would hide hold misses at the chip. The views are therefore timed
# from a copy of the SDC without those lines.
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set undriven $handoff/${design}_undriven.sdc
set handle [open $undriven w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle
read_sdc $undriven
file delete $undriven
set_propagated_clock [all_clocks]

# Parasitics of this corner
corner_parasitics $handoff/$design 1

write_timing_model -library_name ${design}_$view $handoff/${design}_$view.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
