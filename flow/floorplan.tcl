# Floorplan: L-shaped die, SRAM placement, keep-outs and pins

source [file dirname [info script]]/setup.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

# Outline
# The die is an L whose notch in the northeast belongs to the actuator's
# coefficient table, so the notch keeps its size. The width is held by the
# basis row, TX beside its end and the feedback pins ahead of it, and the
# matrix SRAM needs the west arm's 950 um. The south arm's height sets the
# starting utilization: 294 rows give 54.1% over the L-shaped core with the
# frozen netlist's cells after scan (484,033 um2) and the six SRAMs.
set notch_width 1350.0
set notch_height 540.0
set west_arm 950.0
if {![info exists south_arm]} {
  set south_arm 586.44
}
set die_width [expr {$west_arm + $notch_width}]
set die_height [expr {$south_arm + $notch_height}]

# Core margins are whole sites and whole rows, so rows and tracks start in step.
set margin_x [expr {21 * 0.48}]
set margin_y [expr {2 * 3.78}]

proc l_shape {width height arm_x arm_y inset_x inset_y} {
  list $inset_x $inset_y \
    [expr {$width - $inset_x}] $inset_y \
    [expr {$width - $inset_x}] [expr {$arm_y - $inset_y}] \
    [expr {$arm_x - $inset_x}] [expr {$arm_y - $inset_y}] \
    [expr {$arm_x - $inset_x}] [expr {$height - $inset_y}] \
    $inset_x [expr {$height - $inset_y}]
}

initialize_floorplan -site CoreSite \
  -die_area [l_shape $die_width $die_height $west_arm $south_arm 0 0] \
  -core_area [l_shape $die_width $die_height $west_arm $south_arm $margin_x $margin_y]

# Tracks
# Metal1 to Metal5 share the cells' grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals route on Metal2 to Metal5 and reach the cells' Metal1 pins by vias.
# TopMetal1 carries the supply and TopMetal2 is left to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAMs
set block [odb::get_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set notch_edge_y [expr {$south_arm - $margin_y}]

proc sram {name} {
  set found [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *$name*]
  if {[llength $found] != 1} {
    error "expected one SRAM instance for $name, found [llength $found]"
  }
  get_full_name $found
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# Basis row on the south edge, mirrored so that the pins face north. The
# pinless sides are 10 um apart and the row starts clear of the feedback pins.
set row_start 350.0
set row_gap 10.0
set x [snap $row_start 0.48]
foreach name {u_mem_b1 u_mem_b3 u_mem_b5 u_mem_b7} {
  set inst [sram $name]
  place_macro -macro_name $inst -location [list $x $core_bottom] -orientation MX -exact
  set width [[[$block findInst $inst] getMaster] getWidth]
  set x [expr {$x + $width / $dbu + $row_gap}]
}

# Transmit capture at the east end, under the notch, pins facing south
set tx [$block findInst [sram u_mem_tx]]
set tx_width [expr {[[$tx getMaster] getWidth] / $dbu}]
set tx_height [expr {[[$tx getMaster] getHeight] / $dbu}]
place_macro -macro_name [$tx getName] -orientation R0 -exact \
  -location [list [expr {$core_right - $tx_width}] [expr {$notch_edge_y - $tx_height}]]

# Matrix at the north edge of the west arm, pins facing south, centred
set matrix [$block findInst [sram u_mem_mat]]
set matrix_width [expr {[[$matrix getMaster] getWidth] / $dbu}]
set matrix_height [expr {[[$matrix getMaster] getHeight] / $dbu}]
place_macro -macro_name [$matrix getName] -orientation R0 -exact \
  -location [list [snap [expr {($west_arm - $matrix_width) / 2}] 0.48] [expr {$core_top - $matrix_height}]]

# Keep-outs
# Rows stop 5 um short of every SRAM side, which leaves the 10 um gaps of the
# basis row empty. The pin edge gets 20 um, so that its 188 pins (346 on the
# matrix) can leave on Metal2 and Metal3 and the tie cells stand clear of them.
# Row pieces under 14 um are dropped, since they hold little and the legalizer
# packs them badly.
set side_halo 5.0
set pin_halo 20.0
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo -row_min_width 14

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / $dbu - $side_halo}]
  set ux [expr {[$box xMax] / $dbu + $side_halo}]
  if {[$inst getOrient] eq "MX"} {
    set edge [expr {[$box yMax] / $dbu}]
    create_blockage -region [list $lx $edge $ux [expr {$edge + $pin_halo}]]
  } else {
    set edge [expr {[$box yMin] / $dbu}]
    create_blockage -region [list $lx [expr {$edge - $pin_halo}] $ux $edge]
  }
  $inst setPlacementStatus FIRM
}

# Pins
# Each interface sits on its own edge in a fixed order, from south to north on
# vertical edges and from west to east on horizontal ones.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# A pin is 0.2 um wide and 0.72 um deep, which meets the minimum area of
# Metal2 and Metal3, and lies just inside the edge. The side is the direction
# in which the edge faces out of the die.
proc place_row {ports side at start pitch} {
  set depth 0.72
  switch $side {
    south { set layer Metal2; set step 0.48; set inward 1 }
    north { set layer Metal2; set step 0.48; set inward -1 }
    west  { set layer Metal3; set step 0.42; set inward 1 }
    east  { set layer Metal3; set step 0.42; set inward -1 }
  }
  set across [expr {$at + $inward * $depth / 2}]
  set along [snap $start $step]
  foreach port $ports {
    if {[llength [get_ports -quiet $port]] == 0} {
      error "no port $port"
    }
    if {$layer eq "Metal3"} {
      place_pin -pin_name $port -layer $layer -location [list $across $along] -pin_size [list $depth 0.2]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $across] -pin_size [list 0.2 $depth]
    }
    set along [snap [expr {$along + $pitch}] $step]
  }
}

# Feedback capture: south edge, west of the basis row
place_row [concat [bus fb_tdata 32] fb_tvalid fb_tready] south 0 40.0 8.64

# Transmit capture: notch floor, just west of TX
place_row [concat [bus tx_tdata 32] tx_tvalid tx_tready] north $south_arm \
  [expr {$core_right - $tx_width - 20.0 - 33 * 4.8}] 4.8

# Coefficients: notch wall, beside the output registers
place_row [concat [bus coef_tdata 32] coef_tvalid coef_tlast coef_tready] east $west_arm \
  [expr {$south_arm + 80.0}] 6.72

# West edge: test and the core clock level with the south arm, the ring above
place_row [concat [bus scan_in 8] scan_en test_mode] west 0 120.0 6.72
place_row {rst_n clk} west 0 300.0 6.72
place_row [bus scan_out 8] west 0 380.0 6.72
place_row {ring_rst_n ring_clk ring_in_valid} west 0 760.0 6.72
place_row [bus ring_in_data 8] west 0 785.0 6.72
place_row [concat ring_out_valid [bus ring_out_data 8]] west 0 850.0 6.72

save_stage 2_floorplan/floorplan
