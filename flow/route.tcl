# Detailed route, fill and the routed database

set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 5_route/global

set reports $results/5_route/reports
file mkdir $reports

# Route
# A route that has not closed within the hour stops with its violations
# left, and routed.txt counts them.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt -droute_time_limit 3600 -verbose 1

# Fill
# Plain fill cells only, since the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 5_route/$design

report_routed $reports
