# Functional ECO helpers

# Instances of the released layout with their masters, places and status
proc eco_released {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

# Instances that the released layout did not have
proc eco_new_cells {released} {
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $released [$inst getName]]} {
      lappend new $inst
    }
  }
  return $new
}

# Fix the released cells where they stand, or give them back their status
proc eco_lock_released {released lock} {
  set block [ord::get_db_block]
  dict for {name info} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      continue
    }
    if {$lock} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [lindex $info 2]
    }
  }
}

# Give the new flip-flops clock leaves of their own
# The netlist's update hangs each new flip-flop on a leaf of its clock that
# already serves others, up to 20 more than the kit's fanout limit of 8
# allows. The new flip-flops of an overfull leaf move, at most eight
# together by place, to new copies of its driver beside them, fed from the
# driver's own input, so that they sit at the leaf's depth in the tree.
proc eco_clock_leaves {new_cells limit} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst $new_cells {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    dict lappend leaves [[$clock getNet] getName] $inst
  }
  set added 0
  dict for {name flops} $leaves {
    set net [$block findNet $name]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads <= $limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_clock_leaves: clock net $name has no driving cell"
    }
    set leaf [$driver getInst]
    set input_net ""
    foreach term [$leaf getITerms] {
      if {[$term isInputSignal]} {
        set input_net [$term getNet]
      }
    }
    set ordered [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $flops]
    for {set first 0} {$first < [llength $ordered]} {incr first $limit} {
      set group [lrange $ordered $first [expr {$first + $limit - 1}]]
      set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_eco$added"]
      set copy_net [odb::dbNet_create $block "[$net getName]_eco$added"]
      $copy_net setSigType CLOCK
      foreach term [$copy getITerms] {
        if {[$term isInputSignal]} {
          $term connect $input_net
        } elseif {[$term isOutputSignal]} {
          $term connect $copy_net
        }
      }
      set x 0
      set y 0
      foreach flop $group {
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $copy_net
        lassign [$flop getLocation] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
      }
      $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr added
    }
  }
  puts "eco: $added clock leaves added for new flip-flops"
  return $added
}

# The scan chains of the released layout, from a file of one line a chain:
# its index, its length, then its flip-flops in order
proc eco_read_chains {file_name} {
  set chains {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lappend chains [concat [lindex $line 0] [lrange $line 2 end]]
  }
  close $file
  return $chains
}

# Take a loadless buffer chain away, from a net back to its driver
proc eco_remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitch each new flip-flop into the chain of its nearest released one
# The new flip-flop goes right after that one: it takes the released
# one's output as its scan data, and the next member's scan data input, or
# the chain's scan output buffer, takes the new one's output. Chains stay
# within the limit, or the stitch stops.
proc eco_stitch {chains new_cells limit} {
  set block [ord::get_db_block]
  set members {}
  set chain_of [dict create]
  set next_of [dict create]
  set lengths [dict create]
  foreach chain $chains {
    set index [lindex $chain 0]
    set previous ""
    dict set lengths $index 0
    foreach name [lrange $chain 1 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      lappend members $inst
      dict set chain_of $name $index
      if {$previous ne ""} {
        dict set next_of $previous $name
      }
      set previous $name
      dict incr lengths $index
    }
  }
  set stitched 0
  foreach inst $new_cells {
    set data [$inst findITerm SCD]
    if {$data eq "NULL" || [$data getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach member $members {
      set chain [dict get $chain_of [$member getName]]
      if {[dict get $lengths $chain] >= $limit} {
        continue
      }
      lassign [$member getLocation] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco_stitch: every chain is full"
    }
    set name [$best getName]
    set chain [dict get $chain_of $name]

    # find what the released flip-flop feeds in the chain
    set output [scan_output_net $best]
    if {[dict exists $next_of $name]} {
      set follower [[$block findInst [dict get $next_of $name]] findITerm SCD]
    } else {
      set port [$block findBTerm "scan_out\[$chain\]"]
      set follower [[[$port getNet] getFirstOutput] getInst]
      set follower [$follower findITerm A]
    }
    set old_net [$follower getNet]
    $follower disconnect
    $follower connect [scan_output_net $inst]
    $data connect $output
    if {$old_net ne $output} {
      eco_remove_dead_buffers $old_net
    }

    # the new flip-flop now follows the released one
    set new_name [$inst getName]
    if {[dict exists $next_of $name]} {
      dict set next_of $new_name [dict get $next_of $name]
    }
    dict set next_of $name $new_name
    dict set chain_of $new_name $chain
    lappend members $inst
    dict incr lengths $chain
    incr stitched
  }
  puts "eco: $stitched new flip-flops stitched, chains now [join [dict values $lengths] {, }]"
  return $stitched
}

# Lock the released cells that are still as released, or give them back
# their status. A released cell that the ECO resized may move.
proc eco_lock_unchanged {released lock} {
  set block [ord::get_db_block]
  set held 0
  dict for {name info} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      continue
    }
    if {!$lock} {
      $inst setPlacementStatus [lindex $info 2]
      continue
    }
    if {[[$inst getMaster] getName] eq [lindex $info 0] && [$inst getLocation] eq [lindex $info 1]} {
      $inst setPlacementStatus LOCKED
      incr held
    }
  }
  return $held
}

# The level's ECO repair, with the released cells held in place
# The repair's own legalizing would move released neighbours of its new
# and resized cells; here only those cells move.
proc eco_repair_keeping {released setup_margin hold_margin {signoff_reading 0}} {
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
  set held [eco_lock_unchanged $released 1]
  puts "eco: $held released cells held in place for legalizing"
  detailed_placement
  check_placement
  eco_lock_unchanged $released 0
  eco_reroute $snapshot
}

# Free the cells and nets kept from repair, and name them
proc eco_release_kept {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend cells [$inst getName]
      $inst setDoNotTouch 0
    }
  }
  set loads [dict create]
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend nets [$net getName]
      $net setDoNotTouch 0
      dict set loads [$net getName] [eco_net_loads $net]
    }
  }
  puts "eco: [llength $cells] kept cells and [llength $nets] kept nets freed for the netlist"
  return [list $cells $nets $loads]
}

# Load pins of a net, by cell and pin name
proc eco_net_loads {net} {
  set names {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  return $names
}

# Move the loads that the netlist adds to a kept net behind a buffer
# A kept net stays out of repair. At the top the patched netlist hung the
# loop's new gates on the MBIST hold's kept net, whose inverter then drove
# 143 pins and 0.9 pF. The new loads get a buffer of their own, beside
# them, whose net repair may buffer.
proc eco_split_kept_nets {kept buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "eco_split_kept_nets: no cell $buffer_cell"
  }
  lassign $kept cells nets loads
  set split 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set before [dict get $loads $name]
    set moved {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      if {"[[$term getInst] getName]/[[$term getMTerm] getName]" ni $before} {
        lappend moved $term
      }
    }
    if {![llength $moved]} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "eco_kept_split$split"]
    set buffer_net [odb::dbNet_create $block "eco_kept_split_net$split"]
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $buffer_net
      }
    }
    set x 0
    set y 0
    foreach term $moved {
      $term disconnect
      $term connect $buffer_net
      lassign [[$term getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    puts "eco: [llength $moved] new loads of kept net $name moved behind [$buffer getName]"
    incr split
  }
  return $split
}

# Keep again the named cells and nets that remain
proc eco_keep_again {kept} {
  set block [ord::get_db_block]
  lassign $kept cells nets
  set count 0
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr count
    }
  }
  puts "eco: $count of [expr {[llength $cells] + [llength $nets]}] kept cells and nets kept again"
}

# Take out the logic that feeds the named registers' data pins
# The netlist update keeps every released gate that still serves, and at
# the loop it put the new rounding's gates ahead of the released adder, in
# a path twice as deep as the patched RTL's own synthesis. With the cones of
# the changed module's registers taken out, the update brings that
# synthesis's gates for them, on the sites that the old ones leave.
proc eco_clear_cones {patterns} {
  set block [ord::get_db_block]
  set queue {}
  set registers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    dict set registers $name $inst
    foreach pin {D} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend queue [$term getNet]
      }
    }
  }
  set cone [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]
        || [string match sg13g2_tie* [$master getName]] || [string match *gcp* [$master getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend queue [$term getNet]
      }
    }
  }

  # Keep the gates that also serve logic outside the cones
  # Without this, a repair buffer shared with the register file lost its
  # driver and left 18 pins undriven, since the new netlist has no such
  # buffer to put back.
  set shared 1
  while {$shared} {
    set shared 0
    dict for {name inst} $cone {
      if {![eco_serves_cone $inst $cone $registers]} {
        dict unset cone $name
        set shared 1
      }
    }
  }
  dict for {name inst} $cone {
    odb::dbInst_destroy $inst
  }
  puts "eco: [dict size $cone] gates taken out of the cones of [join $patterns {, }]"
  return [dict size $cone]
}

# Whether every load of a gate lies in the cone or is a cleared register's data pin
proc eco_serves_cone {inst cone registers} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_name [[$load getInst] getName]
      if {[dict exists $cone $load_name]} {
        continue
      }
      if {[dict exists $registers $load_name] && [[$load getMTerm] getName] eq "D"} {
        continue
      }
      return 0
    }
  }
  return 1
}

# Take the new cells out of the channels' fences
# The netlist update puts a new cell into the group of the released cells
# that it joins, and in the slice about half of the merger's new cells then
# crowd the channel beside path B's SRAMs, whose routing overflows. The
# level's repair sets a new cell that drives an SRAM pin back into its
# channel.
proc eco_leave_groups {new_cells} {
  set moved 0
  foreach inst $new_cells {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
      incr moved
    }
  }
  puts "eco: $moved new cells taken out of the channels' fences"
  return $moved
}

# Give the blocks the new abstract, under a library of their own
# The database holds the block's released abstract, and its library takes
# the name of its file, so the new one is read from a copy of another name.
# The instances keep their master's name. Returns their names.
proc eco_swap_block_abstract {lef} {
  set db [ord::get_db]
  set copy $::env(STAGE_DIR)/eco_[file tail $lef]
  file copy -force $lef $copy
  set libraries [llength [$db getLibs]]
  read_lef -library $copy
  if {[llength [$db getLibs]] != $libraries + 1} {
    error "eco_swap_block_abstract: $copy gave no library"
  }
  set library [lindex [$db getLibs] end]
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set new [$library findMaster [$master getName]]
    if {$new eq "NULL"} {
      continue
    }
    if {![$inst swapMaster $new]} {
      error "eco_swap_block_abstract: [$inst getName] took no new abstract"
    }
    lappend swapped [$inst getName]
  }
  if {![llength $swapped]} {
    error "eco_swap_block_abstract: no block takes the abstract of $lef"
  }
  puts "eco: [llength $swapped] blocks take the abstract of $lef"
  return $swapped
}
