# Slice clock tree

source flow/common/setup.tcl
read_stage_input
read_constraints

# Build the tree
# The kit's fanout limit of 8 binds clock nets too, so a leaf cluster holds
# at most eight sinks. Unbounded, the builder spends about 1 ns of skew on
# data paths, far past the sign-off window for port registers (300 ps).
# The channel fences come down for the tree and its repairs, whose cells
# would otherwise stand outside the channels, far from their registers.
set fences [lift_channel_fences]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15

# Constraints again, behind the tree
# The port budgets now count from the tree's mean arrival.
read_constraints 1
estimate_parasitics -placement

# Repair setup and hold at both corners
# Hold into the SRAMs' inputs keeps 0.1 ns in hand for the routed wires.
# The port nets stay as placement left them.
set port_nets [get_nets -quiet -of_objects [concat [all_inputs] [all_outputs]]]
set_dont_touch $port_nets
repair_timing -setup -hold -hold_margin 0.1
restore_channel_fences $fences

# Legalize, and mend what the moves out of the channels broke
detailed_placement
repair_design
unset_dont_touch $port_nets
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_worst_paths cts 20
report_clock_skew > $::env(STAGE_DIR)/reports/cts_skew.txt
write_stage cts
