# Placement: global, scan stitch, repair and legalization

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan/$design

set density 0.62

# Placement guides
# The registers of each datapath unit are held to its part of the south arm,
# and their logic follows them. The read registers sit along their SRAM's pin
# edge. The register file takes the middle of the basis row at half density,
# so that its nine ports and the lanes' operand registers have room to route.
set block [odb::get_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists instance_prefix]} {
  set instance_prefix ""
}

proc sram_box {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$::instance_prefix${name}.*" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($edge) / $::dbu} }]
    }
  }
  error "no SRAM $name"
}

# Register names keep the escapes of the netlist, which are dropped before
# their prefix is compared.
proc guide {name prefix box} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap edge $box { expr {round($edge * $::dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first $::instance_prefix$prefix $plain] == 0 && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  puts "guide $name: $count registers in {$box}"
}

set pin_halo 20.0
set read_band 40.0
lassign [sram_box u_mem_b1] row_left - - row_top
lassign [sram_box u_mem_b7] - - row_right -
lassign [sram_box u_mem_tx] tx_left tx_bottom tx_right notch_floor
lassign [sram_box u_mem_mat] matrix_left matrix_bottom matrix_right -
set datapath_bottom [expr {$row_top + $pin_halo + $read_band}]
set centre [expr {($row_left + $row_right) / 2}]

foreach name {u_mem_b1 u_mem_b3 u_mem_b5 u_mem_b7} {
  lassign [sram_box $name] left - right top
  guide ${name}_read $name. [list $left [expr {$top + $pin_halo}] $right $datapath_bottom]
}
guide u_mem_tx_read u_mem_tx. [list $tx_left [expr {$tx_bottom - $pin_halo - $read_band}] \
  $tx_right [expr {$tx_bottom - $pin_halo}]]
guide u_mem_mat_read u_mem_mat. [list $matrix_left [expr {$matrix_bottom - $pin_halo - $read_band}] \
  $matrix_right [expr {$matrix_bottom - $pin_halo}]]

set regfile [list [expr {$centre - 200}] $datapath_bottom [expr {$centre + 200}] [expr {$datapath_bottom + 260}]]
guide u_regfile u_regfile. $regfile
set sparse [create_blockage -region $regfile -max_density 50]

# The lane has no guide. Held west of the register file, its registers stayed
# there while its multipliers spread east into the free space, and a partial
# product crossed 1 mm of wire (-0.50 ns at global route).
# The south arm is too low for the basis generator above the lane band, so it
# takes the foot of the west arm, above B1 and below the matrix SRAM.
guide u_basis u_basis. [list $row_left [expr {$datapath_bottom + 260}] $matrix_right [expr {$datapath_bottom + 540}]]

if {[llength [info procs lane_guides]]} {
  lane_guides
}

# First pass, timing-driven. The chains are not stitched yet, and the scan
# inputs that stay open are not timed.
global_placement -density $density -timing_driven

# Scan chains, then a pass that pulls the flops towards their new neighbours
source [file dirname [info script]]/scan_stitch.tcl
global_placement -density $density -incremental

# The guides end with global placement. The legalizer takes a partial
# blockage as a hard one, and it moves the repair's new buffers, which join
# no group, out of every region (over 1 mm where the guides stayed).
odb::dbBlockage_destroy $sparse
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

if {[llength [info procs port_buffers]]} {
  port_buffers
}

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Results
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
save_stage 3_place/$design
