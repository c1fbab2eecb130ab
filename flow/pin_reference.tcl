# Pin figures of a final database (flow/pin_figures.tcl), written to
# final/reports/pin_figures.csv: the reference that a later layout in the
# same place is trimmed to

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/pin_figures.tcl
load_stage final/$design
set reports $results/final/reports
file mkdir $reports
corner_parasitics $reports/pin_reference
write_pin_figures $reports/pin_figures.csv
