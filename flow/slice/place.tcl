# Slice placement

source flow/common/setup.tcl
source flow/common/scan.tcl
read_stage_input
read_constraints

# Enter each channel once
# A net with several loads in a channel, scan enable, the resets and the
# BIST controls among them, enters it through one buffer, which the placer
# puts near its loads. Otherwise repair trees straddle the mouth.
channel_entry_buffers sg13g2_buf_4

# Spread the cells, timing and routing driven
global_placement -timing_driven -routability_driven -density $::env(SLICE_PLACE_DENSITY) \
  -random_seed $::env(SLICE_PLACE_SEED)

# Stitch the scan chains by location
# The chains follow a serpentine through the placed flip-flops, cut into
# equal lengths, and none ends on the reset synchronizer's first stage.
set order [scan_order $::env(SLICE_SCAN_BAND_ROWS)]
set chains [scan_chains $order $::env(SLICE_SCAN_CHAINS) {*u_sync.meta_q*}]
scan_stitch $chains scan_in scan_out
scan_report $chains $::env(STAGE_DIR)/reports/scan_chains.txt

# Buffer every switching port
# Sign-off wants a buffer at each port, and the feedthroughs get one at
# each end, so that the top sees the same load at every slice pin.
buffer_ports -inputs -outputs

# Bring every far port buffer to its pin
# Timing-driven placement may already have buffered a long port net at its
# far end, which buffer_ports then leaves as it is, so the pin would drive
# the whole wire (bist_start, 1.4 mm to a buffer at the south-west corner).
# Such a buffer is put on the row nearest its pin, and repair drives the
# wire behind it.
proc place_far_port_buffers {limit_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set limit [expr {round($limit_um * $units)}]
  set moved {}
  foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set net [$bterm getNet]
    if {!$found || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match *buf* [[$buffer getMaster] getName]]} {
      continue
    }
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} {
      continue
    }
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $row_height)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved [$bterm getName]
  }
  puts "place_far_port_buffers: [llength $moved] buffers brought to their pins: [join $moved { }]"
}
place_far_port_buffers 100

# Put the outer edge's port buffers beside the SRAM column
# The outer edge lies along the SRAMs, so these buffers would otherwise be
# legalized into the channels, and their nets would crowd the mouths.
place_west_buffers $::env(SLICE_HALO_X)

# Repair slew, load and setup at the slow corner
# Repair legalizes its new cells clear of every fence, so the fences come
# down for it, and the cells that it puts in a channel for the channel's
# own nets join its group when they go up again.
# The port nets are kept as they are: repair would otherwise take a long
# input's port buffer off and buffer at the far end, and the pin would then
# drive the whole wire, which the slice's timing view can give only as one
# lumped capacitance at the pin (bist_start, 1.4 mm, 69 ps optimistic).
estimate_parasitics -placement
set port_nets [get_nets -quiet -of_objects [concat [all_inputs] [all_outputs]]]
set_dont_touch $port_nets
set fences [lift_channel_fences]
repair_design
repair_timing -setup
restore_channel_fences $fences
place_sram_ties $::env(SLICE_PIN_KEEPOUT)
join_channel_groups

# Legalize, and mend what the moves out of the channels broke
detailed_placement
repair_design
unset_dont_touch $port_nets
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
report_worst_paths place 20
report_mouths place
write_stage place
