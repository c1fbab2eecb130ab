# Clock insertion and pin timing of the final database, as the block sees them

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage final/$design
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/chip_view"}]
file mkdir $reports
corner_parasitics $reports/$design

# Arrivals of one clock at a pin, {rise_early rise_late fall_early fall_late}
proc arrivals {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  list $rise_early $rise_late $fall_early $fall_late
}

set block [odb::get_block]
set srams [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
set report $reports/clock_insertion.txt
set handle [open $report w]
puts $handle "$design final database, times in ns from the clock ports, rising edge"
puts $handle "budget: mean_clock_arrival, which the port budgets count from"

# Register insertion
# The sinks are those that the port budgets count from. In this session
# they come with the SRAM clock pins, which are taken out here. Each sink's
# arrival also goes to clock_sinks.csv, for the comparison by sink.
puts $handle ""
puts $handle [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max budget]
set sink_rows [list clock,corner,sink,arrival_ns]
foreach clock {clk ring_clk} {
  set sinks [::clock_arrival::sinks $clock]
  foreach corner $corners {
    set early {}
    set middle {}
    set late {}
    dict for {pin time} [dict get $sinks $corner] {
      set name [get_full_name $pin]
      if {[lindex [split $name /] 0] in $srams} continue
      lappend middle $time
      lappend sink_rows [join [list $clock $corner $name [format %.6f $time]] ,]
      lassign [arrivals $pin $clock $corner] rise_early rise_late
      lappend early $rise_early
      lappend late $rise_late
    }
    dict set register_mean $clock $corner [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    puts $handle [format "%-10s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $middle] \
      [tcl::mathfunc::min {*}$early] [dict get $register_mean $clock $corner] \
      [tcl::mathfunc::max {*}$late] [mean_clock_arrival $clock $corner]]
  }
}

set sink_handle [open $reports/clock_sinks.csv w]
puts $sink_handle [join $sink_rows \n]
close $sink_handle

# SRAM clock pins
# The lead is the registers' mean less the SRAM's midway arrival.
puts $handle ""
puts $handle [format "%-18s %-6s %-6s %8s %8s %8s %8s" SRAM clock corner min middle max lead]
foreach sram [lsort $srams] {
  set pin [get_pins $sram/A_CLK]
  foreach clock {clk ring_clk} {
    foreach corner $corners {
      set times [arrivals $pin $clock $corner]
      if {![llength $times]} continue
      lassign $times early late
      set middle [expr {($early + $late) / 2}]
      puts $handle [format "%-18s %-6s %-6s %8.3f %8.3f %8.3f %8.3f" $sram $clock $corner \
        $early $middle $late [expr {[dict get $register_mean $clock $corner] - $middle}]]
    }
  }
}

# Pin timing of the block
# The port budgets stand on the reference register's latency. Taking the
# port's own arrival and the worst slack back out leaves the setup and hold
# at the pin against the edge at the clock port, uncertainty included.
set input_groups {
  tx_tdata/tx_tvalid         clk      {tx_tdata* tx_tvalid}
  fb_tdata/fb_tvalid         clk      {fb_tdata* fb_tvalid}
  coef_tready                clk      coef_tready
  scan_in[6:0]               clk      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  ring_in_data/ring_in_valid ring_clk {ring_in_data* ring_in_valid}
  scan_in[7]                 ring_clk scan_in[7]
}
set output_groups {
  tx_tready                    clk      tx_tready
  fb_tready                    clk      fb_tready
  coef_tdata/tvalid/tlast      clk      {coef_tdata* coef_tvalid coef_tlast}
  scan_out[6:0]                clk      {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  ring_out_data/ring_out_valid ring_clk {ring_out_data* ring_out_valid}
  scan_out[7]                  ring_clk scan_out[7]
}

proc worst_slack {ports clock side corner} {
  with_output_to_variable text {
    report_checks -from $ports -to [get_clocks $clock] -path_delay $side -scene $corner \
      -format end -digits 6 -group_path_count 1
  }
  tcl::mathfunc::min {*}[regexp -all -inline -line {(?:-?[0-9.]+)(?= \((?:MET|VIOLATED)\)$)} $text]
}

puts $handle ""
puts $handle [format "%-28s %-9s %-6s %8s %8s" input clock corner setup hold]
foreach {group clock ports} $input_groups {
  set ports [get_ports $ports]
  set period [get_property [get_clocks $clock] period]
  foreach corner $corners {
    lassign [arrivals [lindex $ports 0] $clock $corner] early late
    set setup [expr {$period - [worst_slack $ports $clock max $corner] - $late}]
    set hold [expr {$early - [worst_slack $ports $clock min $corner]}]
    puts $handle [format "%-28s %-9s %-6s %8.3f %8.3f" $group $clock $corner $setup $hold]
  }
}

puts $handle ""
puts $handle [format "%-28s %-9s %-6s %8s %8s" output clock corner max min]
foreach {group clock ports} $output_groups {
  foreach corner $corners {
    set early 1e9
    set late -1e9
    foreach port [get_ports $ports] {
      lassign [arrivals $port $clock $corner] rise_early rise_late fall_early fall_late
      set early [expr {min($early, $rise_early, $fall_early)}]
      set late [expr {max($late, $rise_late, $fall_late)}]
    }
    puts $handle [format "%-28s %-9s %-6s %8.3f %8.3f" $group $clock $corner $late $early]
  }
}
close $handle
puts [exec cat $report]
