# Top pins of the released layout

# Write each pin's shapes, or set them from such a file
# The top's flow places its pins by their logic, and the patched netlist
# moved 267 of them. A level built again for the ECO takes the released
# pins, which the chip's floorplan needs, back after its floorplan, and
# the stages after it place and route to them. Nothing is written where
# every pin already stands as released.

source flow/common/setup.tcl
read_stage_input
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Shapes of one pin: layer and box of each, in order
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

if {$::env(ECO_PIN_MODE) eq "write"} {
  set file [open $::env(ECO_PIN_FILE) w]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file [list [$bterm getName] [pin_shapes $bterm]]
    incr count
  }
  close $file
  puts "pins: $count pins written to $::env(ECO_PIN_FILE)"
  exit
}

# Set every pin that stands elsewhere
set file [open $::env(ECO_PIN_FILE)]
set lines [split [string trim [read $file]] "\n"]
close $file
if {![llength $lines]} {
  error "pins: $::env(ECO_PIN_FILE) names no pin"
}
set moved 0
foreach line $lines {
  lassign $line name shapes
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: the design has no pin $name"
  }
  if {[pin_shapes $bterm] eq $shapes} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  $bpin setPlacementStatus PLACED
  incr moved
}
puts "pins: $moved of [llength $lines] pins set to their released shapes"
if {$moved} {
  write_db $::env(INPUT)
}
