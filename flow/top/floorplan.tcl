# Top floorplan

source flow/common/setup.tcl
source flow/top/ties.tcl
source flow/top/straps.tcl
source flow/top/band.tcl
read_stage_input
read_constraints

# Measure the slice and the site
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite CoreSite] ne "NULL"} {
    set site [$library findSite CoreSite]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set slice_master [[ord::get_db] findMaster cem_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set slice_sites [expr {round($slice_width / $site_width)}]
set slice_rows [expr {round($slice_height / $row_height)}]

# Size the strip from its regions
# West column, two slices, channel, center, two slices, channel and east
# column in x, with the center taking what the rest leaves of the strip; the
# slices' rows and the north band in y.
set strip_sites $::env(TOP_STRIP_SITES)
set west_sites $::env(TOP_WEST_SITES)
set east_sites $::env(TOP_EAST_SITES)
set channel_sites $::env(TOP_CHANNEL_SITES)
set band_rows $::env(TOP_BAND_ROWS)
set center_sites [expr {$strip_sites - $west_sites - $east_sites - 4 * $slice_sites - 2 * $channel_sites}]
set strip_rows [expr {$slice_rows + $band_rows}]
set strip_width [expr {$strip_sites * $site_width}]
set strip_height [expr {$strip_rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $strip_width $strip_height] \
  -core_area [list 0 0 $strip_width $strip_height] -site CoreSite
puts [format "strip %.2f x %.2f um, %d sites by %d rows, center %d sites" \
  $strip_width $strip_height $strip_sites $strip_rows $center_sites]

# Lay tracks on the cells' grid, as in the slices
make_routing_tracks
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Place the slices in a row
# Slices 0 and 1 face the center with their east side, slices 2 and 3 are
# mirrored so that their inner side faces it too.
set slice_x [list \
  [expr {$west_sites * $site_width}] \
  [expr {($west_sites + $slice_sites + $channel_sites) * $site_width}] \
  [expr {($west_sites + 2 * $slice_sites + $channel_sites + $center_sites) * $site_width}] \
  [expr {($west_sites + 3 * $slice_sites + 2 * $channel_sites + $center_sites) * $site_width}]]
set slice_orient {R0 R0 MY MY}
foreach index {0 1 2 3} x $slice_x orient $slice_orient {
  place_macro -macro_name u_slice$index -location [list $x 0] -orientation $orient -exact
  puts [format "u_slice%d at x %.2f um, %s" $index $x $orient]
}

# Place the center's SRAMs
# The map SRAM sits at the center's north end with its pins down toward the
# ingress logic, the loop SRAM at the south end mirrored so its pins face up.
# Most wires from the center up to the north band head west, to the west
# pins and slices 0 and 1, so the map SRAM leaves the wider gap on its west.
# Rows stay free under the loop SRAM for the egress and frequency-word port
# registers, whose pins are on the south edge.
set center_x [expr {($west_sites + 2 * $slice_sites + $channel_sites) * $site_width}]
set center_width [expr {$center_sites * $site_width}]
foreach pattern [list $::env(TOP_MAP_SRAM) $::env(TOP_LOOP_SRAM)] orient {R0 MX} \
  share [list $::env(TOP_MAP_SRAM_WEST_SHARE) 0.5] {
  set inst [find_macro $pattern]
  set name [$inst getName]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$center_x + round(($center_width - $width) * $share / $site_width) * $site_width}]
  if {$orient eq "R0"} {
    set y [expr {($slice_rows - ceil($height / $row_height)) * $row_height}]
  } else {
    set y [expr {$::env(TOP_EGRESS_ROWS) * $row_height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "%s at %.2f %.2f um, %s" $name $x $y $orient]
}

# Keep-outs of the blocks
# An SRAM keeps the full keep-out all round. A slice keeps it on the side
# that faces the center, where the top's logic wires to its pins, and only
# the tie gap on a side that faces a channel or a column, where the cells
# are the ties and diodes of its own pins. Over the slices the north band
# holds no rows: its Metal3 and Metal5 are the only way across them, and
# rows there would bring cells, whose pins take Metal3, and supply rails,
# whose vias up to TopMetal1 block Metal3 and Metal5 at every row. The west
# column keeps rows beside slice 0's tied pins (trimmed below), and again
# from below the west pins up through the band, for the pins' port buffers;
# elsewhere it is the way up from the pins below to the band. The register
# port's logic stands in the center with the rest of the top's.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo_x $::env(TOP_HALO_X)
set halo_y $::env(TOP_HALO_Y)
set tie_gap $::env(TOP_TIE_GAP)
set keepouts {}
foreach index {0 1 2 3} x $slice_x {
  set west_gap [expr {$index == 2 ? $halo_x : $tie_gap}]
  set east_gap [expr {$index == 1 ? $halo_x : $tie_gap}]
  lappend keepouts [list [expr {max(0, $x - $west_gap)}] 0 \
    [expr {min($strip_width, $x + $slice_width + $east_gap)}] $strip_height]
}
lappend keepouts [list 0 $::env(TOP_WEST_ROW_TOP) [lindex $slice_x 0] $::env(TOP_WEST_PORT_ROWS)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "cem_slice"} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]]
}

# Cut the rows under the keep-outs
# A row piece narrower than the least width is dropped.
set least [expr {round($::env(TOP_ROW_MIN_WIDTH) * $units)}]
set pieces_kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign [lmap value $keepout {expr {round($value * $units)}}] low bottom high top
    if {$top <= [$box yMin] || $bottom >= [$box yMax]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$high <= $left || $low >= $right} {
        lappend kept $piece
        continue
      }
      if {$low > $left} {
        lappend kept [list $left $low]
      }
      if {$high < $right} {
        lappend kept [list $high $right]
      }
    }
    set pieces $kept
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set left [expr {(($left + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set sites [expr {($right - $left) / $site_dbu}]
    if {$sites * $site_dbu < $least} {
      continue
    }
    odb::dbRow_create $block ${name}_$index $site $left $y $orient HORIZONTAL $sites $site_dbu
    incr index
    incr pieces_kept
  }
}
# Keep rows beside the slice pins that need cells
# Below the port rows, a column or channel holds only the ties of the
# slices' unused inputs and the antenna diodes of the inputs that top
# wires drive. In the regions named by TOP_SIDE_ROW_REGIONS, each slice
# edge keeps rows beside it over the span of its input pins, and the rest
# of the region is routing alone, without the rails and their vias.
proc side_row_spans {slice_x slice_width} {
  set block [ord::get_db_block]
  set spans {}
  foreach index {0 1 2 3} x $slice_x {
    set inst [$block findInst u_slice$index]
    foreach side {west east} {
      if {($index == 1 && $side eq "east") || ($index == 2 && $side eq "west")} {
        continue
      }
      set edge [expr {$side eq "west" ? $x : $x + $slice_width}]
      set low ""
      set high ""
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        set box [$term getBBox]
        set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($middle - $edge) > 2.0} {
          continue
        }
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set low [expr {$low eq "" ? $y : min($low, $y)}]
        set high [expr {$high eq "" ? $y : max($high, $y)}]
      }
      if {$low ne ""} {
        lappend spans [list $side $edge $low $high]
      }
    }
  }
  return $spans
}

proc trim_side_rows {regions spans} {
  set block [ord::get_db_block]
  set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set width [expr {$::env(TOP_SIDE_ROW_SITES) * $site_width}]
  set margin [expr {$::env(TOP_SIDE_ROW_MARGIN) * $row_height}]
  set removed 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set region ""
    foreach item $regions {
      lassign $item low high top
      if {$left >= $low - 0.01 && $right <= $high + 0.01 && $bottom < $top} {
        set region $item
      }
    }
    if {$region eq ""} {
      continue
    }

    # cut the row to the pieces beside the pins on its height
    set pieces {}
    lassign $region region_low region_high
    foreach span $spans {
      lassign $span side edge low high
      if {$edge < $region_low - 0.01 || $edge > $region_high + 0.01} {
        continue
      }
      if {$bottom + $row_height < $low - $margin || $bottom > $high + $margin} {
        continue
      }
      if {$side eq "west"} {
        set piece [list [expr {max($left, $edge - $::env(TOP_TIE_GAP) - $width)}] $right]
      } else {
        set piece [list $left [expr {min($right, $edge + $::env(TOP_TIE_GAP) + $width)}]]
      }
      if {[lindex $piece 0] < [lindex $piece 1] && [lindex $piece 1] > $left && [lindex $piece 0] < $right} {
        lappend pieces $piece
      }
    }
    set merged {}
    foreach piece [lsort -real -index 0 $pieces] {
      if {[llength $merged] && [lindex $piece 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $piece 1])}]
      } else {
        lappend merged $piece
      }
    }
    set pieces $merged
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set units [$block getDbUnitsPerMicron]
    set site_dbu [$site getWidth]
    set removed [expr {$removed + ($right - $left) * $row_height}]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece low high
      set low [expr {max($low, $left)}]
      set high [expr {min($high, $right)}]
      set start [expr {round($low * $units)}]
      set start [expr {(($start + $site_dbu - 1) / $site_dbu) * $site_dbu}]
      set sites [expr {(round($high * $units) - $start) / $site_dbu}]
      if {$sites <= 0} {
        continue
      }
      odb::dbRow_create $block ${name}_side$index $site $start [expr {round($bottom * $units)}] \
        $orient HORIZONTAL $sites $site_dbu
      set removed [expr {$removed - $sites * $site_width * $row_height}]
      incr index
    }
  }
  return $removed
}

set spans [side_row_spans $slice_x $slice_width]
set regions [list [list 0 [lindex $slice_x 0] $::env(TOP_WEST_ROW_TOP)]]
foreach index {0 2} {
  lappend regions [list [expr {[lindex $slice_x $index] + $slice_width}] \
    [lindex $slice_x [expr {$index + 1}]] $::env(TOP_WEST_PORT_ROWS)]
}
lappend regions [list [expr {[lindex $slice_x 3] + $slice_width}] $strip_width $::env(TOP_WEST_PORT_ROWS)]
set trimmed {}
foreach region $regions name {west channel01 channel23 east} {
  if {$name in $::env(TOP_SIDE_ROW_REGIONS)} {
    lappend trimmed $region
  }
}
foreach span $spans {
  puts [format "slice inputs on the %s edge at x %.2f um, from %.1f to %.1f um" {*}$span]
}
puts [format "side rows: %.0f um2 of rows left to routing" [trim_side_rows $trimmed $spans]]

foreach keepout $keepouts {
  create_blockage -region $keepout
}

# Keep the west port rows and the band over the channels and the east
# column free of global placement, for the port buffers and the long runs'
# drivers; placement lifts these blockages after it (flow/top/band.tcl).
block_placement_only_boxes
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
puts [format "rows cut under %d keep-outs: %d pieces, %.0f um2" [llength $keepouts] $pieces_kept $row_area]

# Keep the top's wires off the slices below their top layer
# The slices' abstract leaves gaps between its own wires, and the router
# would run long top nets through them, where a few tracks soon overflow.
# The top's wires cross the slices in the north band, as the plan has it.
# Each slice is blocked from Metal1 to Metal5 but for a strip as deep as
# its pins along the edges that carry them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin_depth 0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set depth [expr {max([$box getDX], [$box getDY])}]
      set pin_depth [expr {max($pin_depth, $depth)}]
    }
  }
}
set inset [expr {$pin_depth + round(0.2 * $units)}]
foreach index {0 1 2 3} {
  set box [[$block findInst u_slice$index] getBBox]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $inset}] [$box yMin] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}
puts [format "slices blocked on Metal1 to Metal5, %.2f um in from their pin edges" [ord::dbu_to_microns $inset]]

# Keep the plain channels and the columns for the slices' ties
# The outer slices' unused feedthrough inputs face the channels and the
# columns. A fence that only the ties and the slice pins' antenna diodes may
# join keeps every other cell out; the ties are set there after each repair.
set fence [odb::dbRegion_create $block channel_ties]
$fence setRegionType EXCLUSIVE
# The west column's fence ends below its port rows.
set gaps [list [list 0 [lindex $slice_x 0] $::env(TOP_WEST_ROW_TOP)]]
# The channels' and the east column's fences end at the same height, so
# that their top rows, under the band, take the long runs' cells and
# repair's buffers beside the slice pins with the band's own rows.
foreach index {0 2} {
  lappend gaps [list [expr {[lindex $slice_x $index] + $slice_width}] [lindex $slice_x [expr {$index + 1}]] $::env(TOP_WEST_PORT_ROWS)]
}
lappend gaps [list [expr {[lindex $slice_x 3] + $slice_width}] $strip_width $::env(TOP_WEST_PORT_ROWS)]
foreach gap $gaps {
  lassign $gap left right top
  odb::dbBox_create $fence [expr {round($left * $units)}] 0 \
    [expr {round($right * $units)}] [expr {round($top * $units)}]
}
odb::dbGroup_create $fence channel_ties

# Pins by edge
# Ingress, core clock and reset on the north edge of the center; egress and
# frequency words on its south edge; register port, clk_reg, MBIST and scan
# on the west edge, at its north end below and beside the north band, where
# their wires turn east.
set center_span [format "%.2f-%.2f" [expr {$center_x + 20}] [expr {$center_x + $center_width - 20}]]
set_io_pin_constraint -region top:$center_span \
  -pin_names [get_ports {clk_core rst_core_n a_* b_*}]
set_io_pin_constraint -region bottom:$center_span \
  -pin_names [get_ports {eg_* fw_*}]
set_io_pin_constraint -region left:$::env(TOP_WEST_PIN_SPAN) \
  -pin_names [get_ports {clk_reg rst_reg_n reg_* mbist_* scan_* test_mode}]

# Keep pins clear of the TopMetal1 straps' via stacks
# The straps drop vias to the rails at the die's north and south edges, with
# pads on every layer between.
set exclusions {}
set strap_half [expr {$::env(TOP_TM1_WIDTH) / 2 + 0.5}]
foreach center [tm1_strap_centers] {
  set low [expr {max(0, $center - $strap_half)}]
  set high [expr {min($strip_width, $center + $strap_half)}]
  foreach edge {top bottom} {
    lappend exclusions -exclude [format "%s:%.2f-%.2f" $edge $low $high]
  }
}
place_pins -hor_layers $::env(TOP_PIN_LAYER_H) -ver_layers $::env(TOP_PIN_LAYER_V) \
  -corner_avoidance 10 {*}$exclusions

# Keep release 1.1's pin order along each edge
# The pin placer orders pins by their logic, which moved most of them when
# the logic changed, and the chip's floorplan wants each edge's order as
# released. The pins take the places that the placer chose on their edge,
# in release 1.1's order (TOP_PIN_ORDER, from that release's layout).
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list north [expr {[$die yMax] - $y}] $x] [list south [expr {$y - [$die yMin]}] $x] \
    [list west [expr {$x - [$die xMin]}] $y] [list east [expr {[$die xMax] - $x}] $y]]
  return [lindex [lsort -integer -index 1 $distances] 0]
}

proc keep_pin_order {order_file} {
  set block [ord::get_db_block]
  set file [open $order_file]
  set order [dict create]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line edge name
    dict lappend order $edge $name
  }
  close $file
  set placed 0
  set moved 0
  dict for {edge names} $order {
    set slots {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pins: the design has no pin $name"
      }
      lassign [pin_edge $bterm] side distance along
      if {$side ne $edge} {
        error "pins: $name stands on the $side edge, release 1.1 has it on the $edge edge"
      }
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend slots [list $along $shapes $name [[lindex $shapes 0 0] getName]]
    }
    # along the edge, and pins at one place in order of their layer's name
    set slots [lsort -integer -index 0 [lsort -index 3 $slots]]
    foreach name $names slot $slots {
      lassign $slot along shapes was layer_name
      if {$was ne $name} {
        incr moved
      }
      set bterm [$block findBTerm $name]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      }
      $bpin setPlacementStatus PLACED
      incr placed
    }
  }
  set signal 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal
    }
  }
  if {$placed != $signal} {
    error "pins: $order_file orders $placed pins, the design has $signal"
  }
  puts "pins: $placed pins in release 1.1's order on their edges, $moved of them moved to another place"
}
keep_pin_order $::env(TOP_PIN_ORDER)

# One tie for each tied slice pin, ahead of any repair
# Left shared, repair buffers the tie's long net, and the buffers then
# stand where the placer put them, far from the pins.
split_slice_ties

write_db $::env(STAGE_DIR)/floorplan.odb
