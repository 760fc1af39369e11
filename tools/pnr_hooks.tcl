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
