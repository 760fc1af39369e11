# Clock gate enable of circuit 10

# At sign-off's maximum RC, the enable of circuit 10's clock gate in the
# merger reached its gate 33 ps late at the slow corner, where the flow's
# nominal extraction gave 654 ps in hand. Its last two gates each drove
# about 80 fF with up to 0.8 ns of slew, which also lengthens the gate's
# setup time. Both take the next drive strength.
set resized {
  _19837_ sg13g2_and2_1 sg13g2_and2_2
  _19838_ sg13g2_nand2_1 sg13g2_nand2_2
}
set block [ord::get_db_block]

# Places before the change
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Next size, same pins
set names {}
foreach {name old new} $resized {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco: $name is not an instance of $old"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  lappend names $name
}
detailed_placement
check_placement

# Rip up the wires of every net on a resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]}]
  if {!$moved && $name ni $names} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_drc.rpt

# Stop on rule violations, opens and antennas
set report [open $::env(STAGE_DIR)/reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set faults [check_wiring]
set antennas [check_antennas]
puts "eco: $violations router violations, $faults wiring faults, $antennas antenna violations"
if {$violations > 0 || $faults > 0 || $antennas > 0} {
  error "eco: $violations router violations, $faults wiring faults, $antennas antenna violations"
}
