# Top placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/top/scan_ports.tcl
source flow/top/ties.tcl
source flow/top/band.tcl
read_stage_input
read_constraints
set_thread_count $::env(TOP_THREADS)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Bar delay cells, which only hold repair may add, and cells wider than a
# channel's rows
set_dont_use [concat $::env(TOP_DONT_USE) $::env(TOP_WIDE_CELLS)]

# Keep the wires between neighbouring slices plain
# Each slice buffers its own ports, and these nets only cross a plain channel,
# so repair must not move their load into a buffer away from the channel.
set slice_nets 0
foreach net [[ord::get_db_block] getNets] {
  set terms [$net getITerms]
  if {[llength $terms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set masters [lsort -unique [lmap term $terms {[[$term getInst] getMaster] getName}]]
  if {$masters eq "cem_slice"} {
    $net setDoNotTouch 1
    incr slice_nets
  }
}
puts "nets between slices kept as plain wires: $slice_nets"

# Place the top's own cells, timing driven
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) \
  -random_seed $::env(TOP_PLACE_SEED)

# Stitch the top's scan chains by location
# The clk_core flip-flops follow a serpentine cut into chains 16 to 18 of
# nearly equal length, the clk_reg ones make chain 19, and no chain ends on
# a synchronizer's first stage.
set first $::env(TOP_SCAN_FIRST_CHAIN)
set order [scan_order $::env(TOP_SCAN_BAND_ROWS)]
set core_chains [scan_chains [scan_domain $order clk_core] $::env(TOP_SCAN_CORE_CHAINS) {*meta_q*}]
set reg_chains [scan_chains [scan_domain $order clk_reg] 1 {*meta_q*}]
set chains [concat $core_chains $reg_chains]
set clocks [concat [lrepeat [llength $core_chains] clk_core] clk_reg]
set chained [tcl::mathop::+ {*}[lmap members $chains {llength $members}]]
if {$chained != [llength $order]} {
  error "scan: $chained of [llength $order] scan flip-flops fall in a chain"
}
scan_stitch_from $chains $first
scan_report_top $chains $first $clocks $::env(STAGE_DIR)/reports/scan_chains.txt

# Buffer the ports, drive the long runs across the slices, and repair
# slew, load and fanout
# The west inputs' port buffers go beside their pins in the west column's
# port rows, as sg13g2_buf_4 (at most 1.2 pF, against some 0.65 pF for the
# 2.4 mm of band wire to the center at maximum RC); the top's outputs get
# theirs beside their drivers, as sg13g2_buf_8. Any other run to loads
# more than 0.7 mm away is driven by a sg13g2_buf_8 (2.4 pF), or by its
# own buffer or inverter sized to 8 (to 4 in the west column), and one
# longer than 2.47 mm, from the west pins to slices 2 and 3, gets a
# repeater at the center's edge. The span reaches the center's nearer
# repeater site from the west column's port rows (2.43 mm); at 2.35 mm,
# with the slices at 2,455 sites, 39 runs had no site in reach, and one to
# slice 3's scan input reached it with a slew of 2.98 ns. Nets of more than eight loads, the scan
# enable, test mode and reset trees, are left to repair but for their far
# slice pins. The runs are found on the legalized placement: global
# placement's own places of the cells between the center and the slice
# pins lie over the slices, where no row is.
estimate_parasitics -placement
buffer_ports
lift_placement_only_boxes
place_west_port_buffers sg13g2_buf_4 sg13g2_buf_8
place_slice_ties
detailed_placement
band_drivers sg13g2_buf_8 sg13g2_buf_4 700 2470 8
repair_design

place_slice_ties
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup
place_slice_ties
detailed_placement
check_placement
band_fix_kept_cells

# Report the figures and the slow corner's worst paths
estimate_parasitics -placement
report_cell_usage
report_stage place
report_worst_paths place 20
puts [format "slow corner after placement: WNS %.3f ns, TNS %.3f ns" \
  [expr {min(0, [sta::worst_slack -max -corner slow])}] [sta::total_negative_slack -max -corner slow]]
write_stage place
