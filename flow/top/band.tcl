# Top drivers of the long wires across the slices

source flow/top/straps.tcl

# Across the slices the top has no rows: its long wires run in the north
# band from the west column's pins to the center and on to the far slices,
# over up to 1.12 mm of slice at a stretch. Repair sizes them by its
# estimate and puts its buffers where that estimate puts them, over a
# slice; legalizing then crowds them into the west column's and the
# channels' few band rows, and what no longer fits went 2.3 mm away into
# the center, so that a small buffer drove the whole run (sign-off on the
# clean build of commit 20be2d1: reg_rdata[30]'s sg13g2_buf_1 drove 590.7 fF
# against 300 fF, and scan_in[14] reached slice 3 1.004 ns late).
# These procedures drive each long run deliberately: the west pins' port
# buffers stand beside their pins in the west column's port rows, a long
# run's driver is a strong buffer at its start, and a run longer than one
# buffer's reach gets a repeater at the center's near edge. The runs and
# their drivers are then kept from later repair.

# Box of the west column's port rows, in database units
proc west_port_box {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set slice [$block findInst u_slice0]
  set right [expr {[[$slice getBBox] xMin] - round($::env(TOP_TIE_GAP) * $units)}]
  set bottom [expr {round($::env(TOP_WEST_PORT_ROWS) * $units)}]
  return [list [[$block getDieArea] xMin] $bottom $right [[$block getDieArea] yMax]]
}

# Boxes that global placement keeps free, in database units
# The west column's port rows, for the port buffers, and the channels' and
# the east column's rows from the same height up through the band, which
# the long runs' drivers and repair's buffers need: left open, the placer
# filled the band over the first channel with the top's logic, and
# legalizing then moved a run's new driver 1.1 mm away into the west
# column. The band's rows over the first channel alone (240 sites) were
# full after the ECO, which then set a buffer for slice 0's bist_start pin
# 0.95 mm away in the west column.
proc placement_only_boxes {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bottom [expr {round($::env(TOP_WEST_PORT_ROWS) * $units)}]
  set boxes [list [west_port_box]]
  foreach region [lrange [strip_regions] 1 end] {
    lassign $region left right kind
    if {$kind ne "center"} {
      lappend boxes [list [expr {round($left * $units)}] $bottom [expr {round($right * $units)}] [$die yMax]]
    }
  }
  return $boxes
}

proc block_placement_only_boxes {} {
  set block [ord::get_db_block]
  foreach box [placement_only_boxes] {
    odb::dbBlockage_create $block {*}$box
  }
}

# Take away the blockages over those boxes, once global placement is done
proc lift_placement_only_boxes {} {
  set block [ord::get_db_block]
  set lifted 0
  set boxes [placement_only_boxes]
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] in $boxes} {
      odb::dbBlockage_destroy $blockage
      incr lifted
    }
  }
  if {$lifted != [llength $boxes]} {
    error "band: $lifted of [llength $boxes] placement-only blockages found"
  }
}

# Centre of a terminal in database units
proc term_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The one buffer between a west pin and its logic, or NULL
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return NULL
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# The cell that drives a buffer's input, or NULL
proc buffer_source {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return $other
        }
      }
    }
  }
  return NULL
}

# Set the west pins' port buffers
# An input's buffer, and an output's whose driver is a slice, stands
# beside its pin in the port rows, in one of three staggered columns;
# legalizing spreads them over the rows next to the pins. An output's
# buffer whose driver is the top's own stands beside that driver and is
# sized to out_cell, to drive the port's run itself: the port rows hold
# only the inputs' buffers, at the size in_cell that drives their run.
# The sized buffers and their port nets are kept from later repair.
proc place_west_port_buffers {in_cell out_cell} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  lassign [west_port_box] left bottom right top
  set placed {}
  set at_driver 0
  foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found || $pin_x >= $right} {
      continue
    }
    set buffer [port_buffer_of $bterm]
    if {$buffer eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set source [buffer_source $buffer]
      if {$source ne "NULL" && ![[[$source getInst] getMaster] isBlock]} {
        $buffer swapMaster [[ord::get_db] findMaster $out_cell]
        $buffer setLocation {*}[[$source getInst] getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        [$bterm getNet] setDoNotTouch 1
        incr at_driver
        continue
      }
    } elseif {[$bterm getIoType] eq "INPUT"} {
      $buffer swapMaster [[ord::get_db] findMaster $in_cell]
    }
    lappend placed [list $pin_y $buffer]
  }
  set index 0
  set columns 3
  set column_width [expr {(($right - $left) / $columns / $site_width) * $site_width}]
  foreach item [lsort -integer -index 0 $placed] {
    lassign $item pin_y buffer
    set y [expr {max($bottom, min($top - $row_height, ($pin_y / $row_height) * $row_height))}]
    set x [expr {$left + ($index % $columns) * $column_width}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "band: $index west port buffers set beside their pins, $at_driver beside their drivers"
}

# Sites of the repeaters: the center's edges, in the north band
proc band_stations {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(TOP_HALO_X) * $units)}]
  set margin [expr {round(10 * $units)}]
  set stations {}
  foreach region [strip_regions] {
    lassign $region left right kind
    if {$kind eq "center"} {
      lappend stations [expr {round($left * $units) + $halo + $margin}]
      lappend stations [expr {round($right * $units) - $halo - $margin}]
    }
  }
  return $stations
}

# Drive the long runs
# A net of at most max_fanout loads whose loads lie more than reach_um
# from its driver, on either side, gets a driver of buffer_cell's size at
# its start for that side (west_cell's in the west column's port rows):
# the driver itself where it is a lone buffer or inverter, or a new buffer
# beside it. A net of more loads gives its far slice pins a run of their
# own from a new buffer beside its driver. Where the farthest load lies
# more than span_um away, a
# repeater at the center's nearest edge within span_um drives the loads
# beyond it, and so on. A slice's own output keeps its driver, which the
# slice sizes for the top's wire. The runs and their drivers are then
# marked untouchable, and the count is returned.
proc band_drivers {buffer_cell west_cell reach_um span_um max_fanout} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $units)}]
  set span [expr {round($span_um * $units)}]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "band: no cell $buffer_cell"
  }
  set stations [band_stations]
  lassign [west_port_box] west_left west_bottom west_right west_top
  regexp {_(\d+)$} $buffer_cell match strong_size
  regexp {_(\d+)$} $west_cell match west_size
  set die [$block getDieArea]
  set band_y [expr {([[[$block findInst u_slice0] getBBox] yMax] + [$die yMax]) / 2}]

  # The long nets, found before any is changed
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getName] in {clk_core clk_reg}} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0
        || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [term_point $driver] driver_x driver_y

    # A net of many loads, such as scan enable, test mode or a reset, is
    # left to repair's tree but for its far slice pins, which get a run of
    # their own from a new buffer beside the driver.
    if {[llength $loads] > $max_fanout} {
      set far_pins {}
      foreach load $loads {
        if {[[[$load getInst] getMaster] isBlock]
            && abs([lindex [term_point $load] 0] - $driver_x) > $reach} {
          lappend far_pins $load
        }
      }
      if {[llength $far_pins]} {
        lappend long [list $net $driver $far_pins 1]
      }
      continue
    }
    set far 0
    foreach load $loads {
      set far [expr {max($far, abs([lindex [term_point $load] 0] - $driver_x))}]
    }
    if {$far > $reach} {
      lappend long [list $net $driver $loads 0]
    }
  }

  set kept_nets {}
  set kept_insts {}
  set sized 0
  set inserted 0
  foreach item $long {
    lassign $item net driver loads split
    lassign [term_point $driver] driver_x driver_y
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    set sides [dict create west {} east {}]
    foreach load $loads {
      set x [lindex [term_point $load] 0]
      dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] [list [expr {abs($x - $driver_x)}] $load]
    }
    set long_sides 0
    dict for {side members} $sides {
      if {[llength $members] && [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]] > $reach} {
        incr long_sides
      }
    }
    if {!$split} {
      lappend kept_nets $net
    }
    dict for {side members} $sides {
      if {![llength $members]} {
        continue
      }
      set members [lsort -integer -index 0 $members]
      set far [lindex $members end 0]
      if {$far <= $reach} {
        continue
      }
      set direction [expr {$side eq "west" ? -1 : 1}]

      # The run's first driver
      if {[$driver_master isBlock]} {
        # the slice sizes its own port driver
      } elseif {!$split && $long_sides == 1 && [llength $loads] == [llength $members]
                && [regexp {^sg13g2_(buf|inv)_\d+$} [$driver_master getName] match family]} {
        # A lone buffer or inverter is sized up in place: to the strong
        # size in the center, to the west size in the west column's port
        # rows, which a strong cell for each run would fill
        set size [expr {$driver_x < $west_right ? $west_size : $strong_size}]
        set wanted [[ord::get_db] findMaster sg13g2_${family}_$size]
        if {[$driver_master getWidth] < [$wanted getWidth]} {
          $driver_inst swapMaster $wanted
          incr sized
        }
        lappend kept_insts $driver_inst
      } else {
        set pins [lmap member $members {band_sta_pin [lindex $member 1]}]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
          -location [list [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}]] \
          -buffer_name band_driver -net_name band_net]
        set inst [band_inst $buffer]
        lappend kept_insts $inst
        lappend kept_nets [band_output_net $inst]
        incr inserted
        # The driver stays beside its new buffer: moved by a later repair,
        # it would drive the short net between them over the whole run.
        if {![$driver_master isBlock] && !$split} {
          lappend kept_insts $driver_inst
        }
      }

      # Repeaters at the center's edges while the farthest load is out of
      # reach, each at the farthest edge within reach of the last driver
      set reached 0
      while {$far - $reached > $span} {
        set best ""
        foreach station $stations {
          set distance [expr {$direction * ($station - $driver_x)}]
          if {$distance > $reached && $distance <= $reached + $span && $distance < $far
              && ($best eq "" || $distance > $best)} {
            set best $distance
          }
        }
        if {$best eq ""} {
          puts "band: [$net getName] reaches [expr {$far / double($units)}] um $side with no repeater site in reach"
          break
        }
        set beyond {}
        foreach member $members {
          if {[lindex $member 0] > $best} {
            lappend beyond [band_sta_pin [lindex $member 1]]
          }
        }
        set x [expr {$driver_x + $direction * $best}]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $beyond \
          -location [list [expr {$x / double($units)}] [expr {$band_y / double($units)}]] \
          -buffer_name band_repeater -net_name band_net]
        set inst [band_inst $buffer]
        lappend kept_insts $inst
        lappend kept_nets [band_output_net $inst]
        incr inserted
        set reached $best
      }
    }
  }
  # The cells at a run's far end stay too: moved by a later repair, one that
  # had stood beside its slice pin was set back in the center, and repair
  # then led its new 1.3 mm run through the west column. A buffer or
  # inverter there drives the rest of the way to its slice pins, which can
  # be a millimetre in the band, so it is sized up as a run's driver is: a
  # kept sg13g2_buf_1 in the first channel drove slice 0's bist_hold with a
  # slew of 2.2 ns, and the reset run's one cost slice 0 0.65 ns in shift.
  foreach net $kept_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set wanted_size [expr {[lindex [$inst getLocation] 0] < $west_right ? $west_size : $strong_size}]
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [$master getName] match family size] && $size < $wanted_size} {
          $inst swapMaster [[ord::get_db] findMaster sg13g2_${family}_$wanted_size]
          incr sized
        }
        lappend kept_insts $inst
      }
    }
  }
  foreach inst $kept_insts {
    $inst setDoNotTouch 1
  }
  puts "band: [llength $long] long runs, $sized drivers sized up, $inserted buffers added"
  return [llength $long]
}

# The timing pin of a database terminal
proc band_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {[llength $pin] != 1} {
    error "band: no single pin $name"
  }
  return $pin
}

# The database instance of what insert_buffer returns
proc band_inst {buffer} {
  if {[catch {get_full_name $buffer} name]} {
    return $buffer
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "band: no instance $name"
  }
  return $inst
}

proc band_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "band: [$inst getName] drives no net"
}

# Nets that the band keeps from repair, for the antenna repair, which must
# reach them: every untouchable net but those between slices
proc band_kept_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} {
      continue
    }
    set masters [lsort -unique [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}]]
    if {$masters ne "cem_slice"} {
      lappend nets $net
    }
  }
  return $nets
}

# Fix the kept cells where they stand
# Legalizing after the clock tree moved five of them, each a run's far end
# or a port buffer, 1.1 mm from the first channel's band rows into the west
# column, to make room for the tree's buffers; slice 0's bist_hold then ran
# 2.3 mm west and 0.95 mm back east (flow of commit 2409017). Once legal,
# the kept cells but flip-flops are set FIRM, so later legalizing moves the
# tree's and repair's cells round them. The tree builder itself must see
# them PLACED, all but the port buffers (below): with them all FIRM it built
# a tree of 881 buffers instead of 559, with 0.44 ns of slew at a register
# instead of 0.09 ns. The count is returned.
proc band_fix_kept_cells {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]
        && ![[$inst getMaster] isSequential] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "band: $fixed kept cells fixed where they stand"
  return $fixed
}

# Let the fixed kept cells be PLACED again, for the clock tree builder
# The port buffers stay FIRM: released, the tree builder's legalizing moved
# two of reg_rdata's from the channel's rows under the band 1.1 mm west.
proc band_release_kept_cells {} {
  set released 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    set port_buffer 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
        set port_buffer 1
      }
    }
    if {$port_buffer} {
      incr kept
      continue
    }
    $inst setPlacementStatus PLACED
    incr released
  }
  puts "band: $released kept cells released for the clock tree, $kept port buffers left fixed"
  return $released
}
