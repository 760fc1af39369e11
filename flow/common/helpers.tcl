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
# Where the level asks for it (SCAN_ENABLE_FREE), scan enable is left free
# in the layout's own timing, so that the shift paths between neighbouring
# flip-flops get hold repair and scan enable gets its buffer tree.
# Sign-off's modes hold it by case analysis.
proc read_constraints {{tree_built 0} {scan_free 1}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  # Limits that only the layout stages read (the top's slice input budgets)
  if {[env_or BUDGET_SDC_FILE ""] ne ""} {
    read_sdc $::env(BUDGET_SDC_FILE)
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$scan_free && [env_or SCAN_ENABLE_FREE 0] && [llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_LAYOUT)
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_signal_layers
  }
}

# Time the test modes beside the layout's own constraints
# Sign-off times hold in every mode. The layout's constraints leave scan
# enable free, so they hold the functional and MBIST paths and the shift
# paths between flip-flops, but outside shift mode the reset ports have no
# hold check, and in shift mode they reach the reset synchronizers' data
# pins straight. Each file of HOLD_MODE_SDCS is read as a mode of its own,
# with a scene at each corner, so that repair sees its hold paths too. The
# layout's constraints become mode func, which must come first: the first
# mode named takes over the default one and drops what it held.
proc add_hold_modes {tree_built} {
  set files [env_or HOLD_MODE_SDCS {}]
  if {![llength $files]} {
    return
  }
  set ::hold_mode_scenes {}
  foreach sdc $files {
    regexp {_([a-z]+)\.sdc$} $sdc match mode
    set ::clock_tree_built $tree_built
    read_sdc -mode $mode $sdc
    foreach corner $::flow_corners {
      set upper [string toupper $corner]
      set libraries [concat $::env(CELL_${upper}_LIB) $::env(SRAM_${upper}_LIBS) [env_or BLOCK_${upper}_LIBS {}]]
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
      lappend ::hold_mode_scenes ${mode}_$corner $corner
    }
    set_mode $mode
    if {$tree_built} {
      set_propagated_clock [all_clocks]
    }
    set_mode func
    puts "hold repair also sees mode $mode ($sdc)"
  }
}

# Name the layout's own constraints' mode where test modes join it
proc name_layout_mode {} {
  if {[llength [env_or HOLD_MODE_SDCS {}]]} {
    set_mode func
  }
}

# Worst hold slack of every scene, for the log
proc report_hold_by_scene {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%s: hold worst slack %.3f ns in scene %s" $label [sta::worst_slack -min -scene $name] $name]
  }
}

# Extract the routed wires
# The platform's RC settings give the vias a tenth of the technology LEF's
# resistance, for their wire estimates. Extraction takes the LEF's, as
# sign-off does: with the platform's, a 2.4 mm reset net of the top read
# 1.59 ns of slew where sign-off read 4.72 ns. Each corner then takes the
# nominal capacitance scaled to its RC, maximum at slow and minimum at fast.
proc extract_wires {} {
  set file [open $::env(TECH_LEF)]
  set text [read $file]
  close $file
  set cuts 0
  set layer ""
  set cut 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line match name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line match value]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $value
      incr cuts
    } elseif {[regexp {^\s*END\s} $line]} {
      set cut 0
    }
  }
  if {$cuts == 0} {
    error "extract_wires: no cut resistance read from $::env(TECH_LEF)"
  }
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # Scale the capacitance to each corner's RC, as sign-off does
  set nominal $::env(STAGE_DIR)/extracted.spef
  write_spef $nominal
  foreach corner $::flow_corners {
    set scaled $::env(STAGE_DIR)/extracted_$corner.spef
    exec $::env(PYTHON) scripts/spef_corner.py --spef $nominal --corner $corner \
      --scale [dict get $::env(RC_CORNER_SCALES) $corner] --out $scaled
    read_spef -corner $corner $scaled
    if {[info exists ::hold_mode_scenes]} {
      foreach {scene scene_corner} $::hold_mode_scenes {
        if {$scene_corner eq $corner} {
          read_spef -corner $scene $scaled
        }
      }
    }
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

# Channels between the SRAMs
# Each channel is an exclusive region whose group holds the cells that
# belong there, so that the placer keeps other logic out of it and its own
# cells in it.
proc channel_regions {} {
  set regions {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match channel_* [$region getName]]} {
      lappend regions $region
    }
  }
  return $regions
}

proc channel_box {region} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [lindex [$region getBoundaries] 0]
  return [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# Cells that a step put inside a channel join its group
# Repair, tie and clock buffers join no group by themselves, and the
# legalizer would move them out of the channel, away from their loads. A
# cell joins only where it also connects to a member or to an SRAM, so
# that a buffer dropped in one channel for loads in another still leaves it.
proc join_channel_groups {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [channel_regions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set inside {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        lappend inside $inst
      }
    }

    # Join in rounds, so that a tree's upper buffers follow its leaves
    set added 1
    while {$added} {
      set added 0
      set waiting {}
      foreach inst $inside {
        if {[touches_group $inst $group]} {
          $group addInst $inst
          incr added
        } else {
          lappend waiting $inst
        }
      }
      set inside $waiting
      incr joined $added
    }
  }
  puts "join_channel_groups: $joined cells joined their channel"
}

proc touches_group {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group || [[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# One entry buffer for each net into a channel
# A net from outside with several loads in a channel, and loads elsewhere
# too or more than two there, gets a buffer in the channel that drives
# them all, so that it crosses the mouth once and its repair tree stays
# inside. This comes before placement, whose repairs would first cut such
# a net into many. Clock nets are left to the tree and tied nets to the
# tie repair. The buffer is kept from timing repair, which would take it
# out again.
proc channel_entry_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set inserted 0
  foreach region [channel_regions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set x [expr {[$box xMax] - 10 * [[$master getSite] getWidth]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL RESET SCAN}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ([[$driver getInst] getGroup] eq $group
          || [string match *tie* [[[$driver getInst] getMaster] getName]])} {
        continue
      }
      set loads {}
      set elsewhere 0
      set clocked 0
      foreach iterm [$net getITerms] {
        if {[$iterm isClocked]} {
          set clocked 1
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getInst] getGroup] eq $group} {
          lappend loads $iterm
        } else {
          incr elsewhere
        }
      }
      if {$clocked || [llength $loads] < 2 || ($elsewhere == 0 && [llength $loads] < 3)} {
        continue
      }
      set name "[$region getName]_entry_$inserted"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $group addInst $buffer
      set_dont_touch [get_cells $name]
      incr inserted
    }
  }
  puts "channel_entry_buffers: $inserted nets enter their channel through one buffer"
}

# Nets across a channel's mouth, by their pins
# SRAM pins on the channel's edges count as inside.
proc mouth_demand {region} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [channel_box $region] left bottom right top
  set edge 2.0
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set inside 0
    set outside [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set x [expr {double($x) / $units}]
      set y [expr {double($y) / $units}]
      if {$x < $right && $y > $bottom - $edge && $y < $top + $edge} {
        set inside 1
      } else {
        set outside 1
      }
    }
    incr crossing [expr {$inside && $outside}]
  }
  return $crossing
}

# Track use at each channel's mouth
# Demand counts the nets with pins on both sides of the mouth. After global
# routing, use counts the nets whose route guides cross the first gcell
# boundary east of the mouth on each along-channel layer, against the
# tracks that cross the mouth there.
proc report_mouths {stage} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set lines {}

  # gcell grid, read off the guides
  set gcell 0
  set origin 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set size [expr {min([$box dx], [$box dy])}]
      if {$size > 0 && ($gcell == 0 || $size < $gcell)} {
        set gcell $size
        set origin [expr {[$box xMin] % $size}]
      }
    }
  }

  foreach region [channel_regions] {
    lassign [channel_box $region] left bottom right top
    set demand [mouth_demand $region]
    lappend lines [format "%s mouth x %.2f um, y %.2f to %.2f um, %.2f um high: %d nets with pins on both sides" \
      [$region getName] $right $bottom $top [expr {$top - $bottom}] $demand]
    if {$gcell == 0} {
      continue
    }
    set cut [expr {int(ceil(($right * $units - $origin) / double($gcell))) * $gcell + $origin}]
    set total_used 0
    set total_tracks 0
    set lowest [[$tech findLayer [env_or MIN_LAYER Metal2]] getRoutingLevel]
    set highest [[$tech findLayer [env_or MAX_LAYER Metal5]] getRoutingLevel]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"
          || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        continue
      }
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        continue
      }
      set tracks 0
      foreach y [$grid getGridY] {
        if {$y > $bottom * $units && $y < $top * $units} {
          incr tracks
        }
      }
      set used 0
      foreach net [$block getNets] {
        foreach guide [$net getGuides] {
          if {[$guide getLayer] ne $layer} {
            continue
          }
          set box [$guide getBox]
          if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $bottom * $units && [$box yMin] < $top * $units} {
            incr used
            break
          }
        }
      }
      lappend lines [format "  %-8s %4d nets on %4d tracks (%.0f%%)" [$layer getName] $used $tracks \
        [expr {$tracks ? 100.0 * $used / $tracks : 0}]]
      incr total_used $used
      incr total_tracks $tracks
    }
    lappend lines [format "  all      %4d nets on %4d tracks (%.0f%%)" $total_used $total_tracks \
      [expr {$total_tracks ? 100.0 * $total_used / $total_tracks : 0}]]
  }
  set file [open $::env(STAGE_DIR)/reports/${stage}_mouths.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# Port buffers of the west edge, placed east of the macros beside their pin
# Where macros line the edge, a port's buffer would be legalized into the
# nearest free row, often a channel between macros. This puts it just east
# of the macros at the pin's height instead. Neighbouring buffers stand in
# three staggered columns, so that their vias down from Metal5 don't fill
# one gcell column.
proc place_west_buffers {halo_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set halo [expr {round($halo_um * $units)}]
  set placed {}
  set moved 0
  foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found || $pin_x > [$core xMin]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match *buf* [[$buffer getMaster] getName]]} {
      continue
    }
    set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
    set x [$core xMin]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
        set x [expr {max($x, [$box xMax] + $halo)}]
      }
    }
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    lappend placed [list $pin_y $buffer $x $y]
  }
  foreach item [lsort -integer -index 0 $placed] {
    lassign $item pin_y buffer x y
    $buffer setLocation [expr {$x + ($moved % 3) * 8 * $site_width}] $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  puts "place_west_buffers: $moved port buffers beside the macros"
}

# Lift the channel fences and put them back
# The tree builder and the repairs place their new cells clear of every
# region, so that the registers in a channel would hang on buffers outside
# it, far off. The fences are taken down for these steps and put back
# afterwards. The group is then made anew: the wrapper cells of the two
# SRAMs on the channel's edges and its entry buffers, and the cells inside
# it that serve these. A cell that repair has rewired to loads elsewhere
# leaves the channel.
proc lift_channel_fences {} {
  set fences {}
  foreach region [channel_regions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    odb::dbGroup_destroy [lindex [$region getGroups] 0]
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc restore_channel_fences {fences} {
  set block [ord::get_db_block]
  foreach fence $fences {
    lassign $fence name box
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst [channel_seed_cells $region] {
      $group addInst $inst
    }
  }
  join_channel_groups
}

# The cells that belong in a channel by name
# These are the wrapper cells of the SRAMs whose edges bound the channel,
# the SRAMs themselves aside, and the channel's entry buffers.
proc channel_seed_cells {region} {
  set block [ord::get_db_block]
  set box [lindex [$region getBoundaries] 0]
  set prefixes [list "[$region getName]_entry_"]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMin] < [$box xMax] && [$bbox xMax] > [$box xMin]
        && (abs([$bbox yMin] - [$box yMax]) < 10 || abs([$bbox yMax] - [$box yMin]) < 10)} {
      lappend prefixes [string range [$inst getName] 0 [string last . [$inst getName]]]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Tie cells of SRAM pins, moved beside their pins
# Repair puts the tie cell of a macro pin near the macro's origin, which
# for a mirrored SRAM is the edge without pins. Each tie that drives SRAM
# pins alone goes into the channel beside them, past the pin keep-out.
proc place_sram_ties {keepout_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set keepout [expr {round($keepout_um * $units)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match *tie* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set loads [$net getITerms]
    set xs 0
    set ys 0
    set count 0
    foreach iterm $loads {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set count 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      incr xs $x
      incr ys $y
      incr count
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$xs / $count}]
    set y [expr {$ys / $count}]
    foreach region [channel_regions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] - $units || $y > [$box yMax] + $units} {
        continue
      }
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] - $keepout - $row_height}]
      } else {
        set y [expr {[$box yMin] + $keepout}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "place_sram_ties: $moved tie cells beside their SRAM pins"
}

# Cells and their places and masters, ahead of an ECO
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# New cells of an ECO that drive SRAM pins in a channel
# Repair puts a new cell, such as a hold buffer before an SRAM pin, where
# its estimate likes, and the legalizer then keeps it out of the channel's
# fence. Each new cell that drives a pin on a channel's edge is set beside
# that pin inside the channel and joins its group; a cell that serves the
# other new cells so set joins too.
proc eco_channel_cells {snapshot} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [expr {2 * $row_height}]
  set joined 0
  foreach region [channel_regions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {[dict exists $snapshot [$inst getName]] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set pin_box ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![[[$load getInst] getMaster] isBlock]} {
            continue
          }
          set pin [$load getBBox]
          set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
          if {[$pin xMin] >= [$box xMin] && [$pin xMax] <= [$box xMax]
              && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
            set pin_box $pin
          }
        }
      }
      if {$pin_box eq ""} {
        continue
      }
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set y [expr {max([$box yMin], min([$box yMax] - $row_height, $y))}]
      set y [expr {[$box yMin] + (($y - [$box yMin]) / $row_height) * $row_height}]
      $inst setLocation [$pin_box xMin] $y
      $inst setPlacementStatus PLACED
      $group addInst $inst
      incr joined
    }
  }
  puts "eco_channel_cells: $joined new cells set beside their SRAM pins in a channel"
}

# Reroute an ECO: rip up the wires of every net on a new, resized or
# moved cell, route them again, and stop on rule violations, opens and
# antennas. Global routing must have been opened with -start_incremental.
proc eco_reroute {snapshot} {
  eco_route_changed $snapshot

  # Put diodes on the guides that break the antenna rules
  # Rerouted long nets can break them again, as after global routing.
  antenna_repair $::env(ANTENNA_DIODE)
  set violations [detailed_route_clean $::env(STAGE_DIR)/reports/eco_drc.rpt]
  set antennas [check_antennas]

  # Repair what the routed wires still break, as after detailed routing
  for {set round 1} {$violations == 0 && $antennas > 0 && $round <= 3} {incr round} {
    puts "eco: $antennas antenna violations on the routed wires, round $round of diodes"
    global_route -start_incremental
    antenna_repair $::env(ANTENNA_DIODE)
    global_route -end_incremental
    set violations [detailed_route_clean $::env(STAGE_DIR)/reports/eco_drc.rpt]
    set antennas [check_antennas]
  }
  set faults [check_wiring]
  puts "eco: $violations router violations, $faults wiring faults, $antennas antenna violations"
  if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "eco: $violations router violations, $faults wiring faults, $antennas antenna violations"
  }
}

# Diodes where the routes break the antenna rules
# Nets kept from repair (between slices, and the top's long runs) get
# their diodes too: they are opened for this repair alone.
proc antenna_repair {diode} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas $diode -ratio_margin 20
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

# Take out the wires of every net on a new, resized or moved cell and route
# them again globally; incremental global routing must be open
proc eco_route_changed {snapshot} {
  set touched [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
  global_route -end_incremental
}

# Gate of global routing
# Global routing keeps a share of each layer in hand for pin access. A few
# gcell edges that use up to two tracks of that share are left to detailed
# routing, which stops on any violation; more edges, or an edge further
# over, stop the flow here. The guides are written all the same, for a
# look at the crowded places.
proc check_global_overflow {report_file} {
  set edges 0
  set worst 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    set text [read $report]
    close $report
    set edges [regexp -all -line {^violation type} $text]
    foreach {match excess} [regexp -all -inline -line {congestion:(\d+)} $text] {
      set worst [expr {max($worst, $excess)}]
    }
    if {$edges > 0 && $worst == 0} {
      error "groute: $edges overflowing gcell edges, but no excess read from $report_file"
    }
  }
  set allowed_edges $::env(GROUTE_OVERFLOW_EDGES)
  set allowed_excess $::env(GROUTE_OVERFLOW_TRACKS)
  puts "groute: $edges gcell edges over their adjusted capacity, by up to $worst tracks"
  if {$edges > $allowed_edges || $worst > $allowed_excess} {
    write_db $::env(STAGE_DIR)/groute_congested.odb
    error "groute: global routing overflows on $edges gcell edges, by up to $worst tracks\
      (at most $allowed_edges edges by $allowed_excess tracks go on)"
  }
}

# Repair on the routed, extracted database: slew, load and fanout first,
# then setup and hold with margins kept in hand, then the touched nets are
# routed again. Slew and load keep a share of their limits in hand for
# sign-off's maximum RC, 12% above this extraction's capacitance.
proc eco_repair {setup_margin hold_margin {signoff_reading 0}} {
  set snapshot [eco_snapshot]
  extract_wires
  global_route -start_incremental
  if {$signoff_reading} {
    eco_repair_as_signoff $setup_margin $hold_margin
  } else {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    if {$setup_margin ne ""} {
      repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin
  }
  if {[info exists ::eco_join_channels] && $::eco_join_channels} {
    eco_channel_cells $snapshot
  }
  detailed_placement
  check_placement
  eco_reroute $snapshot
}

# The same repairs, with slew and load read as sign-off reads them: late
# edges slowed by the wires that switch beside them, which the top's long
# parallel wires in the north band make far slower than the extraction's
# own slew. Timing repair goes by the extraction alone: with that reading
# on, it moved the tree at a slice's clock pin, whose minimum period then
# failed by 2.5 ns. Slew and load are repaired again after it, since its
# resized cells drive the same wires, and the port buffers stay, which
# sign-off asks of every port.
proc eco_repair_as_signoff {setup_margin hold_margin} {
  set port_nets [get_nets -quiet -of_objects [concat [all_inputs] [all_outputs]]]
  set_dont_touch $port_nets
  eco_repair_design
  if {$setup_margin ne ""} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $hold_margin
  eco_repair_design
  unset_dont_touch $port_nets
}

proc eco_repair_design {} {
  signoff_reading 1
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  signoff_reading 0
}

# Router violations in a report, and the signal nets that they name
proc router_violations {drc_file} {
  set report [open $drc_file]
  set text [read $report]
  close $report
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  return [list [regexp -all -line {^\s*violation type} $text] [lsort -unique $nets]]
}

# Detailed route along the global guides
# The router cures antennas only once the rules are met. Where violations
# are left, their nets' wires are taken out and routed again from their
# guides, at most three times; a net that strayed from its guide, over an
# SRAM, then takes its guide's way. Returns the violations left.
proc detailed_route_clean {drc_file} {
  detailed_route -output_drc $drc_file
  lassign [router_violations $drc_file] violations nets
  set block [ord::get_db_block]
  for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    puts "route: $violations router violations, [llength $nets] signal nets routed again"
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file
    lassign [router_violations $drc_file] violations nets
  }
  return $violations
}
