# Top antenna diodes at the slices' edges

source flow/top/straps.tcl

# The slices' abstract carries no antenna values, so the router can't see
# the gates inside a slice that a top wire reaches, nor the slice drivers'
# diffusion on a wire into a top gate. A diode goes beside each slice
# input pin that a top net drives, and beside each top gate that a slice
# output drives. Nets from tie cells are short and get none.
proc place_slice_antennas {diode_name} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $diode_name]
  set diode_pin [lindex [$diode getMTerms] 0]
  foreach mterm [$diode getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin $mterm
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set slice_inputs {}
    set slice_driven 0
    set gates {}
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {[$term isOutputSignal]} {
        set driver $term
        if {[$master getName] eq "cem_slice"} {
          set slice_driven 1
        }
      } elseif {[$term isInputSignal]} {
        if {[$master getName] eq "cem_slice"} {
          lappend slice_inputs $term
        } elseif {![$master isBlock]} {
          lappend gates $term
        }
      }
    }
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set targets $slice_inputs
    if {$slice_driven} {
      set targets [concat $targets $gates]
    }
    foreach term $targets {
      set name "antenna_[$net getId]_$count"
      set inst [odb::dbInst_create $block $diode $name]
      lassign [antenna_location $term $diode] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$inst findITerm [$diode_pin getName]] connect $net
      $net setDoNotTouch $kept
      join_fence $inst
      incr count
    }
  }
  puts "antenna diodes beside slice pins and the gates they drive: $count"
  return $count
}

# Place of a diode: beside a top gate, or past the keep-out of the slice
# edge that holds the pin, on the pin's row
proc antenna_location {term diode} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set halo_y [expr {round($::env(TOP_HALO_Y) * $units)}]
  set inst [$term getInst]
  set box [$inst getBBox]
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {![[$inst getMaster] isBlock]} {
    return [list [$box xMin] [$box yMin]]
  }
  set west [expr {[$pin xMin] - [$box xMin]}]
  set east [expr {[$box xMax] - [$pin xMax]}]
  set north [expr {[$box yMax] - [$pin yMax]}]
  if {$north < $west && $north < $east} {
    return [list $x [expr {[$box yMax] + $halo_y}]]
  } elseif {$west < $east} {
    return [list [expr {[$box xMin] - [slice_side_gap $inst west] - [$diode getWidth]}] $y]
  }
  return [list [expr {[$box xMax] + [slice_side_gap $inst east]}] $y]
}

# A cell inside the channels' fence joins its group
proc join_fence {inst} {
  set group [[ord::get_db_block] findGroup channel_ties]
  if {$group eq "NULL"} {
    return
  }
  lassign [$inst getLocation] x y
  foreach box [[$group getRegion] getBoundaries] {
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      $group addInst $inst
      return
    }
  }
}
