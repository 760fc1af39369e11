# Synthesis of one level

set top        $::env(SYNTH_TOP)
set files      $::env(SYNTH_FILES)
set includes   $::env(SYNTH_INCLUDES)
set sdc        $::env(SYNTH_SDC)
set tech_lef   $::env(SYNTH_TECH_LEF)
set libraries  $::env(SYNTH_LIBS)
set dont_use   $::env(SYNTH_DONT_USE)
set out        $::env(SYNTH_OUT)
set reports    $::env(SYNTH_REPORTS)

file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read technology and libraries
# Cells come first, since the first Liberty sets the units, then the SRAMs.
read_lef -tech $tech_lef
foreach library $libraries {
  read_liberty $library
}

# Bar cells the netlist must not hold
# Clock gates come only from the wrapper, delay cells only from hold repair,
# scan flip-flops only from the scan swap after the floorplan.
foreach pattern $dont_use {
  set_dont_use $pattern
}

# Keep registers as the source names them
# The sign-off RTL check pairs registers by name and value, so no register
# may be joined, dropped as constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set rtl_options [list -top $top]
foreach folder $includes {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$files
link_design $top

# Read constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# Build the netlist
synthesize -goal $::env(SYNTH_GOAL) -stages $reports/stages

# Write netlist and reports
write_netlist $out
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate -path_count 20 > $reports/estimate.txt
