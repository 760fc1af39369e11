# Strip timing view of one mode and corner

# One corner a session
# With several corners loaded, the fast view would get the slow corner's
# clock to output, which hides hold misses in the chip.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}

# Read the routed strip
# The layout comes as DEF, so that its names are those of the parasitics.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(SRAM_LEFS) $::env(HANDOFF_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
source flow/handoff/names.tcl
puts "liberty: [rename_net_named_cells] cells renamed because a net has their name"

# Read the mode's constraints without port drivers
# The view would count an input's driving cell into every arc from that
# input, the clock port's too, so the constraints' set_driving_cell lines
# are skipped while they are read.
rename ::set_driving_cell ::handoff_set_driving_cell
set ::skipped_drivers 0
proc ::set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
puts "liberty: $::env(HANDOFF_SDC) read, $::skipped_drivers set_driving_cell lines skipped"

# Wires of this corner
# Every driver with a load must take its parasitics. Slice outputs that the
# top leaves open drive a net without loads or wires, and are only counted.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set open_outputs 0
set missing {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  } else {
    incr open_outputs
  }
}
if {[llength $missing]} {
  error "liberty: [llength $missing] drivers without parasitics, such as [lrange $missing 0 4]"
}
puts "liberty: parasitics from $::env(HANDOFF_SPEF) on every net with a load, $open_outputs outputs without one"

# Write the view
set name [current_design]
write_timing_model -corner $corner -library_name ${name}_${mode}_${corner} $::env(HANDOFF_LIB).partial
file rename -force $::env(HANDOFF_LIB).partial $::env(HANDOFF_LIB)
puts "liberty: written to $::env(HANDOFF_LIB)"
puts "liberty: done"
