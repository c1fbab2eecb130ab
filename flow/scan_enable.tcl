# scan_en at the final database, shift mode: buffer tree, arrival and slew at the selects

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set sdc constraints/shift.sdc
load_stage final/$design
set reports $results/final/reports
file mkdir $reports
corner_parasitics $reports/scan_enable

# Buffer tree
# The walk follows buffers and inverters from the port. Every other input
# that it meets is a sink. Logic may take scan_en inverted, a select never.
set block [odb::get_block]
set frontier [list [list [[$block findBTerm scan_en] getNet] 0]]
set level 0
set tree {}
set sinks {}
while {[llength $frontier]} {
  incr level
  set next {}
  set cells {}
  foreach entry $frontier {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master kind]} {
        dict incr cells $master
        set flip [expr {$inverted ^ [string match *inv* $kind]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [list [$output getNet] $flip]
          }
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCE" && [string match sg13g2_sdf* $master]} {
        set group "scan mux select"
      } elseif {$pin eq "SCE"} {
        set group "clock gate test enable"
      } else {
        set group "logic input"
      }
      lappend sinks [list $group [$inst getName]/$pin $level $inverted]
    }
  }
  if {[dict size $cells]} {
    lappend tree [list $level $cells]
  }
  set frontier $next
}

set handle [open $reports/scan_enable.rpt w]
puts $handle "scan_en buffer tree (level: cells)"
foreach entry $tree {
  lassign $entry depth cells
  set count [tcl::mathop::+ {*}[dict values $cells]]
  puts $handle [format "  %2d: %4d  %s" $depth $count [join [lmap {name number} $cells { format "%s x%d" $name $number }] ", "]]
}

# Sinks by kind
set wrong 0
set select_pins {}
puts $handle "sinks (kind: count, deepest level)"
foreach group {"scan mux select" "clock gate test enable" "logic input"} {
  set found [lsearch -all -inline -index 0 $sinks $group]
  set deepest [tcl::mathfunc::max 0 {*}[lmap sink $found { lindex $sink 2 }]]
  puts $handle [format "  %-24s %5d  %d" $group [llength $found] $deepest]
  foreach sink $found {
    if {$group eq "logic input"} continue
    lappend select_pins [lindex $sink 1]
    if {[lindex $sink 3]} {
      incr wrong
      puts $handle "  inverted: [lindex $sink 1]"
    }
  }
}
if {$wrong} {
  close $handle
  error "scan_enable: $wrong selects see scan_en inverted"
}
if {![llength $select_pins]} {
  close $handle
  error "scan_enable: no select pin found behind scan_en"
}

# Arrival and slew at the selects
# Arrivals count from the port, so the shift budget's 18 ns and the clock
# reference are left out.
set port [get_ports scan_en]
set start [get_property $port arrival_max_rise]
set latest {0 {} 0}
set slowest {0 {}}
set earliest {1e9 {}}
foreach name $select_pins {
  set pin [get_pins $name]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $start}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) \
    - [get_property $port arrival_min_rise]}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$late > [lindex $latest 0]} {
    set latest [list $late $name $slew]
  }
  if {$slew > [lindex $slowest 0]} {
    set slowest [list $slew $name]
  }
  if {$early < [lindex $earliest 0]} {
    set earliest [list $early $name]
  }
}
puts $handle [format "latest arrival at a select, slow: %.3f ns at %s, slew %.3f ns" {*}$latest]
puts $handle [format "largest slew at a select, slow: %.3f ns at %s" {*}$slowest]
puts $handle [format "earliest arrival at a select, fast: %.3f ns at %s" {*}$earliest]
close $handle

# Worst paths from the port
report_checks -from $port -path_delay max -scene slow -fields {slew cap fanout} -digits 3 >> $reports/scan_enable.rpt
report_checks -from $port -path_delay min -scene fast -fields {slew cap fanout} -digits 3 >> $reports/scan_enable.rpt
puts [exec head -40 $reports/scan_enable.rpt]
