# Slice clock latency at its registers

# The slow corner alone, from the netlist, parasitics and constraints of
# the slow view's session, with no port drivers, as that view is written
set corner slow
define_corners $corner
foreach library $::env(LATENCY_LIBS) {
  read_liberty -corner $corner $library
}
read_verilog $::env(LATENCY_NETLIST)
link_design $::env(DESIGN)
set ::abstract_view 1
set ::clock_tree_built 1
rename ::set_driving_cell ::latency_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(LATENCY_SDC)
rename ::set_driving_cell {}
rename ::latency_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

# Measure each clock sink's latency from the clock port
# A register's latency is midway between its early and late arrival, as
# the port budgets count it. The SRAMs and clock gates count only toward
# the earliest and latest sink, as the view's clock tree paths count them.
set registers {}
set earliest {}
set latest {}
set register_early {}
set register_late {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "latency: [get_full_name $pin] has no arrival"
  }
  lappend earliest $early
  lappend latest $late
  set inst [$pin instance]
  if {[get_property [get_lib_cells -of_objects $inst] is_memory]} {
    continue
  }
  lappend registers [expr {($early + $late) / 2.0}]
  lappend register_early $early
  lappend register_late $late
}
if {[llength $registers] == 0} {
  error "latency: no register on clk_core"
}

# Write the figures
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set out [open $::env(LATENCY_FILE) w]
puts $out "corner $corner"
puts $out "registers [llength $registers]"
puts $out [format "mean_register %.5f" $mean]
puts $out [format "earliest_sink %.5f" [tcl::mathfunc::min {*}$earliest]]
puts $out [format "latest_sink %.5f" [tcl::mathfunc::max {*}$latest]]
puts $out [format "earliest_register %.5f" [tcl::mathfunc::min {*}$register_early]]
puts $out [format "latest_register %.5f" [tcl::mathfunc::max {*}$register_late]]
close $out
puts "latency: [llength $registers] registers, mean [format %.3f $mean] ns at the $corner corner"
