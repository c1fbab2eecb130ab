# Picture of a stage, drawn from its DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $::env(DEF)

# The display controls need the GUI, so the supply wires are dropped from
# this session instead, to let the cells show.
if {[info exists ::env(NO_GRID)] && $::env(NO_GRID)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
}
# KEEP_NETS=PATTERN keeps the wires of the signal nets that it matches
# alone, and KEEP_NET_LIST=FILE those of the nets that the file names
if {[info exists ::env(KEEP_NET_LIST)]} {
  set handle [open $::env(KEEP_NET_LIST)]
  set kept [split [string trim [read $handle]] \n]
  close $handle
}
if {[info exists ::env(KEEP_NETS)] || [info exists kept]} {
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[info exists ::env(KEEP_NETS)] && [string match $::env(KEEP_NETS) $name]} continue
    if {[info exists kept] && $name in $kept} continue
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# KEEP_CELLS=PATTERN keeps the standard cells that it matches alone, with
# the macros, to show where they lie
if {[info exists ::env(KEEP_CELLS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(KEEP_CELLS) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# AREA="x0 y0 x1 y1" in um draws that part alone
set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]
save_image {*}$area -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}] $::env(PNG)
