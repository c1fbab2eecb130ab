# Power grid: Metal1 rails, TopMetal1 straps, Metal5 over the SRAMs

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan/scan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins. There is no ring, because
# the chip joins the straps from TopMetal2, and TopMetal2 stays empty here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as upright Metal4 bars, which the
# core grid never reaches. Level Metal5 straps cross the bars over the whole
# macro, 2 um wide every 10 um, so both the periphery (VDD!) and the array
# (VDDARRAY!) get several vias, and the TopMetal1 straps land on them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan/$design
