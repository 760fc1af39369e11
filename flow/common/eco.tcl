# ECO on the routed database

source flow/common/setup.tcl
read_stage_input
name_layout_mode
read_constraints 1
add_hold_modes 1

# Apply the level's ECO scripts in name order
# Each script edits the routed database in place; with none, the routed
# database passes through unchanged.
set scripts [lsort [glob -nocomplain eco/$::env(DESIGN)/*.tcl]]
foreach script $scripts {
  puts "eco: applying $script"
  source $script
}

extract_wires
report_hold_by_scene "eco after"
report_stage eco
write_stage eco
