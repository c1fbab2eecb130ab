# 125 MHz speed grade: instance names, port buffers, clock roots and pin loads

# The grade's top holds the one-lane engine as u_core. The outline, macro
# places, guides and grid are those of release 1.0.
set instance_prefix u_core.

# Pin loads of the specification, in pF
set pin_load_max 0.015
set clock_pin_load_max 0.025

proc clock_port_names {} {
  list clk ring_clk
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The placer's legalization moves a cell set on the pin to the nearest free
# site inside the core, within a few microns of the pin.
proc place_beside {inst bterm} {
  lassign [pin_location $bterm] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Port buffers
# Every data input gets a buffer beside its pin before any repair, held
# against change with the net from the pin. Hold cells then go behind it, by
# the registers, and the pin sees one buffer input and a short wire. In
# release 1.0 the hold cells were the ports' first loads, up to 545 um in.
# With the buffer alone held, hold repair put a cell between pin and buffer.
proc port_buffers {} {
  set block [odb::get_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port in [clock_port_names]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} continue
    set name [string map {\[ _ \] _} $port]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -buffer_name ${name}_pin_buffer -net_name ${name}_pin
    # The new cell's name may carry a number after the one asked for.
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[string match ${name}_pin_buffer* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      error "place: no buffer on $port after its insertion"
    }
    place_beside $buffer $bterm
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr count
  }
  puts "place: $count input ports buffered beside their pins"
}

# Loads
# A port's load is its net's total capacitance, wire and pins, at the larger
# end of the timer's range.
proc port_load {port corner} {
  set net [get_nets -of_objects [get_ports $port]]
  with_output_to_variable text { report_net -corner $corner -digits 5 [get_full_name $net] }
  if {![regexp -line {^\s*Total capacitance: ([0-9.]+)(?:-([0-9.]+))?$} $text -> low high]} {
    error "pin loads: no total capacitance for $port at the $corner corner:\n$text"
  }
  expr {$high eq "" ? $low : max($low, $high)}
}

proc largest_load {port} {
  tcl::mathfunc::max {*}[lmap corner $::corners { port_load $port $corner }]
}

# Clock roots
# A clock pin that drives only its tree's root, and would load it over its
# bound, gets that root moved beside it as an sg13g2_buf_16, the buffer that
# the specification's clock bound holds, so that the root drives the wire to
# the tree's first branches. In release 1.0 the clk pin drove 1 mm of wire to
# the root at the sinks' centre (0.125 pF). A new buffer beside the pin would
# add a stage to the tree and move the clock 0.25 ns later, against the chip's
# own timing, and the tree's own sg13g2_buf_8 left it 0.08 ns late. A pin that also drives clock gates, as ring_clk does, gets the
# port buffer of the global route beside it, as in release 1.0 (0.0076 pF),
# so its insertion delay stays as the chip knows it.
proc clock_root {} {
  set block [odb::get_block]
  estimate_parasitics -placement
  foreach port [clock_port_names] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set roots {}
    set gates 0
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend roots [$iterm getInst]
      } else {
        incr gates
      }
    }
    set load [largest_load $port]
    if {$gates} {
      puts [format "cts: %s pin load %.4f pF, drives %d cells besides buffers, no root moved" $port $load $gates]
      continue
    }
    if {$load <= $::clock_pin_load_max} {
      puts [format "cts: %s pin load %.4f pF, no root moved" $port $load]
      continue
    }
    if {[llength $roots] != 1} {
      error "cts: $port drives [llength $roots] buffers, not one root"
    }
    set root [lindex $roots 0]
    $root swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    place_beside $root $bterm
    $root setDoNotTouch 1
    puts [format "cts: %s pin load %.4f pF, root %s (%s) moved beside the pin" $port $load \
      [$root getName] [[$root getMaster] getName]]
  }
}

# Every input's load at both corners against its bound, written to
# FOLDER/pin_loads.txt. A load over its bound stops the flow.
proc check_pin_loads {folder} {
  set handle [open $folder/pin_loads.txt w]
  puts $handle [format "%-18s %-6s %9s %9s %9s" port kind slow_pF fast_pF bound_pF]
  set over {}
  foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    set kind [expr {$port in [clock_port_names] ? "clock" : "data"}]
    set bound [expr {$kind eq "clock" ? $::clock_pin_load_max : $::pin_load_max}]
    set slow [port_load $port slow]
    set fast [port_load $port fast]
    puts $handle [format "%-18s %-6s %9.5f %9.5f %9.3f" $port $kind $slow $fast $bound]
    if {max($slow, $fast) > $bound} {
      lappend over $port
    }
  }
  close $handle
  if {[llength $over]} {
    error "pin loads: [llength $over] inputs over their bound: $over"
  }
  puts "pin loads: every input within its bound ($folder/pin_loads.txt)"
}
