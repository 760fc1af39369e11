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
# supply pins, where the top's TopMetal2 straps land. Each stripe takes a
# via stack down to every rail of its net, which closes about six tracks
# of Metal2 and Metal4 over the whole height, so the stripes stand no
# closer than the rails need: 75.6 um of pitch leaves a rail at most
# 37.8 um from its stripe, well under 1 mV of drop at the slice's current.
set stripe_pitch 75.6
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $stripe_pitch -offset [expr {$stripe_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Each SRAM has its supplies on upright Metal4 pins. Metal5 stripes cross
# them, often enough to meet the short VDD! pins of the periphery several
# times, and reach the TopMetal1 stripes above.
# The feedthrough pins of the floorplan sit between these stripes.
lassign $::env(SLICE_SRAM_STRIPES) stripe_offset stripe_pitch stripe_width
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

report_stage pdn
write_stage pdn
