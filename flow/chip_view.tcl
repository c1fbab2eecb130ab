# The block as the chip sees it: abstract, Liberty of one corner, pin timing

set corner $::env(CORNER)
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/chip_view"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "wheatear_dpd"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $reports

# Abstracts and libraries
# Only one corner is loaded, so that the block's model can't be timed
# against the other corner's cells.
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $handoff/$design.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
read_liberty $handoff/${design}_$corner.lib

# Wrapper top
set buses {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$design]] {
  regexp {^(\w+)(?:\[(\d+)\])?$} [get_name $pin] -> name bit
  dict lappend buses $name {*}$bit
  dict set directions $name [get_property $pin direction]
}
set wrapper $reports/chip_top_$corner.v
set handle [open $wrapper w]
puts $handle "module chip_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
  puts $handle "  [dict get $directions $name] $range$name;"
}
puts $handle "  $design u_dpd ([join [lmap name [dict keys $buses] { format .%s(%s) $name $name }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design chip_top

# Ideal clocks at the pins
set clock_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 8.695}]
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Inputs at the clock edge, outputs on the block's own loads
# Every input is given a delay on both clocks. The asynchronous groups then
# leave each pin with the checks of its own clock only.
set_clock_groups -asynchronous -group clk -group ring_clk
set data_inputs [delete_from_list [all_inputs] [get_ports {clk ring_clk}]]
set_input_delay 0.0 -clock clk $data_inputs
set_input_delay 0.0 -clock ring_clk -add_delay $data_inputs
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports fb_tready]

# Port groups
set input_groups {
  tx_tdata/tx_tvalid       clk      {tx_tdata* tx_tvalid}
  fb_tdata/fb_tvalid       clk      {fb_tdata* fb_tvalid}
  coef_tready              clk      coef_tready
  rst_n                    clk      rst_n
  scan_in[6:0]             clk      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  ring_in_data/ring_in_valid ring_clk {ring_in_data* ring_in_valid}
  ring_rst_n               ring_clk ring_rst_n
  scan_in[7]               ring_clk scan_in[7]
  scan_en                  -        scan_en
  test_mode                -        test_mode
}
set output_groups {
  tx_tready                    clk      tx_tready
  fb_tready                    clk      fb_tready
  coef_tdata/tvalid/tlast      clk      {coef_tdata* coef_tvalid coef_tlast}
  scan_out[6:0]                clk      {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  ring_out_data/ring_out_valid ring_clk {ring_out_data* ring_out_valid}
  scan_out[7]                  ring_clk scan_out[7]
}

proc block_pins {ports} {
  get_pins [lmap port $ports { string cat u_dpd/ $port }]
}

proc largest_capacitance {pins} {
  set cell [get_full_name [get_lib_cells */$::design]]
  tcl::mathfunc::max {*}[lmap pin $pins {
    get_property [get_lib_pins $cell/[get_property $pin lib_pin_name]] capacitance
  }]
}

proc format_time {value} {
  if {abs($value) > 1e6} {
    return -
  }
  format %.3f $value
}

# Setup and hold at the pins of a group: with the edge at 0 and no input
# slew, setup is the period less the worst setup slack, and hold is the
# negated worst hold slack.
proc input_figures {ports clock} {
  if {$clock eq "-"} {
    return {- -}
  }
  set pins [block_pins $ports]
  set period [get_property [get_clocks $clock] period]
  set setup [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  set hold [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
  list [format_time [expr {$period - $setup}]] [format_time [expr {-$hold}]]
}

proc output_figures {ports} {
  set pins [block_pins [lmap port [get_ports $ports] { get_name $port }]]
  set late [tcl::mathfunc::max {*}[lmap pin $pins {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
  }]]
  set early [tcl::mathfunc::min {*}[lmap pin $pins {
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
  }]]
  list [format_time $late] [format_time $early]
}

# Pin and ideal timing
# With ideal clocks the timer moves every check and launch of the macro by
# its min or max clock tree path, as if the chip's tree were already built
# to the block's registers. Propagated clocks, which see no cell or wire up
# to the pins here, give the figures at the pins themselves.
set figures {}
foreach mode {pin ideal} {
  if {$mode eq "pin"} {
    set_propagated_clock [all_clocks]
  } else {
    unset_propagated_clock [all_clocks]
  }
  foreach {group clock ports} $input_groups {
    dict set figures $mode $group [input_figures $ports $clock]
  }
  foreach {group clock ports} $output_groups {
    dict set figures $mode $group [output_figures $ports]
  }
}

# Report
set report $reports/chip_view_$corner.txt
set handle [open $report w]
puts $handle "$design, $corner corner, clocks at the pins: times in ns, capacitance in pF"
puts $handle "ideal_*: as the timer applies the model to ideal clocks, moved by its clock tree paths"
puts $handle ""
set layout "%-28s %-9s %5s %8s %8s %12s %12s %8s"
puts $handle [format $layout input clock pins setup hold ideal_setup ideal_hold cap]
foreach {group clock ports} $input_groups {
  set pins [block_pins $ports]
  puts $handle [format $layout $group $clock [llength $pins] {*}[dict get $figures pin $group] \
    {*}[dict get $figures ideal $group] [format %.4f [largest_capacitance $pins]]]
}
puts $handle ""
puts $handle [format $layout output clock pins max min ideal_max ideal_min cap]
foreach {group clock ports} $output_groups {
  set pins [block_pins [lmap port [get_ports $ports] { get_name $port }]]
  puts $handle [format $layout $group $clock [llength $pins] {*}[dict get $figures pin $group] \
    {*}[dict get $figures ideal $group] [format %.4f [largest_capacitance $pins]]]
}
puts $handle ""
puts $handle [format "%-28s %8s" "clock pin" cap]
foreach port {clk ring_clk} {
  puts $handle [format "%-28s %8.4f" $port [largest_capacitance [block_pins $port]]]
}
close $handle

# Worst paths at the pins
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 2 -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report

# Pin timing, one row a port bit
# A port that is in no group stops the run, so that a comparison with
# another revision can't lose it.
set pin_clocks {clk clk ring_clk ring_clk}
foreach {group clock ports} [concat $input_groups $output_groups] {
  foreach port [get_ports $ports] {
    dict set pin_clocks [get_full_name $port] $clock
  }
}
set rows [list port,direction,clock,setup,hold,max,min,capacitance]
foreach name [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {![dict exists $pin_clocks $name]} {
    error "chip_view: port $name is in no port group"
  }
  set clock [dict get $pin_clocks $name]
  set direction [get_property [get_ports $name] direction]
  if {$direction eq "output"} {
    set times [list - - {*}[output_figures [list $name]]]
  } elseif {$name in {clk ring_clk}} {
    set times {- - - -}
  } else {
    set times [list {*}[input_figures [list $name] $clock] - -]
  }
  set cap [format %.4f [largest_capacitance [block_pins [list $name]]]]
  lappend rows [join [list $name $direction $clock {*}$times $cap] ,]
}
set handle [open $reports/chip_view_${corner}_pins.csv w]
puts $handle [join $rows \n]
close $handle

puts [exec cat $report]
