# Slice timing of one stage in one mode

source flow/common/setup.tcl
read_stage_input

# The mode's own constraints, scan enable held as sign-off holds it
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set ::env(SDC_FILE) $::env(TIMING_SDC)
read_constraints [expr {$stage ni {floorplan scan pdn place}}] 0
switch $stage {
  route -
  eco -
  final {
    extract_wires
  }
  groute {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}
report_stage ${stage}_$mode
report_worst_paths ${stage}_$mode 10
