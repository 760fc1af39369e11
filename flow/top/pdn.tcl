# Top power grid

source flow/common/setup.tcl
source flow/top/straps.tcl
read_stage_input

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip grid
# Rails on Metal1 in the top's rows, TopMetal1 straps down the top's regions
# only, and TopMetal2 straps along the whole strip, which carry the supply
# pins and cross the slices' own TopMetal1 supply pins.
define_pdn_grid -name strip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid strip -layer Metal1 -width 0.44 -followpins
foreach strap [tm1_straps] {
  lassign $strap offset pitch count spacing
  add_pdn_stripe -grid strip -layer TopMetal1 -width $::env(TOP_TM1_WIDTH) \
    -spacing $spacing -pitch $pitch -offset $offset -number_of_straps $count
}
add_pdn_stripe -grid strip -layer TopMetal2 -width $::env(TOP_TM2_WIDTH) \
  -pitch $::env(TOP_TM2_PITCH) -offset $::env(TOP_TM2_OFFSET)
add_pdn_connect -grid strip -layers {Metal1 TopMetal1}
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

# Slices
# Each slice brings its supply pins on TopMetal1; TopMetal2 crosses them.
define_pdn_grid -name slices -macro -cells cem_slice
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# Center SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} -halo 0
add_pdn_stripe -grid srams -layer Metal5 -width $::env(TOP_SRAM_M5_WIDTH) \
  -pitch $::env(TOP_SRAM_M5_PITCH) -offset $::env(TOP_SRAM_M5_OFFSET)
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DIR)/pdn.odb
