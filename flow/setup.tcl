# Libraries, corners and parasitics shared by every stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "wheatear_dpd"}]

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/flow/1_synth/$design.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow"}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# A derivative's own outline, names, guides and clock root. Release 1.0 names
# no settings file and keeps the values written in the stages.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}

# Corners
# The slow corner alone sets setup up to placement. From the clock tree on, a
# stage sets corners to {slow fast} before it sources this file, so that hold
# is repaired at the fast corner too. The SRAMs' fast view is characterized at
# -55 C, the cells' at -40 C.
if {![info exists corners]} {
  set corners slow
}
set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set only [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$only $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach sram $srams {
    read_liberty {*}$only $sram_dir/lib/${sram}_[dict get $sram_corner $corner].lib
  }
}

# Repair adds no clock gate, bus holder or the platform's barred flop. The
# netlist's own slgcp gates stay where they are.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Stage databases: each stage reads the last one and leaves an .odb and a .def.
# Behind the tree the port budgets follow the clock arrival at the registers,
# so a stage after it sets ::clock_tree_built before it loads.
proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_sdc $::sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  file mkdir [file dirname $::results/$stage]
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# Parasitics of the routes at each loaded corner, extracted as sign-off does
# it: the rules give nominal wires, and the capacitance is taken 12% higher
# at the slow corner and 12% lower at the fast one. The SPEF of each corner
# is written to PREFIX_CORNER.spef, and kept only if asked.
proc corner_parasitics {prefix {keep 0}} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set nominal ${prefix}_nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  file delete $nominal
  foreach corner $::corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in the extracted SPEF"
    }
    set spef ${prefix}_$corner.spef
    set handle [open $spef w]
    puts -nonewline $handle $scaled
    close $handle
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
    if {!$keep} {
      file delete $spef
    }
  }
}

# Worst and total negative slack of one side at one corner, in ns
proc slack_summary {side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -scene $corner -format end -digits 4 \
      -group_path_count 1000000 -endpoint_path_count 1
  }
  set worst 1e9
  set total 0.0
  foreach {- slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  list $worst $total
}

# Routed results: router markers, antennas and extracted timing, written to
# FOLDER/routed.txt. Extraction drops the router's patches, so this comes
# after the stage is saved.
proc report_routed {folder} {
  file mkdir $folder
  detailed_route -check_only -output_drc $folder/check_drc.rpt
  set handle [open $folder/check_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  set antennas [check_antennas -report_file $folder/antenna.rpt]
  corner_parasitics $folder/$::design
  report_checks -path_delay max -group_path_count 5 -digits 3 > $folder/setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $folder/hold.rpt
  report_clock_skew -setup -digits 3 > $folder/skew.rpt
  report_clock_skew -hold -digits 3 >> $folder/skew.rpt
  set handle [open $folder/routed.txt w]
  puts $handle "router_violations $markers"
  puts $handle "antenna_violations $antennas"
  foreach corner $::corners {
    foreach {side name} {max setup min hold} {
      lassign [slack_summary $side $corner] slack total
      puts $handle [format "%s %s wns %.3f tns %.3f" $name $corner $slack $total]
    }
  }
  foreach port {clk ring_clk} {
    foreach corner $::corners {
      puts $handle [format "%s %s mean_arrival_ns %.3f" $port $corner [mean_clock_arrival $port $corner]]
    }
  }
  close $handle
}
