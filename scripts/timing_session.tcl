# Timing of one level or of the flat strip

set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set path_count $::env(TIMING_PATHS)
set started [clock milliseconds]
file mkdir $out

proc progress {text} {
  puts [format "%s %s %s: %s (%.0f s)" $::level $::mode $::corner $text \
    [expr {([clock milliseconds] - $::started) / 1000.0}]]
  flush stdout
}

proc write_lines {name lines} {
  set file [open $::out/$name.partial w]
  puts $file [join $lines "\n"]
  close $file
  file rename -force $::out/$name.partial $::out/$name
}

# Name a pin or net inside an instance, or in the level itself
proc member {prefix name} {
  if {$prefix eq ""} {
    return $name
  }
  return "$prefix/$name"
}

# Find the slice instance that holds a leaf pin, or the level
proc group_of {name} {
  foreach prefix $::slices {
    if {$prefix ne "" && [string first "$prefix/" $name] == 0} {
      return $prefix
    }
  }
  return $::level_name
}

# Write a figure, or inf where there is no path
proc number {value} {
  if {[string is double -strict $value]} {
    return [format %.6f $value]
  }
  return [string tolower $value]
}

# Read the corner's libraries
# One corner a session: with several loaded, their delays would mix.
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
progress "libraries read"

# Read the netlists and parasitics
# The flat strip reads the slice's routed netlist beside the top's and
# links the top, so each slice instance holds the slice's own cells. Each
# instance then takes the slice's parasitics at its own path.
set slice_design $::env(TIMING_SLICE_DESIGN)
read_verilog $::env(TIMING_SLICE_NETLIST)
if {$level eq "flat"} {
  read_verilog $::env(TIMING_TOP_NETLIST)
  link_design $::env(TIMING_TOP_DESIGN)
  set level_name top
  set slices {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $slice_design} {
      lappend slices [get_full_name $inst]
    }
  }
  set slices [lsort $slices]
  if {![llength $slices]} {
    error "no instance of $slice_design in $::env(TIMING_TOP_DESIGN)"
  }
  read_spef $::env(TIMING_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(TIMING_SLICE_SPEF)
  }
  progress "linked $::env(TIMING_TOP_DESIGN) with [llength $slices] instances of $slice_design: [join $slices { }]"
} else {
  link_design $slice_design
  set level_name $slice_design
  set slices [list ""]
  read_spef $::env(TIMING_SLICE_SPEF)
  progress "linked $slice_design"
}

# Check that parasitics reach every pin of every net with a load
# A cell output left without a net has nothing to annotate and is only counted.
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

# Record the slew limits that the constraints set
# The constraints' own calls are recorded as they run, so that the clock
# tree can be held to them below.
set slew_limits {}
rename ::set_max_transition ::timing_set_max_transition
proc ::set_max_transition {args} {
  set flags {}
  set objects {}
  set value ""
  foreach arg $args {
    if {[string match -* $arg]} {
      lappend flags $arg
    } elseif {$value eq ""} {
      set value $arg
    } else {
      set objects $arg
    }
  }
  foreach object $objects {
    if {[string match *_p_Clock $object]} {
      lappend ::slew_limits [list clock [get_name $object] $value $flags]
    } elseif {$object eq [get_name [current_design]]} {
      lappend ::slew_limits [list design $object $value $flags]
    } else {
      lappend ::slew_limits [list other $object $value $flags]
    }
  }
  uplevel 1 [list ::timing_set_max_transition {*}$args]
}

# Read the mode's constraints
# Port budgets count from the tree's mean arrival once the tree is built.
# Before the top has a tree, its clock ports reach every top clock pin and
# every slice's clock root at once, with the slew that a built tree is held
# to, so that each slice's own tree still counts in full.
set top_tree built
if {$level eq "flat"} {
  set top_tree $::env(TIMING_TOP_TREE)
}
set ::clock_tree_built [expr {$level ne "flat" || $top_tree eq "built"}]
progress "constraints begin: $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)
progress "constraints end"
set_propagated_clock [all_clocks]
set ideal_sources {}
if {$level eq "flat" && $top_tree ne "built"} {
  set ideal_slew $::env(TIMING_IDEAL_CLOCK_SLEW)
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set loads {}
      set iterator [$source connected_pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_leaf] && [$pin is_load]} {
          lappend loads $pin
        }
      }
      $iterator finish
      set_input_transition 0.0 [get_ports [get_full_name $source]]
      set_assigned_delay -net -from [get_ports [get_full_name $source]] -to $loads 0.0
      set_assigned_transition $ideal_slew $loads
      lappend ideal_sources [get_full_name $source]
      progress "no top tree: [get_full_name $source] reaches [llength $loads] pins at once, slew $ideal_slew ns"
    }
  }
}
foreach limit $slew_limits {
  if {[lindex $limit 0] eq "other"} {
    error "set_max_transition on [lindex $limit 1]: only clocks and the design are measured here"
  }
}

# Find the slack
# The timer must be updated before pin properties are read.
set lines [list "level $level" "mode $mode" "corner $corner" "top_tree $top_tree" \
  "instances [llength [get_cells -hierarchical *]]"]
foreach {kind side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  lappend lines "${kind}_wns_ns [number [expr {min($worst, 0.0)}]]"
  lappend lines "${kind}_worst_slack_ns [number $worst]"
  lappend lines "${kind}_tns_ns [number [sta::total_negative_slack -$side]]"
  lappend lines "${kind}_violations [sta::endpoint_violation_count $side]"
}
progress "slack found"
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out/hold_paths.txt

# Report the paths across a slice's edge
# Every slice port takes part but the clock's, whose tree is reported below.
if {$level eq "flat"} {
  set edge_pins {}
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      set clocked 0
      foreach inner [get_pins -quiet -of_objects [get_nets [member $slice [$pin port_name]]]] {
        if {[$inner is_leaf] && [sta::is_clock $inner]} {
          set clocked 1
        }
      }
      if {!$clocked} {
        lappend edge_pins $pin
      }
    }
  }
  progress "[llength $edge_pins] slice edge pins"
  foreach {kind side} {setup max hold min} {
    report_checks -through $edge_pins -path_delay $side -group_path_count $path_count \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $out/edge_${kind}_paths.txt
    set ends [find_timing_paths -through $edge_pins -path_delay $side -group_path_count $path_count \
      -sort_by_slack]
    set worst inf
    set edge_lines {}
    foreach end $ends {
      set slack [get_property $end slack]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      lappend edge_lines "edge_path $kind [number $slack] $start $finish"
      if {$worst eq "inf" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend lines "edge_${kind}_worst_slack_ns [number $worst]"
    lappend lines {*}[lrange $edge_lines 0 9]
  }
  progress "paths across the slices' edges found"
}

# Measure clock latency at the registers
# Each register's latency is midway between its early and late arrival at
# its active edge, as the budgets count it. Macros and clock gates are kept
# apart from the registers.
proc sink_kind {pin} {
  set inst [$pin instance]
  if {[get_property [get_lib_cells -of_objects $inst] is_memory]} {
    return macro
  }
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return gate
    }
  }
  return register
}

set clock_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    set edge_time [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]
          || abs($early) > 1e6 || abs($late) > 1e6} {
        error "[get_full_name $pin] has no arrival of $name"
      }
      set kind [sink_kind $pin]
      set group [group_of [get_full_name $pin]]
      lappend clock_lines [join [list latency $name $group $kind [get_full_name $pin] \
        [number [expr {$early - $edge_time}]] [number [expr {$late - $edge_time}]]] "\t"]
    }
  }
}
write_lines latency.tsv $clock_lines
progress "[llength $clock_lines] clock pins of registers and macros"

# Measure clock slew at every pin of the trees
# A clock port that stands in for an absent tree has no slew of its own.
set slew_lines {}
foreach limit $slew_limits {
  lappend slew_lines [join [concat limit $limit] "\t"]
}
set iterator [sta::vertex_iterator]
while {[$iterator has_next]} {
  set vertex [$iterator next]
  set pin [$vertex pin]
  if {![sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $pin]
  if {$name in $ideal_sources} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  lappend slew_lines [join [list slew [group_of $name] $name [join $clocks ,] [number [get_property $pin slew_max]]] "\t"]
}
$iterator finish
write_lines slew.tsv $slew_lines
progress "[expr {[llength $slew_lines] - [llength $slew_limits]}] clock tree pins"

# Name the clock that launches a pin's worst arrival, or unclocked
# The timer names it only in the path's tag, after its transition and side.
proc arrival_clock {pin side} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL"} {
    return -
  }
  set tag [$path tag]
  if {![regexp {^\S+ \S+ [\^v](max|min) (\S+)} $tag -> found clock]} {
    error "unparsed path tag '$tag' at [get_full_name $pin]"
  }
  return $clock
}

# Record arrival and slack at the slices' edges
# An input is seen at the pins that its net reaches inside the slice, an
# output at the pin that drives it there. Pins of cells without an output,
# such as antenna diodes, time nothing.
set port_lines {}
foreach slice $slices {
  if {$slice eq ""} {
    set names [lmap port [get_ports *] {get_full_name $port}]
  } else {
    set names [lmap pin [get_pins $slice/*] {$pin port_name}]
  }
  set group [expr {$slice eq "" ? $level_name : $slice}]
  foreach name [lsort $names] {
    set net [get_nets -quiet [member $slice $name]]
    if {$net eq ""} {
      lappend port_lines [join [list port $group $name none - - - - - - - - - - - -] "\t"]
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![$pin is_leaf] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {![llength [get_pins -of_objects $inst -filter "direction == output"]]} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set kind load
      } elseif {$direction eq "output"} {
        set kind driver
      } else {
        continue
      }
      set values {}
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                        slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [number [get_property $pin $property]]
      }
      set constant [sta::pin_logic_value $pin]
      if {$constant eq "X"} {
        set constant -
      }
      set clocks [list [arrival_clock $pin max] [arrival_clock $pin min]]
      lappend port_lines [join [concat port [list $group $name $kind [get_full_name $pin] $constant] $clocks $values] "\t"]
    }
  }
}
write_lines ports.tsv $port_lines
progress "[llength $port_lines] pins at the slices' edges"

# Read the port budgets of the slice's own constraints
# The slice's constraint file for this mode runs in an interpreter of its
# own, in which only the delay commands record what they are given.
if {$level ne "flat"} {
  set budget_lines {}
  set reader [interp create]
  interp eval $reader {
    set records {}
    proc get_ports {args} {
      return [list ports [lindex $args end]]
    }
    proc get_clocks {args} {
      return [list clocks [lindex $args end]]
    }
    proc all_inputs {} {
      return [list ports *inputs*]
    }
    proc all_outputs {} {
      return [list ports *outputs*]
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc record {command arguments} {
      set values {}
      set objects {}
      set flags {}
      set from {}
      set to {}
      set clock -
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        switch -- $argument {
          -clock {
            incr index
            set clock [lindex $arguments $index]
          }
          -reference_pin {
            incr index
          }
          -from {
            incr index
            set from [lindex $arguments $index]
          }
          -to {
            incr index
            set to [lindex $arguments $index]
          }
          default {
            if {[string is double -strict $argument]} {
              # a number first, since a negative one starts with a dash
              lappend values $argument
            } elseif {[string match -* $argument]} {
              lappend flags $argument
            } else {
              lappend objects $argument
            }
          }
        }
      }
      lappend ::records [list $command $flags $values $objects $from $to $clock]
    }
    foreach command {set_input_delay set_output_delay set_max_delay set_min_delay set_load} {
      proc $command {args} "record $command \$args"
    }
    proc unknown {args} {
      return {}
    }
  }
  interp hide $reader source
  interp alias $reader source {} timing_reader_source $reader
  proc timing_reader_source {reader file} {
    if {[string match */signoff/sdc.tcl $file]} {
      return
    }
    interp invokehidden $reader -global source $file
  }
  interp eval $reader [list source $::env(TIMING_SLICE_SDC)]
  set records [interp eval $reader {set records}]
  interp delete $reader

  # Expand port patterns to port names
  proc expand {objects} {
    set names {}
    foreach object $objects {
      lassign $object kind pattern
      if {$kind ne "ports"} {
        error "budget on $kind $pattern, not on ports"
      }
      foreach item $pattern {
        switch -- $item {
          *inputs* { set ports [all_inputs] }
          *outputs* { set ports [all_outputs] }
          default { set ports [get_ports $item] }
        }
        foreach port $ports {
          lappend names [get_full_name $port]
        }
      }
    }
    return $names
  }
  foreach record $records {
    lassign $record command flags values objects from to clock
    if {[llength $values] != 1} {
      error "$command $flags $objects: [llength $values] values"
    }
    set sides {max min}
    if {"-max" in $flags || "-min" in $flags} {
      set sides [expr {"-min" in $flags ? "min" : "max"}]
    }
    if {$command eq "set_load"} {
      foreach name [expand $objects] {
        lappend budget_lines [join [list load $name [number [lindex $values 0]]] "\t"]
      }
    } elseif {$command in {set_input_delay set_output_delay}} {
      foreach name [expand $objects] {
        foreach side $sides {
          lappend budget_lines [join [list budget $command $side $clock $name [number [lindex $values 0]]] "\t"]
        }
      }
    } else {
      set targets [expr {[llength $to] ? [expand [list $to]] : "-"}]
      foreach name [expand [list $from]] {
        lappend budget_lines [join [list arc $command [join $flags ,] $name [join $targets ,] [number [lindex $values 0]]] "\t"]
      }
    }
  }
  write_lines budgets.tsv $budget_lines
  progress "[llength $budget_lines] budget lines from $::env(TIMING_SLICE_SDC)"
}

lappend lines "seconds [expr {([clock milliseconds] - $started) / 1000}]"
write_lines summary.txt $lines
progress done
