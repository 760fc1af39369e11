# Slice abstract for the top

# One corner a session
# With several corners loaded, every view would get the slow corner's clock
# to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set ::env(FLOW_CORNERS) $corner
source flow/common/setup.tcl
read_stage_input

# Constraints without port drivers
# Behind the clock tree the budgets count from the tree's mean arrival.
set ::abstract_view 1
read_constraints [expr {$::env(VIEW_SOURCE) ni {floorplan scan pdn place}}] 0

# Wire values of the stage
# A routed stage is extracted, a globally routed one timed on its guides.
switch $::env(VIEW_SOURCE) {
  route -
  eco {
    extract_wires
  }
  groute {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# Timing view of this corner
file mkdir $::env(VIEW_DIR)
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib

# Physical view, once
if {$corner eq "slow"} {
  write_abstract_lef $::env(VIEW_DIR)/$::env(DESIGN).lef
}
