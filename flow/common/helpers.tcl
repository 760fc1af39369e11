# Layout procedures shared by both levels

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Load the stage's input, a netlist or the previous stage's database
proc read_stage_input {} {
  set input $::env(INPUT)
  if {[file extension $input] eq ".odb"} {
    read_db $input
    return
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef [concat $::env(SRAM_LEFS) [env_or BLOCK_LEFS {}]] {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(DESIGN)
}

# Constraints, wire values and barred cells
# Once the clock tree is built, the constraints are read behind it, so that
# port budgets count from the tree's mean arrival.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_LAYOUT)
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_signal_layers
  }
}

# Routing tracks
# Metal1 to Metal5 follow the cells' grid of 0.48 um across and 0.42 um up,
# not the technology's own pitches, which miss the cell pins.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  set_signal_layers
}

# Signal and clock layers of the level
proc set_signal_layers {} {
  set layers "[env_or MIN_LAYER Metal2]-[env_or MAX_LAYER Metal5]"
  set_routing_layers -signal $layers -clock $layers
}

# The one block instance whose name, read without escapes, matches a pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Nearest grid point at or below a value, from an origin
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Standard-cell area over the core less its macros, as the plan defines it
# Buffers, clock tree and scan count; fill and decap cells do not.
proc cell_utilization {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area [expr {$core_area - $macro_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

# Figures of a stage, into its report
proc report_stage {stage} {
  set report $::env(STAGE_DIR)/reports/$stage.txt
  lassign [cell_utilization] cell_area free_area utilization
  set instances [llength [[ord::get_db_block] getInsts]]
  set lines [list "stage $stage" "instances $instances" \
    [format "cell_area_um2 %.1f" $cell_area] [format "free_core_area_um2 %.1f" $free_area] \
    [format "utilization_pct %.2f" $utilization]]
  foreach corner [sta::corners] {
    set name [$corner name]
    foreach {kind side} {setup max hold min} {
      set worst [sta::worst_slack -$side -corner $name]
      set total [sta::total_negative_slack -$side -corner $name]
      lappend lines [format "%s_wns_%s_ns %.3f" $kind $name [expr {min($worst, 0.0)}]]
      lappend lines [format "%s_tns_%s_ns %.3f" $kind $name $total]
      lappend lines [format "%s_worst_slack_%s_ns %.3f" $kind $name $worst]
    }
  }
  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# Worst paths of a stage, into its report
proc report_worst_paths {stage count} {
  set report $::env(STAGE_DIR)/reports/${stage}_paths.txt
  report_checks -path_delay max -group_path_count $count -fields {slew capacitance fanout} \
    -format full_clock_expanded -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
}

# Database and DEF of a stage
# OpenROAD can't read the router's database, so pictures and sign-off take the DEF.
proc write_stage {stage} {
  write_def $::env(STAGE_DIR)/$stage.def
  write_db $::env(STAGE_DIR)/$stage.odb
}
