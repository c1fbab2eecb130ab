# Scan flops: every kit flop becomes its scan twin before the power grid

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan/floorplan

# The stock scan_replace crashes on IHP once the grid exists, and its lookup is
# not needed here: each sg13g2_df* flop has an sg13g2_sdf* twin with the same
# pins plus SCD and SCE. The instance keeps its name, so its register does too.
set block [odb::get_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match sg13g2_df* $name]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* $name]
        && ![string match *gcp* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($name)"
    continue
  }

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${inst_name}__plain"
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan twins"
if {[llength $kept]} {
  error "scan: [llength $kept] sequential cells have no scan twin: [lrange $kept 0 9]"
}

save_stage 2_floorplan/scan
