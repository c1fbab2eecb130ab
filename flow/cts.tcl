# Clock tree: register trees, SRAM clocks ahead of them, repair at both corners

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage 3_place/$design

set block [odb::get_block]
set dbu [$block getDbUnitsPerMicron]
set reports $results/4_cts/reports
file mkdir $reports

# SRAM clock pins
# The tree builder treats the SRAMs as sinks like any other and ignores
# set_clock_latency on pins. We take their clock pins off the clock net here
# and hang them on the built tree further up, so that they see the edge about
# 0.5 ns before the registers do.
set sram_lead 0.5
set sram_clocks {}
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_clocks [list $port $iterm]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held back from the tree"

# Tree
# IHP's Liberty allows a fanout of 8 on every pin, clock nets included, so
# no cluster is larger. The skew bound keeps the port registers near the
# mean arrival, which the port budgets count from.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2
if {[llength [info procs clock_root]]} {
  clock_root
}

# Clock nets by depth, following buffers and inverters from the port. Nets
# behind a clock gate are left out, since an SRAM must not be gated.
proc tree_nets {port} {
  set found {}
  set level [list [list [[$::block findBTerm $port] getNet] 0]]
  for {set depth 0} {[llength $level] && $depth < 32} {incr depth} {
    set next {}
    foreach entry $level {
      lassign $entry net inverted
      lappend found [list $net $depth $inverted]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $cell -> kind]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
          }
        }
      }
    }
    set level $next
  }
  return $found
}

# Rising arrival at a pin, midway between early and late, at the slow corner
proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Budgets behind the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs on the tree
# Each SRAM gets a buffer beside its clock pin, fed from an upright tree net
# that is not behind a clock gate and drives fewer than eight pins. The nets
# are ranked by the arrival that their driver and distance foretell, and the
# best few are tried in turn until the SRAM's own arrival lands within 0.1 ns
# of the registers' mean arrival less the lead.
set buffer_delay 0.15
set wire_delay_per_um 2e-4
set tolerance 0.1
foreach entry $sram_clocks {
  lassign $entry port iterm
  set inst [$iterm getInst]
  set sram_pin [sta_pin $iterm]
  set target [expr {[mean_clock_arrival $port slow] - $sram_lead}]
  lassign [$iterm getAvgXY] - pin_x pin_y

  set ranked {}
  foreach candidate [tree_nets $port] {
    lassign $candidate net depth inverted
    if {$inverted || [llength [$net getITerms]] >= 8} continue
    set driver [driver $net]
    if {$driver eq ""} continue
    set arrival [rise_arrival [sta_pin $driver] $port]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] - x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend ranked [list [expr {abs($arrival + $buffer_delay + $wire_delay_per_um * $distance - $target)}] $net]
  }
  if {![llength $ranked]} {
    error "cts: no tree net for [$inst getName]"
  }

  set name [string map {. _ \\ {} \[ _ \] _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
  set wire [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $wire
  $iterm connect $wire
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED

  set best ""
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
    set net [lindex $candidate 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([rise_arrival $sram_pin $port] - $target)}]
    [$buffer findITerm A] disconnect
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    if {$error <= $tolerance} break
  }
  [$buffer findITerm A] connect $best
  puts [format "cts: %s from %s, %.3f ns off the target of %.3f ns" [$inst getName] [$best getName] $best_error $target]
}
detailed_placement
estimate_parasitics -placement

# Tree before repair
proc tree_report {file} {
  set handle [open $file w]
  foreach port {clk ring_clk} {
    foreach corner {slow fast} {
      puts $handle [format "%s %s mean_arrival_ns %.3f" $port $corner [mean_clock_arrival $port $corner]]
    }
  }
  foreach entry $::sram_clocks {
    lassign $entry port iterm
    puts $handle [format "%s %s sram_arrival_ns %.3f" [[$iterm getInst] getName] $port [rise_arrival [sta_pin $iterm] $port]]
  }
  close $handle
  report_clock_skew -setup -digits 3 >> $file
  report_clock_skew -hold -digits 3 >> $file
  report_clock_latency -digits 3 >> $file
}
tree_report $reports/tree.rpt

# Repair
# Hold is repaired with 0.1 ns in hand at both corners, the margin that the
# SRAMs' data inputs need at sign-off.
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement

# Results
estimate_parasitics -placement
tree_report $reports/tree_repaired.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
save_stage 4_cts/$design
