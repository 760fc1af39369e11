# Slice floorplan

source flow/common/setup.tcl
read_stage_input
read_constraints

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Site and row size
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]

# Die and core
# The die lies on the site grid across and on whole rows up, so that the
# four copies, two of them mirrored, keep the top's track grid.
set width $::env(SLICE_WIDTH)
set height $::env(SLICE_HEIGHT)
foreach {size step} [list $width $site_width $height $row_height] {
  set count [expr {$size / $step}]
  if {abs($count - round($count)) > 1e-6} {
    error "floorplan: $size um is not a whole number of $step um steps"
  }
}
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$width - $margin_x}]
set core_top [expr {$height - $margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_routing_tracks

# Cells of one SRAM's wrapper, the SRAM itself aside
proc wrapper_cells {macro} {
  set prefix [string range [$macro getName] 0 [string last . [$macro getName]]]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ne $macro && [string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Nets between a set of cells with their SRAMs and the rest of the slice
proc cut_nets {cells macros} {
  foreach inst [concat $cells $macros] {
    set member($inst) 1
  }
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set outside [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        if {![info exists member([$other getInst])]} {
          set outside 1
          break
        }
      }
      if {$outside} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict size $nets]
}

# Area of cells once their flip-flops have their scan twins
proc scan_area {cells} {
  set db [ord::get_db]
  foreach {plain scan} $::env(SLICE_SCAN_PAIRS) {
    set twin($plain) [$db findMaster $scan]
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[info exists twin([$master getName])]} {
      set master $twin([$master getName])
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $units / $units}]
}

# Free along-channel tracks per micron of channel height
# Only the horizontal signal layers leave a channel: the SRAMs above and
# below it block Metal1 to Metal4, and nothing but Metal5 crosses them.
# Each layer counts less the share that global routing keeps in hand.
set tracks_per_um 0.0
set lowest [[$tech findLayer $::env(MIN_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
      && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    set tracks [llength [[$block findTrackGrid $layer] getGridY]]
    set kept [dict get $::env(SLICE_ROUTE_ADJUSTMENTS) [$layer getName]]
    set tracks_per_um [expr {$tracks_per_um + (1.0 - $kept) * $tracks / $height}]
  }
}

# SRAM column on the outer side, north to south
# Each bank faces its pins to its path's channel: A0 down and A1 up around
# path A's channel, B0 and B1 likewise around path B's. The ring faces down
# to the equalizer's strip. Back-to-back macros keep two rows apart.
set column {
  A0   {*g_bank\[0\]*} R0
  A1   {*g_bank\[1\]*} MX
  B0   {*g_bank\[2\]*} R0
  B1   {*g_bank\[3\]*} MX
  ring {*u_ring*}      R0
}
foreach {role pattern orientation} $column {
  set macro($role) [find_macro $pattern]
}

# Channel heights
# A channel holds the wrapper registers of the two banks around it, and
# every net between them and the rest leaves through the channel's east
# mouth. The height gives those nets the share SLICE_MOUTH_USE of the
# mouth's free tracks, and the wrapper cells with their scan twins a
# density of SLICE_CHANNEL_FILL between the pin keep-outs, whichever needs
# more. The share leaves room for the nets that repair splits in two and
# for the wiring of the cells beside the mouth.
set pin_keepout $::env(SLICE_PIN_KEEPOUT)
foreach {channel upper lower} {a A0 A1 b B0 B1} {
  set cells [concat [wrapper_cells $macro($upper)] [wrapper_cells $macro($lower)]]
  set demand [cut_nets $cells [list $macro($upper) $macro($lower)]]
  set macro_width [expr {double([[$macro($upper) getMaster] getWidth]) / $units}]
  set for_routes [expr {$demand / ($tracks_per_um * $::env(SLICE_MOUTH_USE))}]
  set for_cells [expr {2 * $pin_keepout + [scan_area $cells] / ($macro_width * $::env(SLICE_CHANNEL_FILL))}]
  set rows [expr {int(ceil(max($for_routes, $for_cells) / $row_height - 1e-6))}]
  set channel_height($channel) [expr {$rows * $row_height}]
  puts [format "floorplan: channel %s, %d cells, %d nets across the mouth: %.1f um for routes, %.1f um for cells, %d rows" \
    $channel [llength $cells] $demand $for_routes $for_cells $rows]
}

# Stack the column from the top
set gap [expr {2 * $row_height}]
set space_below [dict create A0 $channel_height(a) A1 $gap B0 $channel_height(b) B1 $gap ring 0.0]
set top [expr {$core_top - 2 * $row_height}]
set column_right $core_left
foreach {role pattern orientation} $column {
  set inst $macro($role)
  set master [$inst getMaster]
  set macro_width [expr {double([$master getWidth]) / $units}]
  set macro_height [expr {double([$master getHeight]) / $units}]
  set y [snap_down [expr {$top - $macro_height}] $core_bottom $row_height]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-4s %s at (%.2f, %.2f) %s, %.2f x %.2f um" \
    $role [$inst getName] $core_left $y $orientation $macro_width $macro_height]
  set macro_box($role) [list $core_left $y [expr {$core_left + $macro_width}] [expr {$y + $macro_height}]]
  set column_right [expr {max($column_right, $core_left + $macro_width)}]
  set top [expr {$y - [dict get $space_below $role]}]
}
set strip_top [lindex $macro_box(ring) 1]
if {$strip_top - $core_bottom < 2 * $pin_keepout} {
  error "floorplan: the equalizer strip is [expr {$strip_top - $core_bottom}] um high"
}
puts [format "floorplan: equalizer strip %.2f um high, logic column %.2f um wide" \
  [expr {$strip_top - $core_bottom}] [expr {$core_right - $column_right}]]

# Rows around the macros
# Cells keep a small halo off each macro, and the two-row gaps between
# back-to-back macros stay empty, since cells there would be cut off.
cut_rows -halo_width_x $::env(SLICE_HALO_X) -halo_width_y $::env(SLICE_HALO_Y)
foreach {upper lower} {A1 B0 B1 ring} {
  set gap_bottom [lindex $macro_box($lower) 3]
  set gap_top [lindex $macro_box($upper) 1]
  set gap_right [lindex $macro_box($lower) 2]
  create_blockage -region [list $core_left $gap_bottom $gap_right $gap_top]
}

# Room along the pin edges
# Each SRAM brings 346 signal pins on Metal2 along one long edge. A strip
# free of cells below (or above) that edge leaves the router room to reach
# them and to run the shared BIST and tie nets along it.
foreach {role side} {A0 bottom A1 top B0 bottom B1 top ring bottom} {
  lassign $macro_box($role) left bottom right top
  if {$side eq "bottom"} {
    create_blockage -region [list $left [expr {$bottom - $pin_keepout}] $right $bottom]
  } else {
    create_blockage -region [list $left $top $right [expr {$top + $pin_keepout}]]
  }
}

# Room at the mouths and corners
# The first gcells east of a mouth carry every net of the channel, and the
# gcells beside an SRAM's east corners the turns of the routes round it,
# while the SRAM leaves them few tracks. No cell stands there, so that no
# local wiring competes for them.
set mouth_keepout $::env(SLICE_MOUTH_KEEPOUT)
foreach {upper lower} {A0 A1 B0 B1} {
  set bottom [expr {[lindex $macro_box($lower) 3] - $pin_keepout}]
  set top [expr {[lindex $macro_box($upper) 1] + $pin_keepout}]
  set left [lindex $macro_box($upper) 2]
  create_blockage -region [list $left $bottom [expr {$left + $mouth_keepout}] $top]
}
foreach role {A0 A1 B0 B1 ring} {
  lassign $macro_box($role) left bottom right top
  foreach corner [list $bottom $top] {
    set low [expr {max($core_bottom, $corner - $pin_keepout)}]
    set high [expr {min($core_top, $corner + $pin_keepout)}]
    create_blockage -region [list $right $low [expr {$right + $mouth_keepout}] $high]
  }
}

# No routes along the outer edge
# The strip between the die edge and the SRAM column is the only way past
# the SRAMs on Metal2 to Metal4, and global routing would crowd it with
# nets between the channels and the equalizer strip. Only the feedthrough
# pins on Metal5 reach into it.
foreach layer {Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 [expr {round($core_bottom * $units)}] \
    [expr {round($core_left * $units)}] [expr {round($core_top * $units)}]
}

# Channel fences
# Each channel is an exclusive region for the wrapper registers of its two
# banks. The placer would otherwise spread the logic column's cells into
# it, and their nets would crowd the mouth.
foreach {channel upper lower} {a A0 A1 b B0 B1} {
  set bottom [lindex $macro_box($lower) 3]
  set top [lindex $macro_box($upper) 1]
  set right [snap_down [lindex $macro_box($upper) 2] 0 $site_width]
  set region [odb::dbRegion_create $block channel_$channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($core_left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]
  set group [odb::dbGroup_create $region channel_$channel]
  foreach inst [channel_seed_cells $region] {
    $group addInst $inst
  }
  puts [format "floorplan: fence channel_%s from (%.2f, %.2f) to (%.2f, %.2f), %d cells" \
    $channel $core_left $bottom $right $top [llength [$group getInsts]]]
}

# Pins
# North edge: clock, reset, MBIST and scan, over the logic column.
# Inner (east) edge: the slice's own buses on Metal3, each bit level with
# the feedthrough bit on Metal5 that carries it to the next slice out.
# Outer (west) edge: the feedthrough's other ends on Metal5, at the same
# heights, so that they meet the outer slice's own pins across a channel.
proc bit_names {port width} {
  if {$width == 1} {
    return [list $port]
  }
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc port_width {port} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string first "$port\[" [$bterm getName]] == 0} {
      incr count
    }
  }
  return $count
}

# Bit order of the feedthrough bundles, most significant first
set outward {
  pa_valid 1 pa_first 1 pa_last 1 pa_bad 1 pa_circuit 4 pa_data 32
  pb_valid 1 pb_first 1 pb_last 1 pb_bad 1 pb_circuit 4 pb_data 32
  rb_req 1 rb_we 1 rb_addr 6 rb_wdata 32
  po_ready 1
}
set inward {
  ev_valid 1 ev_path 1 ev_anchor 1 ev_circuit 4 ev_seq 16
  po_valid 1 po_last 1 po_circuit 4 po_data 32
  rb_ack 1 rb_rdata 32
}

# Pairs of own port bit and feedthrough bit, north to south
set pairs {}
foreach {bundle feedthrough_in feedthrough_out} {outward fto_in fto_out inward fti_out fti_in} {
  set own {}
  foreach {port bits} [set $bundle] {
    lappend own {*}[bit_names $port $bits]
  }
  set bundle_width [port_width $feedthrough_in]
  if {[llength $own] != $bundle_width} {
    error "floorplan: $bundle has [llength $own] bits, $feedthrough_in has $bundle_width"
  }
  set bit [expr {$bundle_width - 1}]
  foreach name $own {
    lappend pairs [list $name "$feedthrough_in\[$bit\]" "$feedthrough_out\[$bit\]"]
    incr bit -1
  }
}

# Pin heights over the banks A1, B0 and B1, between the SRAM grid's stripes
# A feedthrough then runs straight along Metal5 over an SRAM, clear of the
# supply stripes that cross it every half pitch, and none passes through a
# channel's mouth, whose tracks the channel's own nets need.
lassign $::env(SLICE_SRAM_STRIPES) stripe_offset stripe_pitch stripe_width
set metal5 [$tech findLayer Metal5]
set track [expr {double([lindex [[$block findTrackGrid $metal5] getGridY] 1] - [lindex [[$block findTrackGrid $metal5] getGridY] 0]) / $units}]
# A stripe is wide, and its spacing to a long wire beside it is the wide one
set long_run [expr {round($height * $units)}]
set stripe_spacing [$metal5 getSpacing [expr {round($stripe_width * $units)}] $long_run]
set clearance [expr {$stripe_width / 2 + double($stripe_spacing + [$metal5 getWidth] / 2) / $units}]
set per_gap $::env(SLICE_PINS_PER_GAP)
set slots {}
foreach role {A1 B0 B1} {
  lassign $macro_box($role) left bottom right top
  set centre [expr {$bottom + $stripe_offset}]
  while {$centre + $stripe_pitch / 2 < $top} {
    set low [expr {ceil(($centre + $clearance) / $track - 1e-6)}]
    set high [expr {floor(($centre + $stripe_pitch / 2 - $clearance) / $track + 1e-6)}]
    set step [expr {$per_gap > 1 ? int(($high - $low) / ($per_gap - 1)) : 0}]
    for {set pin 0} {$pin < $per_gap} {incr pin} {
      lappend slots [expr {($low + $pin * $step) * $track}]
    }
    set centre [expr {$centre + $stripe_pitch / 2}]
  }
}
set slots [lsort -real -decreasing $slots]
if {[llength $slots] < [llength $pairs]} {
  error "floorplan: [llength $pairs] feedthrough pins, [llength $slots] places over the banks"
}
set first [expr {([llength $slots] - [llength $pairs]) / 2}]
set east_x [expr {$width - $site_width}]
set west_x $site_width
foreach pair $pairs y [lrange $slots $first [expr {$first + [llength $pairs] - 1}]] {
  lassign $pair own east_feedthrough west_feedthrough
  place_pin -pin_name $own -layer Metal3 -location [list $east_x $y] -force_to_die_boundary
  place_pin -pin_name $east_feedthrough -layer Metal5 -location [list $east_x $y] -force_to_die_boundary
  place_pin -pin_name $west_feedthrough -layer Metal5 -location [list $west_x $y] -force_to_die_boundary
}

# North pins, centred on the logic column
set north [concat [bit_names scan_in 4] scan_en test_mode bist_start bist_hold \
  rst_core_n clk_core bist_done bist_fail [bit_names scan_out 4]]
set north_pitch [expr {20 * $site_width}]
set middle [expr {($column_right + $core_right) / 2}]
set x [snap_down [expr {$middle - ([llength $north] - 1) * $north_pitch / 2}] 0 $site_width]
foreach name $north {
  place_pin -pin_name $name -layer Metal4 -location [list $x [expr {$height - $row_height}]] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

report_stage floorplan
write_stage floorplan
