# Global route: port cells, layer adjustments, repair on routes, antennas

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 4_cts/$design

set block [odb::get_block]
set reports $results/5_route/reports
file mkdir $reports

# Port buffers
# Each port that switches must meet a buffer before any logic, and the
# repairs of placement took some of these out. An input whose loads are not
# all buffers gets one, and so does an output that is not driven by a buffer
# of its own. Every port buffer is marked dont_touch, so that the repairs
# from here on leave them.
proc input_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set iterm
  }
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [string map {\[ _ \] _} [$bterm getName]]
  set loads [input_loads $net]

  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength $loads]} continue
    set buffered 0
    foreach iterm $loads {
      incr buffered [is_buffer [$iterm getInst]]
    }
    if {$buffered < [llength $loads]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -buffer_name ${name}_port_buffer -net_name ${name}_port
      incr port_buffers
    }
    foreach iterm [input_loads $net] {
      [$iterm getInst] setDoNotTouch 1
    }
    continue
  }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [is_buffer $driver] && ![llength $loads]} {
    $driver setDoNotTouch 1
    continue
  }
  # The port keeps its net, whose name the netlist writer gives the port, and
  # the logic moves to a new net. Moving the port instead left two nets of
  # one name in the netlist, a loop through the buffer.
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  set inner_net [odb::dbNet_create $block ${name}_inner]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts "route: $port_buffers port buffers added"

# Port diodes
# The block's abstract carries no antenna figures, so the chip's router can
# leave a long wire on one of our inputs while its own check passes. Every
# input port gets a diode beside its pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set cell [odb::dbInst_create $block $diode "port_diode_[incr diodes]"]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $held
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
}
puts "route: $diodes port diodes"
detailed_placement
global_connect

# Layers
# Crowding Metal2 slows the detailed router most, so the lower layers give
# up more of their capacity to the global router than the upper ones.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair on global routes
# The estimates here read about 0.8 ns better than the extracted routes at
# the slow corner, where sign-off adds 12% to the capacitance, so setup is
# repaired with part of that in hand.
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0.4 -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
check_antennas -report_file $reports/antenna_global.rpt

# Results
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/setup_global.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_global.rpt
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set handle [open $reports/global.txt w]
puts $handle [format "setup_wns_ns %.3f" $setup_slack]
puts $handle [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $handle [format "hold_wns_ns %.3f" $hold_slack]
close $handle
report_design_area
save_stage 5_route/global
if {[llength [info procs check_pin_loads]]} {
  check_pin_loads $reports
}

# Detailed routing starts only on global routes that keep 0.2 ns of setup in
# hand, since the extracted routes read about 0.8 ns worse and the ECO makes
# up about 0.4. The global router has already refused any overflow.
if {$setup_slack < 0.2 || $hold_slack < 0.0} {
  error "route: global routes miss timing (setup [format %.3f $setup_slack], hold [format %.3f $hold_slack] ns)"
}
