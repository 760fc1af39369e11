# Slice power grid

source flow/common/setup.tcl
read_stage_input
read_constraints

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the cells, and TopMetal1 stripes that are the slice's
# supply pins, where the top's TopMetal2 straps land.
set stripe_pitch 37.8
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $stripe_pitch -offset [expr {$stripe_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Each SRAM has its supplies on upright Metal4 pins. Metal5 stripes cross
# them, often enough to meet the short VDD! pins of the periphery several
# times, and reach the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

report_stage pdn
write_stage pdn
