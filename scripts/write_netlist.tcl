# Netlist of a routed database

# Read the routed database
puts "netlist: reading $::env(NETLIST_DATABASE)"
read_db $::env(NETLIST_DATABASE)

# Leave out cells without logic
# Fill, decap and antenna cells have no function, so the netlist for
# simulation keeps only cells that carry signals.
set block [ord::get_db_block]
set removed {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^sg13g2_(fill|decap|antennanp)} $master]} {
    lappend removed $master
  }
}
puts "netlist: leaving out [join $removed { }]"

# Rename cells that share a net's name
# Verilog keeps instances and nets in one name space, so a buffer named
# after its own output net makes the netlist illegal for a simulator. Only
# this session's copy is renamed, the database stays as it is.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "netlist: $renamed cells renamed because a net has their name"

# Write it without supplies
write_verilog -remove_cells $removed $::env(NETLIST_FILE)
puts "netlist: [llength [$block getInsts]] instances in the database, written to $::env(NETLIST_FILE)"
