# Slice abstract for the top

# One corner serves the physical view
set ::env(FLOW_CORNERS) slow
source flow/common/setup.tcl
read_stage_input

# Physical view
# The timing views are built from the final layout's netlist and
# parasitics by flow/handoff/liberty.tcl.
file mkdir $::env(VIEW_DIR)
write_abstract_lef $::env(VIEW_DIR)/$::env(DESIGN).lef
