# Loads of the top's wires on the slice outputs

set started [clock milliseconds]
proc progress {text} {
  puts [format "loads: %s (%.0f s)" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
  flush stdout
}

# Read the top with each slice as its timing view
# Each slice output then drives the top's net alone, as sign-off sees it at
# the top: the net's wire and the pins of its loads.
foreach library $::env(LOADS_LIBS) {
  read_liberty $library
}
read_verilog $::env(LOADS_TOP_NETLIST)
link_design $::env(LOADS_TOP_DESIGN)
read_spef $::env(LOADS_TOP_SPEF)
progress "linked $::env(LOADS_TOP_DESIGN) with parasitics $::env(LOADS_TOP_SPEF)"

# Record the load on every slice output
set slice_design $::env(LOADS_SLICE_DESIGN)
set scene [sta::cmd_scene]
set lines {}
set count 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ne $slice_design} {
    continue
  }
  incr count
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      lappend lines [join [list load [get_full_name $inst] [$pin port_name] none 0 0 0] "\t"]
      continue
    }
    # Sum the pins' own capacitance from their Liberty
    # The net's summed pin capacitance from the timer changed from one
    # session to the next here, so each load pin is read instead.
    set wire [$net wire_capacitance $scene max]
    set pins 0.0
    foreach load [get_pins -of_objects $net] {
      if {$load eq $pin || ![$load is_leaf] || [get_property $load direction] ne "input"} {
        continue
      }
      set pins [expr {$pins + [get_property [$load liberty_port] capacitance] * 1e-12}]
    }
    lappend lines [join [list load [get_full_name $inst] [$pin port_name] [get_full_name $net] \
      [format %.3f [expr {$wire * 1e15}]] [format %.3f [expr {$pins * 1e15}]] \
      [format %.3f [expr {($wire + $pins) * 1e15}]]] "\t"]
  }
}
if {!$count} {
  error "no instance of $slice_design in $::env(LOADS_TOP_DESIGN)"
}
file mkdir [file dirname $::env(LOADS_OUT)]
set file [open $::env(LOADS_OUT).partial w]
puts $file [join $lines "\n"]
close $file
file rename -force $::env(LOADS_OUT).partial $::env(LOADS_OUT)
progress "[llength $lines] outputs of $count instances of $slice_design"
progress done
