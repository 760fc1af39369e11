# Place-and-route hooks

# Read slew and load as sign-off reads them, or go back to the tables
# The place-and-route tool has its own command for that reading.
proc signoff_reading {on} {
  if {$on} {
    set_signoff_aim
  } else {
    set_signoff_aim -off
  }
}

# Take a new netlist into a routed layout
# Registers, blocks and ports take the new netlist's signals; cells that
# still serve stay where they are, and new ones stand near their logic,
# not yet legal. Returns the number of nets whose pins changed.
proc take_netlist {file} {
  return [update_netlist $file]
}
