# Pin timing as the chip sees it, from the flat layout in the flow's own
# constraints. The port budgets count from the mean clock arrival, so each
# figure is taken back to the clock pin: an input's setup is the period less
# its worst setup slack with the data launched at the pin's clock edge, its
# hold the negated worst hold slack, and an output's figures its latest and
# earliest arrival at the pin. These follow the chip view's figures, and serve
# to compare two layouts of the same pins.

proc pin_clock {port} {
  foreach {pattern clock} {
    clk - ring_clk - ring_rst_n - rst_n - scan_en - test_mode -
    ring_* ring_clk scan_in\[7\] ring_clk scan_out\[7\] ring_clk
    scan_* clk tx_* clk fb_* clk coef_* clk
  } {
    if {[string match $pattern $port]} {
      return $clock
    }
  }
  return -
}

proc pin_ports {} {
  lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[pin_clock $name] eq "-"} continue
    set name
  }]
}

proc pin_direction {port} {
  get_property [get_ports $port] direction
}

# Data arrival, required time and the input's external delay of the worst
# path through a port at one corner, or nothing where none is timed
proc pin_path {side corner through port} {
  with_output_to_variable text {
    report_checks -path_delay $side -scene $corner $through [get_ports $port] -format full -digits 4
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $text -> arrival]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+data required time$} $text -> required]} {
    return {}
  }
  set external 0.0
  regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+input external delay$} $text -> external
  list $arrival $required $external
}

# One port's figures at both corners, slow first: setup and hold of an
# input, latest and earliest arrival of an output, with the flow's own
# setup and hold slack of the same paths
proc pin_figures {port} {
  set period [get_property [get_clocks [pin_clock $port]] period]
  set input [expr {[pin_direction $port] eq "input"}]
  set figures {}
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set times [pin_path $side $corner [expr {$input ? "-from" : "-to"}] $port]
      if {![llength $times]} {
        error "pin figures: no $side path through $port at the $corner corner"
      }
      lassign $times arrival required external
      if {!$input} {
        lappend figures $arrival
      } elseif {$side eq "max"} {
        lappend figures [expr {$period - ($required - ($arrival - $external))}]
      } else {
        lappend figures [expr {$required - ($arrival - $external)}]
      }
      lappend slacks [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
    }
  }
  list $figures $slacks
}

# Every timed pin's figures, and each clock's mean arrival at its registers
# in place of a clock pin's setup
proc write_pin_figures {file} {
  set handle [open $file w]
  puts $handle "port,direction,setup_or_max_slow,hold_or_min_slow,setup_or_max_fast,hold_or_min_fast"
  foreach clock {clk ring_clk} {
    set arrivals [lmap corner {slow fast} { format %.4f [mean_clock_arrival $clock $corner] }]
    puts $handle [join [list $clock clock [lindex $arrivals 0] 0 [lindex $arrivals 1] 0] ,]
  }
  foreach port [pin_ports] {
    lassign [pin_figures $port] figures
    puts $handle [join [list $port [pin_direction $port] {*}[lmap value $figures { format %.4f $value }]] ,]
  }
  close $handle
}

proc read_pin_figures {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[lindex $lines 0] ne "port,direction,setup_or_max_slow,hold_or_min_slow,setup_or_max_fast,hold_or_min_fast"} {
    error "pin figures: $file has no header"
  }
  set table {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "pin figures: unread line in $file: $line"
    }
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  return $table
}
