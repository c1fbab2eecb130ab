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
# Every output gets its buffer beside the pin at the same time, so that hold
# cells go ahead of it and the pin is driven as in release 1.0, where the
# global route's port buffers came after the hold cells.
proc port_buffers {} {
  set block [odb::get_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$port in [clock_port_names] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || ![llength [$net getITerms]]} continue
    set name [string map {\[ _ \] _} $port]
    if {[$bterm getIoType] eq "INPUT"} {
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
    } else {
      # The port keeps its net, whose name the netlist writer gives the port,
      # and the logic moves to a new net.
      set buffer [odb::dbInst_create $block $master ${name}_pin_buffer]
      set inner [odb::dbNet_create $block ${name}_pin]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    place_beside $buffer $bterm
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr count
  }
  puts "place: $count ports buffered beside their pins"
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

# Clock trim
# The chip closed its paths to the clock arrivals of release 1.0's eco1
# layout (PIN_REFERENCE), while the tree builder's insertion delay moves by
# 0.15 ns from one placement to the next. On the routed layout, a clock whose
# mean arrival at either corner is more than 0.02 ns early gets the buffer,
# of a few sizes, between its pin and its root that brings both corners
# nearest. Every register and SRAM of the clock moves alike, so no path
# inside the block changes, and the port budgets follow the mean arrival.
set clock_trim_tolerance 0.02

proc clock_error {port target} {
  lassign $target slow fast
  tcl::mathfunc::max [expr {abs([mean_clock_arrival $port slow] - $slow)}] \
    [expr {abs([mean_clock_arrival $port fast] - $fast)}]
}

proc clock_trim {folder} {
  if {![info exists ::env(PIN_REFERENCE)] || $::env(PIN_REFERENCE) eq ""} {
    error "clock trim: no PIN_REFERENCE"
  }
  set reference [read_pin_figures $::env(PIN_REFERENCE)]
  set block [odb::get_block]
  set handle [open $folder/clock_trim.txt w]
  puts $handle "clock, mean arrival slow and fast before, reference, change, after (ns)"
  foreach port [clock_port_names] {
    lassign [dict get $reference $port] - slow - fast
    set target [list $slow $fast]
    set before [lmap corner {slow fast} { format %.3f [mean_clock_arrival $port $corner] }]
    set error [clock_error $port $target]
    set what none
    if {$error > $::clock_trim_tolerance} {
      set net [[$block findBTerm $port] getNet]
      set best ""
      foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1} {
        set added [add_cell $net $master ${port}_trim_buffer]
        set trial [clock_error $port $target]
        drop_cell $net $added
        if {$trial < $error - 0.005} {
          set best $master
          set error $trial
        }
      }
      if {$best ne ""} {
        lassign [add_cell $net $best ${port}_trim_buffer] cell inner
        $inner setSigType CLOCK
        $cell setDoNotTouch 1
        set what "$best between the pin and its root"
      }
    }
    set after [lmap corner {slow fast} { format %.3f [mean_clock_arrival $port $corner] }]
    puts $handle "$port $before [format %.3f $slow] [format %.3f $fast] $what $after"
  }
  close $handle
}

# Pin timing trim
# The chip closed its paths to the pin timing of release 1.0's eco1 layout,
# whose pin figures (flow/pin_figures.tcl) PIN_REFERENCE names. After the
# ECO's repair, each pin that is worse for the chip by more than the
# tolerance at either corner gets the one change, of those below, that
# leaves it least worse: another size of its buffer beside the pin, another
# delay cell in place of a hold cell behind an input's buffer, or that cell
# taken out, a buffer or delay cell added there, and the same ahead of an
# output's buffer. An input's buffer stays at most an sg13g2_buf_8, whose
# input keeps the pin under its load bound. A change must keep 0.05 ns of the flow's own hold slack and 0.3 ns
# of its setup slack. The flow's figures read within about 0.03 ns of the
# chip view's, so the tolerance here is 0.03 ns under the chip's 0.05.
source [file dirname [info script]]/pin_figures.tcl
set pin_trim_tolerance 0.02
set pin_trim_hold_margin 0.05
set pin_trim_setup_margin 0.3

# Every trial cell and net gets a name of its own. A name that an undone
# trial used can't be given again in the same session.
set pin_trim_serial 0

# How much worse than the reference a port is, beyond the tolerance, and
# whether the flow's own slacks keep their margins
proc pin_excess {port figures slacks} {
  set reference [lassign [dict get $::pin_reference $port] direction]
  set excess 0.0
  foreach index {0 1 2 3} {
    set worse [expr {[lindex $figures $index] - [lindex $reference $index]}]
    if {$direction eq "output" && $index % 2} {
      set worse [expr {-$worse}]
    }
    set excess [expr {max($excess, $worse - $::pin_trim_tolerance)}]
  }
  set kept 1
  foreach {setup hold} $slacks {
    if {$setup < $::pin_trim_setup_margin || $hold < $::pin_trim_hold_margin} {
      set kept 0
    }
  }
  list $excess $kept
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set iterm
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A load moves to another net with its cell's hold lifted for the move.
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# A new cell between a driver's net and all of its loads, beside the driver,
# or beside the first load where a pin drives the net
proc add_cell {net master name} {
  set block [odb::get_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm [loads_of $net] {
    move_load $iterm $inner
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $inner
  set driver [driver_of $net]
  set beside [expr {$driver ne "" ? [$driver getInst] : [[lindex [loads_of $inner] 0] getInst]}]
  $cell setLocation {*}[$beside getLocation]
  $cell setPlacementStatus PLACED
  list $cell $inner
}

proc drop_cell {net added} {
  lassign $added cell inner
  foreach iterm [loads_of $inner] {
    move_load $iterm $net
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $inner
}

# The buffers and delay cells in a row behind a net, each the only load of
# the net before it
proc cell_chain {net} {
  set chain {}
  while {[llength $chain] < 4} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$cell getMaster] getName]]} break
    lappend chain $cell
    set net [[$cell findITerm X] getNet]
  }
  return $chain
}

# The changes that a port allows: {kind target master}
proc trim_changes {port} {
  set block [odb::get_block]
  set net [[$block findBTerm $port] getNet]
  set cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set changes {}
  if {[pin_direction $port] eq "input"} {
    set buffer [lindex [loads_of $net] 0]
    if {$buffer eq "" || ![string match *_pin_buffer* [[$buffer getInst] getName]]} {
      return {}
    }
    set buffer [$buffer getInst]
    foreach other {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
      if {$other ne [[$buffer getMaster] getName]} {
        lappend changes [list swap $buffer $other]
      }
    }
    set inner [[$buffer findITerm X] getNet]
    set chain [cell_chain $inner]
  } else {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *_pin_buffer* [[$driver getInst] getName]]} {
      return {}
    }
    set buffer [$driver getInst]
    foreach other {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
      if {$other ne [[$buffer getMaster] getName]} {
        lappend changes [list swap $buffer $other]
      }
    }
    set inner [[$buffer findITerm A] getNet]
    set chain [driver_chain $inner]
  }
  foreach cell $chain {
    foreach other $cells {
      if {$other ne [[$cell getMaster] getName]} {
        lappend changes [list swap $cell $other]
      }
    }
    lappend changes [list bypass $cell -]
  }
  foreach master [lrange $cells 0 3] {
    lappend changes [list add $inner $master]
  }
  return $changes
}

# The buffers and delay cells in a row ahead of a net, each driving only
# the next
proc driver_chain {net} {
  set chain {}
  while {[llength $chain] < 4 && [llength [loads_of $net]] == 1} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$cell getMaster] getName]]} break
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

# A cell taken out of its row: its loads move to its input's net, and it is
# left unconnected until the change is kept or undone.
proc bypass_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set loads [loads_of $output]
  foreach iterm $loads {
    move_load $iterm $input
  }
  list $input $output $loads
}

proc apply_change {change name} {
  lassign $change kind target master
  switch $kind {
    swap {
      set held [$target isDoNotTouch]
      $target setDoNotTouch 0
      set before [[$target getMaster] getName]
      $target swapMaster [[ord::get_db] findMaster $master]
      $target setDoNotTouch $held
      return [list swap $target $before]
    }
    bypass {
      return [list bypass $target [bypass_cell $target]]
    }
    add {
      return [list add $target [add_cell $target $master $name]]
    }
  }
}

proc undo_change {undo} {
  lassign $undo kind target what
  switch $kind {
    swap { apply_change [list swap $target $what] - }
    bypass {
      lassign $what input output loads
      foreach iterm $loads {
        move_load $iterm $output
      }
    }
    add { drop_cell $target $what }
  }
}

# A kept bypass leaves its cell with no load: it goes, with its output net.
proc finish_change {undo} {
  lassign $undo kind target what
  if {$kind eq "bypass"} {
    set output [lindex $what 1]
    odb::dbInst_destroy $target
    odb::dbNet_destroy $output
  }
}

proc pin_trim {folder round} {
  if {![info exists ::env(PIN_REFERENCE)] || $::env(PIN_REFERENCE) eq ""} {
    error "pin trim: no PIN_REFERENCE"
  }
  set ::pin_reference [read_pin_figures $::env(PIN_REFERENCE)]
  set handle [open $folder/pin_trim_$round.txt w]
  puts $handle "port, worse than the reference beyond [format %.2f $::pin_trim_tolerance] ns before and after (ns), changes"
  set changed 0
  foreach port [pin_ports] {
    if {![dict exists $::pin_reference $port]} {
      error "pin trim: $port has no reference figures"
    }
    lassign [pin_figures $port] figures slacks
    lassign [pin_excess $port $figures $slacks] excess
    if {$excess <= 0} continue
    set start $excess
    set done {}

    # Up to three passes, each keeping the best single change
    for {set pass 0} {$pass < 3 && $excess > 0} {incr pass} {
      set best ""
      foreach change [trim_changes $port] {
        set undo [apply_change $change pin_trim${round}_[incr ::pin_trim_serial]]
        lassign [pin_figures $port] trial_figures trial_slacks
        lassign [pin_excess $port $trial_figures $trial_slacks] trial_excess kept
        undo_change $undo
        if {$kept && $trial_excess < $excess - 0.005} {
          set best $change
          set excess $trial_excess
        }
      }
      if {$best eq ""} break
      incr changed
      lassign $best kind target master
      switch $kind {
        swap { lappend done "[$target getName] to $master" }
        bypass { lappend done "[$target getName] taken out" }
        add { lappend done "$master added after [[[driver_of $target] getInst] getName]" }
      }
      finish_change [apply_change $best pin_trim${round}_[incr ::pin_trim_serial]]
    }
    puts $handle [format "%-16s %7.3f %7.3f  %s" $port $start $excess [expr {[llength $done] ? [join $done "; "] : "none"}]]
  }
  close $handle
  puts "pin trim: round $round, $changed changes ($folder/pin_trim_$round.txt)"
}
