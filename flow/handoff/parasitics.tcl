# Netlists and parasitics of one level

# Read the routed layout
# The router's database can't be read here, so the layout comes as DEF,
# and the cut layers keep the technology LEF's resistance.
puts "parasitics: reading $::env(HANDOFF_DEF)"
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(SRAM_LEFS) $::env(HANDOFF_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
puts "parasitics: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Rename cells that share a net's name
# Verilog keeps cells and nets in one name space, and the timer would take a
# net's inner SPEF node NET:INDEX for a pin of such a cell.
source flow/handoff/names.tcl
puts "parasitics: [rename_net_named_cells] cells renamed because a net has their name"

# Extract at the rules' one corner
set rules $::env(HANDOFF_RC_RULES)
puts "parasitics: extracting with $rules"
extract_parasitics -ext_model_file $rules
write_spef $::env(HANDOFF_SPEF).partial
if {![file exists $::env(HANDOFF_SPEF).partial] || [file size $::env(HANDOFF_SPEF).partial] == 0} {
  error "parasitics: no parasitics written"
}
file rename -force $::env(HANDOFF_SPEF).partial $::env(HANDOFF_SPEF)
puts "parasitics: written to $::env(HANDOFF_SPEF)"

# Write the netlist for timing
# Fill and decap cells carry no signal. Antenna diodes stay, since the
# parasitics count them as loads.
set removed {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^sg13g2_(fill|decap)} $master]} {
    lappend removed $master
  }
}
puts "parasitics: netlist leaves out [join $removed { }]"
write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST).partial
file rename -force $::env(HANDOFF_NETLIST).partial $::env(HANDOFF_NETLIST)
puts "parasitics: netlist written to $::env(HANDOFF_NETLIST)"

# Write the netlist for LVS
# Every cell stays, with its supply pins.
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST).partial
file rename -force $::env(HANDOFF_LVS_NETLIST).partial $::env(HANDOFF_LVS_NETLIST)
puts "parasitics: LVS netlist written to $::env(HANDOFF_LVS_NETLIST)"
puts "parasitics: done"
