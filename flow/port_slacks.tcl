# Worst setup and hold slack of the paths from each input port and to each
# output port, at each corner, on a final database: the released one, or
# with RESULTS an ECO's folder. Functional mode, extracted parasitics.

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage final/$design
set reports $results/final/reports
file mkdir $reports
corner_parasitics $reports/port_slacks

# worst slack of the paths that report_checks gives, or - where none is timed
proc worst {args} {
  with_output_to_variable text { report_checks {*}$args -format end -digits 3 -group_path_count 1000 }
  set slacks [lmap {- slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set slack }]
  if {![llength $slacks]} {
    return -
  }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set handle [open $reports/port_slacks.txt w]
puts $handle "$design, worst slack in ns of the paths through each port, func mode"
puts $handle [format "%-18s %-6s %10s %10s %10s %10s" port dir setup_slow hold_slow setup_fast hold_fast]
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
  foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set row {}
    foreach corner $corners {
      foreach delay {max min} {
        lappend row [worst $side [get_ports $port] -path_delay $delay -scene $corner]
      }
    }
    puts $handle [format "%-18s %-6s %10s %10s %10s %10s" $port $direction {*}$row]
  }
}
close $handle
