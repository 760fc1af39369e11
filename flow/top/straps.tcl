# Top TopMetal1 straps by region

# Regions of the strip between the slices, west to east
# Each is {left right kind} in microns; the one between the second and the
# third slice is the center, the rest are the columns and channels.
proc strip_regions {} {
  set block [ord::get_db_block]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cem_slice"} {
      set box [$inst getBBox]
      lappend edges [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box xMax] / double([$block getDbUnitsPerMicron])}]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  set die [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set regions {}
  set left 0.0
  set index 0
  foreach slice $edges {
    lassign $slice low high
    lappend regions [list $left $low [expr {$index == 2 ? "center" : "narrow"}]]
    set left $high
    incr index
  }
  lappend regions [list $left $die narrow]
  return $regions
}

# TopMetal1 straps, as {offset pitch count spacing} for each region
# The center takes straps at the strip's pitch, VSS and VDD in turn every
# half pitch. A column or channel is too narrow for that pattern to land a
# strap of each net in it, so it takes one pair in the middle of its rows,
# at the least spacing, which feeds every rail there from both nets. The
# grid builder wants a pattern's whole width inside the die, counted from the
# first strap's center.
proc tm1_straps {} {
  set width $::env(TOP_TM1_WIDTH)
  set pitch $::env(TOP_TM1_PITCH)
  set offset $::env(TOP_TM1_OFFSET)
  set spacing $::env(TOP_TM1_PAIR_SPACING)
  set gap $::env(TOP_TIE_GAP)
  set die [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set straps {}
  foreach region [strip_regions] {
    lassign $region left right kind
    if {$kind eq "center"} {
      set count [expr {int(floor(($right - $left - 2 * $offset - $pitch / 2) / $pitch)) + 1}]
      lappend straps [list [expr {$left + $offset}] $pitch $count [expr {$pitch / 2 - $width}]]
      continue
    }
    set low [expr {$left > 0 ? $left + $gap : 0}]
    set high [expr {$right < $die ? $right - $gap : $right}]
    set middle [expr {($low + $high) / 2}]
    set first [expr {min($middle - ($width + $spacing) / 2, $right - 2 * $width - $spacing - 0.5)}]
    lappend straps [list $first $pitch 1 $spacing]
  }
  return $straps
}

# Centers of every TopMetal1 strap, for the pins to keep clear of
proc tm1_strap_centers {} {
  set width $::env(TOP_TM1_WIDTH)
  set centers {}
  foreach strap [tm1_straps] {
    lassign $strap offset pitch count spacing
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$offset + $index * $pitch}]
      lappend centers $first [expr {$first + $width + $spacing}]
    }
  }
  return $centers
}

# Gap between a slice's edge and the cells beside it, in database units
# The side that faces the center keeps the full keep-out; a side that faces
# a channel or a column keeps the tie gap.
proc slice_side_gap {inst side} {
  set box [$inst getBBox]
  set edge [expr {($side eq "west" ? [$box xMin] : [$box xMax]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set gap $::env(TOP_TIE_GAP)
  foreach region [strip_regions] {
    lassign $region left right kind
    if {$kind eq "center" && (abs($edge - $left) < 0.01 || abs($edge - $right) < 0.01)} {
      set gap $::env(TOP_HALO_X)
    }
  }
  return [expr {round($gap * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
