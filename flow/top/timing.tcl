# Top timing of one stage in one mode

source flow/common/setup.tcl
read_stage_input

# The mode's own constraints, scan enable held as sign-off holds it
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set ::env(SDC_FILE) $::env(TIMING_SDC)
set ::env(BUDGET_SDC_FILE) ""
read_constraints 0 0
estimate_parasitics -placement
report_stage ${stage}_$mode
report_worst_paths ${stage}_$mode 10
