# Boundary timing of the strip or the slice

set level $::env(BOUNDARY_LEVEL)
set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set out $::env(BOUNDARY_OUT)
set strip $::env(BOUNDARY_STRIP)
set started [clock milliseconds]
file mkdir $out

proc progress {text} {
  puts [format "boundary %s %s %s: %s (%.0f s)" $::level $::mode $::corner $text \
    [expr {([clock milliseconds] - $::started) / 1000.0}]]
  flush stdout
}

proc write_lines {name lines} {
  set file [open $::out/$name.partial w]
  puts $file [join $lines "\n"]
  close $file
  file rename -force $::out/$name.partial $::out/$name
}

# Write a figure, or inf where there is no path
proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.6f $value]
  }
  if {[string is double -strict $value] || [string match -nocase *inf* $value]} {
    return inf
  }
  error "slack '$value' is not a number"
}

# Check that parasitics reach every net with a load
proc check_parasitics {} {
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set floating 0
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} {
      incr floating
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] pins of nets without parasitics, such as [lrange $missing 0 4]"
  }
  progress "parasitics on every driven net, $floating outputs without a net"
}

# Read the corner's libraries
foreach library $::env(BOUNDARY_LIBS) {
  read_liberty $library
}
progress "libraries read"

# Read the strip or the slice
# The view is one instance of the level's Liberty cell in a netlist whose
# ports carry the level's names. The flat strip is the routed top with the
# slice's routed netlist in each slice instance, each with its parasitics,
# and the slice is its routed netlist alone.
switch $level {
  view {
    read_liberty $::env(BOUNDARY_VIEW)
    read_verilog $::env(BOUNDARY_WRAPPER)
    link_design $::env(BOUNDARY_WRAPPER_DESIGN)
    set cell [get_cells -quiet *]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $strip} {
      error "the view's netlist must hold one instance of $strip"
    }
    progress "linked one instance of $strip from $::env(BOUNDARY_VIEW)"
  }
  flat {
    set slice_design $::env(BOUNDARY_SLICE_DESIGN)
    read_verilog $::env(BOUNDARY_SLICE_NETLIST)
    read_verilog $::env(BOUNDARY_TOP_NETLIST)
    link_design $strip
    set slices {}
    foreach inst [get_cells *] {
      if {[get_property $inst ref_name] eq $slice_design} {
        lappend slices [get_full_name $inst]
      }
    }
    if {![llength $slices]} {
      error "no instance of $slice_design in $strip"
    }
    read_spef $::env(BOUNDARY_TOP_SPEF)
    foreach slice [lsort $slices] {
      read_spef -path $slice $::env(BOUNDARY_SLICE_SPEF)
    }
    progress "linked $strip with [llength $slices] instances of $slice_design"
    check_parasitics
  }
  slice {
    read_verilog $::env(BOUNDARY_NETLIST)
    link_design $strip
    read_spef $::env(BOUNDARY_SPEF)
    progress "linked $strip alone"
    check_parasitics
  }
  default {
    error "BOUNDARY_LEVEL must be view, flat or slice, not $level"
  }
}

# Read the constraints
# The hand-off constraints name the strip as the current design. In the
# view's netlist the strip is the one instance, so that name is taken.
rename ::current_design ::boundary_current_design
proc ::current_design {{name ""}} {
  if {$name ne "" && $name ne $::strip} {
    error "constraints name design $name, not $::strip"
  }
  return [::boundary_current_design]
}
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
rename ::current_design {}
rename ::boundary_current_design ::current_design
set_propagated_clock [all_clocks]
progress "constraints read: $::env(BOUNDARY_SDC)"

# Find the slack at every port
# A pin's slack is that of its worst path. The other end of that path is
# recorded for the report, and clock ports are left out. A port held by
# case analysis has no path, and its value is recorded in place of slack.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_lines {}
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  set pin [sta::find_pin $port]
  set constant [sta::pin_sim_logic_value $pin]
  if {$constant in {0 1}} {
    lappend port_lines [join [list port $port $direction constant_$constant - constant_$constant -] "\t"]
    continue
  }
  set values [list port $port $direction]
  foreach side {max min} {
    set slack [number [get_property $pin slack_$side]]
    set other -
    if {$slack ne "inf"} {
      set end_side [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths $end_side $object -path_delay $side -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        set other [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
      }
    }
    lappend values $slack $other
  }
  lappend port_lines [join $values "\t"]
}
progress "[llength $port_lines] ports"

# Find the paths from port to port
set pair_lines {}
foreach side {max min} {
  set paths [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
  foreach path $paths {
    lappend pair_lines [join [list pair $side [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [number [get_property $path slack]]] "\t"]
  }
}
progress "[llength $pair_lines] paths from port to port"

set lines [list "level $level" "mode $mode" "corner $corner" "constraints $::env(BOUNDARY_SDC)"]
lappend lines {*}$port_lines {*}$pair_lines
lappend lines "seconds [expr {([clock milliseconds] - $started) / 1000}]"
write_lines boundary.tsv $lines
progress done
