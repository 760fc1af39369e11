# Slice placement

source flow/common/setup.tcl
read_stage_input
read_constraints

# Spread the cells, timing and routing driven
global_placement -timing_driven -routability_driven -density $::env(SLICE_PLACE_DENSITY)

# Buffer every switching port
# Sign-off wants a buffer at each port, and the feedthroughs get one at
# each end, so that the top sees the same load at every slice pin.
buffer_ports -inputs -outputs

# Repair slew, load and setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
report_worst_paths place 20
write_stage place
