# Two-lane derivative: outline, instance names, lane guides and clock root

# Outline
# The notch, the width and the west arm are those of release 1.0. The south
# arm takes the second lane's area: 315 rows over the L-shaped core give 54%
# starting utilization with the derivative's cells after scan and the SRAMs.
set south_arm 665.82

# The derivative's top holds the engine as u_core.
set instance_prefix u_core.

# Lane guides
# Each lane's registers are held to its own side of the register file for
# global placement, so that both write-to-operand paths have about the same
# length. The placer would otherwise pull both lanes onto the register file's
# middle and overlap them. The guides end before legalization with the others.
proc lane_guides {} {
  set width 350.0
  set height 300.0
  lassign $::regfile left bottom right -
  guide u_lane0 {u_lane[0].} [list [expr {$left - $width}] $bottom $left [expr {$bottom + $height}]]
  guide u_lane1 {u_lane[1].} [list $right $bottom [expr {$right + $width}] [expr {$bottom + $height}]]
}

# Clock root
# In release 1.0 the clk pin fed the tree's first buffer through about a
# millimetre of wire. Here a strong buffer beside the pin drives that wire.
proc clock_root {} {
  set block [odb::get_block]
  set port [$block findBTerm clk]
  set net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_root_buffer]
  set tree_net [odb::dbNet_create $block clk_root]
  $tree_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tree_net
  set box [$port getBBox]
  $buffer setLocation [expr {[$box xMax] + 2000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: clk_root_buffer beside the clk pin"
}

# Power recovery ECO
# Lane 1's multiplier lies between the base-term registers and the mask
# logic's balanced place, and its worst path (+0.375 ns) carries half of its
# load in coupling. The mask logic starts east of it, in the free row under
# TX, and the strip's mask buffers at the strip's east end, so that the mask
# wires reach the enable gates along the strip, below the multiplier.
set eco2_mask_location {2200 410}
set eco2_buffer_locations {b1 {2200 245} b3 {2200 245} b5 {2200 245} b7 {2200 245}}
