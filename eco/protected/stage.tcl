# Functional ECO of one level on its routed layout

source flow/common/setup.tcl
source flow/common/scan.tcl
source eco/protected/helpers.tcl
read_stage_input
name_layout_mode
read_constraints 1
add_hold_modes 1

# Take the fill out, whose sites the new cells need
remove_fillers

# Take the blocks' new abstract
set swapped_blocks {}
if {[env_or ECO_BLOCK_LEF ""] ne ""} {
  set swapped_blocks [eco_swap_block_abstract $::env(ECO_BLOCK_LEF)]
}
set released [eco_released]
puts "eco: [dict size $released] cells in the released layout"

# Take the patched netlist
# The reference netlist has the scan twins and the released chains, so
# that only the patch's logic differs from the layout.
# The band's kept cells and nets are free while the netlist changes, and
# kept again after it, where they remain.
eco_lock_released $released 1
set kept [eco_release_kept]
global_route -start_incremental
if {[llength [env_or ECO_CLEAR_REGISTERS {}]]} {
  eco_clear_cones $::env(ECO_CLEAR_REGISTERS)
}
set changed [take_netlist $::env(ECO_NETLIST)]
puts "eco: $changed nets change their pins"
eco_split_kept_nets $kept $::env(ECO_SPLIT_BUFFER)
eco_keep_again $kept
set new_cells [eco_new_cells $released]
puts "eco: [llength $new_cells] new cells"
eco_leave_groups $new_cells

# Clock leaves and scan chains of the new flip-flops
eco_clock_leaves $new_cells $::env(ECO_CLOCK_FANOUT)
set new_cells [eco_new_cells $released]
eco_stitch [eco_read_chains $::env(ECO_CHAINS)] $new_cells $::env(ECO_CHAIN_LIMIT)

# Connect the supplies of the cells made here
global_connect

# Set the new cells on free sites beside their logic
# The released cells stay fixed while the new ones are spread among them,
# with room for their routes.
global_placement -incremental -routability_driven -density $::env(ECO_PLACE_DENSITY)
detailed_placement
check_placement

# Repair the new logic on its placement, before routing it
# On extracted routes, repair only resized the new gates: it buffered none
# of their long wires, and the slice's new offset choice kept a nand4_1 on
# 0.08 pF. With wires estimated from the placement it can buffer them.
# The released cells stay locked here. Repair may spend area for time,
# since the rows have room.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD) -effort $::env(ECO_REPAIR_EFFORT)
if {[env_or ECO_PLACED_SETUP_MARGIN ""] ne ""} {
  estimate_parasitics -placement
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_PLACED_SETUP_MARGIN) -skip_cell_moves
  detailed_placement
  check_placement
}
eco_lock_released $released 0

# Route what changed, then repair as the routed level's own ECO does
# The level's repair script keeps its settings and margins; its repair
# holds the released cells in place. Every net of a block whose abstract
# changed is routed again, since its inner shapes beside the pins moved.
set snapshot [dict map {name info} $released {list [lindex $info 1] [lindex $info 0]}]
foreach name $swapped_blocks {
  dict unset snapshot $name
}
eco_reroute $snapshot
proc eco_repair {args} {
  eco_repair_keeping $::eco_released_cells {*}$args
}
set ::eco_released_cells $released
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  puts "eco: repair round $round"
  source $::env(ECO_REPAIR)
}

extract_wires
report_hold_by_scene "functional eco"
report_stage eco
write_stage eco
