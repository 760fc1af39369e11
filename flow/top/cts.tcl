# Top clock tree

source flow/common/setup.tcl
source flow/top/ties.tcl
source flow/top/band.tcl
read_stage_input
read_constraints
set_thread_count $::env(TOP_THREADS)

# Build the trees
# The slices' timing views give each slice clock pin its insertion delay,
# and the tree is balanced against it, so that the top's registers on each
# slice boundary are clocked near the slices' own. The kit's fanout limit
# of 8 binds clock nets too.
# The band's kept cells but the port buffers are PLACED while the tree is
# built, and FIRM again for the legalizing after it (flow/top/band.tcl).
# The tree spends no skew on the data paths: the slices' port budgets
# count from the top's and the slices' mean clock arrival being equal, and
# skew on purpose at a slice clock pin moves that whole slice.
band_release_kept_cells
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -no_timing
band_fix_kept_cells

# Repair adds no cell wider than a channel's rows
set_dont_use $::env(TOP_WIDE_CELLS)

# Constraints again, behind the tree
# The port budgets now count from the tree's mean arrival.
name_layout_mode
read_constraints 1
add_hold_modes 1
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
estimate_parasitics -placement

# Repair setup and hold at both corners, hold in shift mode too
# Hold keeps 0.1 ns in hand for the routed wires.
report_hold_by_scene "cts before repair"
repair_timing -setup -hold -hold_margin 0.1
report_hold_by_scene "cts after repair"

# Legalize
place_slice_ties
detailed_placement
repair_design
place_slice_ties
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_worst_paths cts 20
report_clock_skew > $::env(STAGE_DIR)/reports/cts_skew.txt
report_clock_latency > $::env(STAGE_DIR)/reports/cts_latency.txt
write_stage cts
