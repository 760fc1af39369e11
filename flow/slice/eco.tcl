# Slice ECO

source flow/common/setup.tcl
read_stage_input
read_constraints 1

# Apply the slice's ECO scripts in name order
# Each script edits the routed database in place; with none, the routed
# database passes through unchanged.
set scripts [lsort [glob -nocomplain eco/cem_slice/*.tcl]]
foreach script $scripts {
  puts "eco: applying $script"
  source $script
}

estimate_parasitics -placement
report_stage eco
write_stage eco
