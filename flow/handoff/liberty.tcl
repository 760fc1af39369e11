# Timing view of a level in one mode and corner

# One corner a session
# With several corners loaded, the fast view would get the slow corner's
# clock to output, which hides hold misses in the chip.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}

# Read the level flat
# In the strip each slice instance holds the slice's own routed netlist, as
# in flat timing. The slice's own timing view would hide the slice's clock
# latency in its arcs and carry its flow's extraction into the strip's view.
# The slice itself has no block inside.
set block_design [expr {[info exists ::env(HANDOFF_BLOCK_DESIGN)] ? $::env(HANDOFF_BLOCK_DESIGN) : ""}]
if {$block_design ne ""} {
  read_verilog $::env(HANDOFF_BLOCK_NETLIST)
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
set blocks {}
if {$block_design ne ""} {
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $block_design} {
      lappend blocks [get_full_name $inst]
    }
  }
  if {![llength $blocks]} {
    error "liberty: no instance of $block_design in $::env(HANDOFF_DESIGN)"
  }
}
puts "liberty: $::env(HANDOFF_DESIGN) linked with the blocks [join [lsort $blocks] { }]"

# Read the mode's constraints without port drivers
# The view would count an input's driving cell into every arc from that
# input, the clock port's too, so the constraints' set_driving_cell lines
# are skipped while they are read. The slice's constraints leave out their
# drivers and loads themselves where abstract_view is set. Ports whose bound
# ignores clock latency are noted for the second view below.
set ::abstract_view 1
rename ::set_driving_cell ::handoff_set_driving_cell
set ::skipped_drivers 0
proc ::set_driving_cell {args} {
  incr ::skipped_drivers
}
rename ::set_max_delay ::handoff_set_max_delay
set ::latency_free_ports {}
proc ::set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {"-ignore_clock_latency" in $args && $from >= 0} {
    foreach object [lindex $args [expr {$from + 1}]] {
      if {[sta::object_type $object] eq "Port"} {
        lappend ::latency_free_ports [get_full_name $object]
      }
    }
  }
  uplevel 1 [list ::handoff_set_max_delay {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
rename ::set_max_delay {}
rename ::handoff_set_max_delay ::set_max_delay
set_propagated_clock [all_clocks]
set latency_free_ports [lsort -unique $::latency_free_ports]
puts "liberty: $::env(HANDOFF_SDC) read, $::skipped_drivers set_driving_cell lines skipped"
puts "liberty: bounds without clock latency from [llength $latency_free_ports] ports: [join $latency_free_ports { }]"

# Wires of this corner
# Each slice instance takes the slice's parasitics at its own path. A net
# that crosses a slice's edge takes the parts of both levels. Every driver
# with a load must take its parasitics. Outputs that a level leaves open
# drive a net without loads or wires, and are only counted.
read_spef $::env(HANDOFF_SPEF)
foreach block [lsort $blocks] {
  read_spef -path $block $::env(HANDOFF_BLOCK_SPEF)
}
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
puts "liberty: parasitics from $::env(HANDOFF_SPEF)[expr {[llength $blocks] ? " and $::env(HANDOFF_BLOCK_SPEF)" : ""}] on every net with a load, $open_outputs outputs without one"

# Write the view
set library $::env(HANDOFF_LIBRARY)
write_timing_model -corner $corner -library_name $library $::env(HANDOFF_LIB).partial
puts "liberty: view written"

# Write the ports bounded without clock latency from a view with ideal clocks
# A view's check from an input counts the level's clock latency into its
# arc, which a bound that ignores clock latency can't take out again: the
# strip's reset ports' bound of one period would gain some 1.6 ns at the
# slow corner, the slice's reset port some 0.8 ns. Their arcs come from a second view whose clocks reach every
# register at once. Every arc of such a port is taken, which holds while the
# constraints time no other path from it.
if {[llength $latency_free_ports]} {
  unset_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name $library $::env(HANDOFF_LIB).ideal
  set_propagated_clock [all_clocks]
  puts [exec $::env(PYTHON) flow/handoff/ideal_ports.py --view $::env(HANDOFF_LIB).partial \
    --ideal $::env(HANDOFF_LIB).ideal --pins {*}$latency_free_ports --out $::env(HANDOFF_LIB).spliced]
  file rename -force $::env(HANDOFF_LIB).spliced $::env(HANDOFF_LIB).partial
  file delete $::env(HANDOFF_LIB).ideal
  puts "liberty: arcs of [join $latency_free_ports { }] taken from the view with ideal clocks"
}
file rename -force $::env(HANDOFF_LIB).partial $::env(HANDOFF_LIB)
puts "liberty: written to $::env(HANDOFF_LIB)"
puts "liberty: done"
