# Metal-only change on eco3's routed database: STATUS bit 4, LAG_LIMIT, from
# spare cells beside the ring node

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_routes.tcl

set eco $::env(ECO_DIR)
set reports $eco/reports
file mkdir $reports $eco/steps $eco/final
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fanout_limit 8

load_stage final/$design
set block [odb::get_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$_" [plain [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco4: [llength $found] registers named $name"
  }
  lindex $found 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco4: [$inst getName] drives no net"
}

proc input_loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Pins that are ANDed with a pin inside an AND-OR cell
proc partner_pin {master pin} {
  if {[regexp {^sg13g2_(a21oi|a22oi|a221oi|a21o|a22o|a221o|and2|nand2)_} $master]} {
    return [dict get {A1 A2 A2 A1 B1 B2 B2 B1 A B B A C1 {}} $pin]
  }
  return ""
}

proc partners {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [partner_pin [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set other [[$inst findITerm $pin] getNet]
    if {$other ne "NULL"} {
      lappend found [list [$other getName] $inst]
    }
  }
  return $found
}

# Nets of the change
# The register copies of the ring node, and the STATUS address decode, which
# the read mux ANDs with DONE, SINGULAR and START_IGNORED alike.
set done [output_net [find_register u_ring.status_done]]
set singular [output_net [find_register u_ring.copy_singular]]
set ignored [output_net [find_register u_ring.start_ignored]]
set lag {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend lag [output_net [find_register u_ring.copy_lag\[$bit\]]]
}
set decodes {}
foreach net [list $done $singular $ignored] {
  dict set decodes [$net getName] [lsort -unique [lmap entry [partners $net] { lindex $entry 0 }]]
}
set common [dict get $decodes [$done getName]]
dict for {name list} $decodes {
  set common [lmap item $common { expr {$item in $list ? $item : [continue]} }]
}
if {[llength $common] != 1} {
  error "eco4: [llength $common] nets are ANDed with DONE, SINGULAR and START_IGNORED alike: $common"
}
set status_decode [$block findNet [lindex $common 0]]

# Bit 4 of the read value
# The AND-OR-invert cell that takes LAG bit 4 gives bit 4's read value
# inverted; the new term is ANDed into that net in inverted form.
set gates [lmap entry [partners [lindex $lag 4]] {
  set inst [lindex $entry 1]
  expr {[regexp {oi_\d+$} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $gates] != 1} {
  error "eco4: [llength $gates] inverting AND-OR cells read LAG bit 4"
}
set read_gate [lindex $gates 0]
set read_net [output_net $read_gate]

# Spare groups beside the ring node, from eco3's list, nearest the read cell first
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

lassign [centre_of $read_gate] read_x read_y
set handle [open $results/final/spare_groups.txt]
set near {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 4 && [lindex $line 1] eq "ring_node"} {
    lassign $line group - x y
    lappend near [list $group [expr {abs($x * $dbu - $read_x) + abs($y * $dbu - $read_y)}]]
  }
}
close $handle
set near [lmap entry [lsort -real -index 1 $near] { lindex $entry 0 }]
if {![llength $near]} {
  error "eco4: no spare group beside the ring node in $results/final/spare_groups.txt"
}

proc is_tie_net {net} {
  regexp {^spare_g\d+_tie_(lo_\d+|hi)$} [$net getName]
}

proc unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
      return 0
    }
  }
  return 1
}

set used {}
proc take {kind} {
  foreach group $::near {
    foreach inst [lsort -dictionary [lmap inst [$::block getInsts] {
        expr {[string match spare_${group}_${kind}_* [$inst getName]] ? $inst : [continue]} }]] {
      if {[unused $inst] && $inst ni $::used} {
        lappend ::used $inst
        return $inst
      }
    }
  }
  error "eco4: no unused spare $kind beside the ring node"
}

# Connections
set before [net_pins]
global_route -start_incremental

proc wire {kind inputs} {
  set inst [take $kind]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set out [odb::dbNet_create $::block eco4_[$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  return $out
}

# LAG all zero or all one
set low_three [wire nor3_1 [list A [lindex $lag 0] B [lindex $lag 1] C [lindex $lag 2]]]
set low_two [wire nor2_2 [list A [lindex $lag 3] B [lindex $lag 4]]]
set high_three [wire nand3_1 [list A [lindex $lag 0] B [lindex $lag 1] C [lindex $lag 2]]]
set high_two [wire nand2_2 [list A [lindex $lag 3] B [lindex $lag 4]]]
set all_high [wire nor2_2 [list A $high_three B $high_two]]
set inside [wire a21oi_1 [list A1 $low_three A2 $low_two B1 $all_high]]

# DONE and not SINGULAR
set not_done [wire inv_2 [list A $done]]
set lag_limit [wire nor3_1 [list A $not_done B $singular C $inside]]

# Into bit 4's inverted read value, ahead of the response select
set read_loads [lmap iterm [$read_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set read_high [wire inv_2 [list A $read_net]]
set status_term [wire a21oi_1 [list A1 $status_decode A2 $lag_limit B1 $read_high]]
foreach iterm $read_loads {
  $iterm disconnect
  $iterm connect $status_term
}

foreach net [concat $lag [list $done $singular $status_decode $read_net]] {
  if {[input_loads $net] > $fanout_limit} {
    error "eco4: [$net getName] drives [input_loads $net] pins, over the limit of $fanout_limit"
  }
}

# Nets of the change
# Every net whose pins changed: the new nets, the sources that gained a load,
# bit 4's read net, and the tie nets that gave up the spare inputs.
set after [net_pins]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set changed [lsort $changed]
set handle [open $reports/changed_nets.txt w]
puts $handle [join $changed \n]
close $handle

# New paths before routing, from placement estimates
set new_pins [concat {*}[lmap inst $used { get_pins -of_objects [get_cells [$inst getName]] }]]
proc new_paths {label file} {
  set handle [open $file a]
  foreach corner $::corners {
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -through $::new_pins -path_delay $side -scene $corner -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $handle [format "%-22s %-5s %-4s %s" $label $name $corner $slack]
      if {[llength $paths]} {
        with_output_to_variable text {
          report_checks -through $::new_pins -path_delay $side -scene $corner -digits 3 -fields {fanout cap slew}
        }
        puts $::path_handle "$label, $name, $corner corner\n$text"
      }
    }
  }
  close $handle
}
set path_handle [open $reports/paths.txt w]
file delete $reports/slacks.txt
estimate_parasitics -placement
new_paths "new paths, placed" $reports/slacks.txt

# Held wires
# The router moves wires of nets it was not asked to route. Every other net
# with wires in the change's area is made special for the route, with its
# shapes copied as special wires, which the router keeps as they are. Its own
# wires are set aside meanwhile and put back after.
set box_x0 1e12
set box_y0 1e12
set box_x1 -1e12
set box_y1 -1e12
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    set box_x0 [expr {min($box_x0, [$box xMin])}]
    set box_y0 [expr {min($box_y0, [$box yMin])}]
    set box_x1 [expr {max($box_x1, [$box xMax])}]
    set box_y1 [expr {max($box_y1, [$box yMax])}]
  }
}
set margin [expr {100 * $dbu}]
set area [list [expr {$box_x0 - $margin}] [expr {$box_y0 - $margin}] [expr {$box_x1 + $margin}] [expr {$box_y1 + $margin}]]
lassign $area area_x0 area_y0 area_x1 area_y1

set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$box eq "NULL"} continue
  if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco4: [llength $held] nets held in ([expr {$area_x0 / $dbu}] [expr {$area_y0 / $dbu}]) ([expr {$area_x1 / $dbu}] [expr {$area_y1 / $dbu}])"

# Routes of the changed nets alone
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt -droute_time_limit 3600 -verbose 1

foreach entry $held {
  lassign $entry net wire
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
write_db $eco/steps/1_route.odb

# New paths on the routes
corner_parasitics $reports/routed
new_paths "new paths, routed" $reports/slacks.txt
close $path_handle

write_db $eco/final/$design.odb
write_def $eco/final/$design.def
write_verilog -remove_cells $fillers $eco/final/$design.v

# Summary
set handle [open $reports/changes.txt w]
puts $handle "STATUS decode [$status_decode getName], bit 4 read cell [$read_gate getName] ([[$read_gate getMaster] getName]), net [$read_net getName]"
puts $handle "spare groups beside the ring node: $near"
puts $handle "spare cells used: [llength $used]"
foreach inst $used {
  lassign [centre_of $inst] x y
  puts $handle [format "  %-26s %-18s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $handle "nets changed: [llength $changed]"
puts $handle "nets held for the route: [llength $held]"
close $handle
report_routed $eco/final/reports
puts [exec cat $reports/changes.txt $reports/slacks.txt]
