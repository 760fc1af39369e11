# Top tie cells beside the slices

source flow/top/straps.tcl

# Set the tie cells of the slices' unused inputs beside those pins
# The pins face a plain channel or the strip's end. Each tie goes on the row
# of its pins, next to the slice, and joins the channels' fence where it
# lies in one; repair makes ties anew, so this follows each repair.
proc place_slice_ties {} {
  split_slice_ties
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set group [$block findGroup channel_ties]
  set fence [$group getRegion]
  set taken [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set loads {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach load [[$term getNet] getITerms] {
          if {[$load getInst] ne $inst} {
            lappend loads $load
          }
        }
      }
    }
    if {![llength $loads]} {
      continue
    }
    set owners [lsort -unique [lmap load $loads {[[$load getInst] getMaster] getName}]]
    if {$owners ne "cem_slice"} {
      continue
    }

    # row of the pins' mean height, side of the slice they sit on
    set first [lindex $loads 0]
    set outline [[$first getInst] getBBox]
    set pin [$first getBBox]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2}}]] / [llength $loads]}]
    set row [expr {int($y / $row_height)}]
    if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
      set direction -1
      set edge [expr {[$outline xMin] - [slice_side_gap [$first getInst] west] - [$master getWidth]}]
    } else {
      set direction 1
      set edge [expr {[$outline xMax] + [slice_side_gap [$first getInst] east]}]
    }

    # first free sites along the row, away from the slice
    set key "$row,$direction,$edge"
    set used [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
    set x [expr {$edge + $direction * $used}]
    set x [expr {($x / $site_width) * $site_width}]
    dict set taken $key [expr {$used + [$master getWidth]}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x [expr {$row * $row_height}]
    $inst setPlacementStatus PLACED
    foreach box [$fence getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
    }
    incr moved
  }
  puts "tie cells set beside slice pins: $moved"
}

# One tie cell for each slice pin
# Synthesis and repair share a tie among many pins, whose net would then
# run the length of the slice's edge. Each slice pin gets a tie of its own,
# and the tie's other loads keep the first.
proc split_slice_ties {} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads [lmap term [$net getITerms] {expr {[$term getInst] eq $inst ? [continue] : $term}}]
    if {[llength $loads] < 2} {
      continue
    }
    set slice_loads {}
    set other_loads 0
    foreach load $loads {
      if {[[[$load getInst] getMaster] getName] eq "cem_slice"} {
        lappend slice_loads $load
      } else {
        incr other_loads
      }
    }
    if {!$other_loads} {
      set slice_loads [lrange $slice_loads 1 end]
    }
    foreach load $slice_loads {
      set name "[$inst getName]_split_$added"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block "${name}_out"]
      $tie_net setSigType SIGNAL
      $load disconnect
      $load connect $tie_net
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      lassign [$inst getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr added
    }
  }
  puts "tie cells added so that each slice pin has its own: $added"
}
