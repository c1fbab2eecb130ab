# Layout figures of one DEF at one corner: areas, core outline and the clock arrival at every register

set corners [list $::env(CORNER)]
source [file dirname [info script]]/setup.tcl
read_def $::env(LAYOUT_DEF)
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [[[ord::get_db] getChip] getBlock]
set out [open $::env(FIGURES_RAW) w]
puts $out "corner $::env(CORNER)"

# areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $out "cell_area $cell_area"
puts $out "macro_area $macro_area"

# The DEF keeps the die's L but only the rows' bounding box as the core, so
# the core is rebuilt from the die outline and the core margins.
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  puts $out "die_point [$block dbuToMicrons $x] [$block dbuToMicrons $y]"
}
set core [$block getCoreArea]
puts $out "core_box [lmap edge {xMin yMin xMax yMax} { $block dbuToMicrons [$core $edge] }]"

# clock trees
# Before the tree is built the clock port drives the register pins itself,
# and the arrivals are those of one huge net, so they are not written. A clock
# gate may stay on the port beside the root buffer.
proc register {inst} {
  set master [$inst getMaster]
  expr {([$master isSequential] || [$master isBlock]) && ![string match *gcp* [$master getName]]}
}

foreach clock {clk ring_clk} {
  set direct 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    incr direct [register [$iterm getInst]]
  }
  puts $out "sinks_on_port $clock $direct"
  if {$direct} continue
  # late arrivals of the rising edge, with the constraints' derating
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $out "arrival $clock [get_property $pin arrival_max_rise] [get_full_name $pin]"
  }
}
close $out
