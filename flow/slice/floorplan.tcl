# Slice floorplan

source flow/common/setup.tcl
read_stage_input
read_constraints

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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

# SRAM column on the outer side, north to south
# Each bank faces its pins to its path's channel: A0 down and A1 up around
# path A's channel, B0 and B1 likewise around path B's. The ring faces down
# to the equalizer's strip. Back-to-back macros keep two rows apart.
set channel 90.0
set gap [expr {2 * $row_height}]
set column [list \
  A0   {*g_bank\[0\]*} R0 $channel \
  A1   {*g_bank\[1\]*} MX $gap \
  B0   {*g_bank\[2\]*} R0 $channel \
  B1   {*g_bank\[3\]*} MX $gap \
  ring {*u_ring*}      R0 0.0]

set top [expr {$core_top - 2 * $row_height}]
set column_right $core_left
foreach {role pattern orientation space_below} $column {
  set inst [find_macro $pattern]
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
  set top [expr {$y - $space_below}]
}
set strip_top [lindex $macro_box(ring) 1]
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
set pin_keepout $::env(SLICE_PIN_KEEPOUT)
foreach {role side} {A0 bottom A1 top B0 bottom B1 top ring bottom} {
  lassign $macro_box($role) left bottom right top
  if {$side eq "bottom"} {
    create_blockage -region [list $left [expr {$bottom - $pin_keepout}] $right $bottom]
  } else {
    create_blockage -region [list $left $top $right [expr {$top + $pin_keepout}]]
  }
}

# Channel density
# Every wire out of a channel leaves through its east mouth, since the SRAMs
# above and below block Metal1 to Metal4. A density cap keeps the channels
# for the banks' own registers and leaves their routes room.
set channel_density $::env(SLICE_CHANNEL_DENSITY)
foreach {upper lower} [expr {$channel_density > 0 ? {A0 A1 B0 B1} : {}}] {
  set channel_bottom [lindex $macro_box($lower) 3]
  set channel_top [lindex $macro_box($upper) 1]
  set channel_right [lindex $macro_box($upper) 2]
  create_blockage -region [list $core_left $channel_bottom $channel_right $channel_top] -max_density $channel_density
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

# Side pins, centred on the die's height
set pin_pitch $row_height
set track 0.42
set span [expr {([llength $pairs] - 1) * $pin_pitch}]
set y [expr {round(($height + $span) / 2 / $track) * $track}]
set east_x [expr {$width - $site_width}]
set west_x $site_width
foreach pair $pairs {
  lassign $pair own east_feedthrough west_feedthrough
  place_pin -pin_name $own -layer Metal3 -location [list $east_x $y] -force_to_die_boundary
  place_pin -pin_name $east_feedthrough -layer Metal5 -location [list $east_x $y] -force_to_die_boundary
  place_pin -pin_name $west_feedthrough -layer Metal5 -location [list $west_x $y] -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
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
