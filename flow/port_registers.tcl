# Clock arrival at the port registers: the registers that capture an input
# port and those that launch an output port, for each clock and corner.
# Needs the propagated clocks and the parasitics in place.

proc port_register_clock_pins {} {
  set found {}
  set inputs [delete_from_list [all_inputs] [get_ports {clk ring_clk}]]
  foreach port $inputs {
    foreach pin [get_fanout -from $port -endpoints_only] {
      dict set found [get_full_name [get_property $pin instance]] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      dict set found [get_full_name [get_property $pin instance]] 1
    }
  }
  set clock_pins {}
  foreach name [dict keys $found] {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

# {clock corner count min mean max} rows, rising edge, ns from the clock port
proc write_port_register_clocks {file} {
  set pins [port_register_clock_pins]
  set handle [open $file w]
  puts $handle "clock arrival at the port registers, rising edge, ns from the clock port"
  puts $handle [format "%-10s %-6s %9s %8s %8s %8s %8s" clock corner registers min mean max skew]
  foreach clock {clk ring_clk} {
    foreach corner $::corners {
      set times {}
      foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
          lappend times $early $late
        }
      }
      if {![llength $times]} {
        error "port_registers: no port register on $clock at the $corner corner"
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $handle [format "%-10s %-6s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner [expr {[llength $times] / 2}] \
        $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
    }
  }
  close $handle
}
