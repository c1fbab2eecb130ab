# Final database, DEF and netlist, with the routed reports

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 6_eco/$design

set final $results/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$design.v

report_routed $final/reports
if {[llength [info procs check_pin_loads]]} {
  check_pin_loads $final/reports
}
report_design_area
