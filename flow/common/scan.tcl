# Scan swap and stitching

# Replace each flip-flop by its scan twin
# The twin has two more pins than the flip-flop, so the master can't be
# swapped in place: a new instance takes the old one's name, nets, place
# and group. Its scan enable joins the scan enable port at once, and its
# scan data input stays open until the chains are stitched.
proc scan_swap {pairs scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped [dict create]
  foreach {plain scan} $pairs {
    set scan_master($plain) [$db findMaster $scan]
    if {$scan_master($plain) eq "NULL"} {
      error "scan_swap: no master $scan"
    }
  }
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists scan_master($plain)]} {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master($plain) "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable_net
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    if {[$inst isPlaced]} {
      $twin setLocation {*}[$inst getLocation]
      $twin setOrient [$inst getOrient]
      $twin setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    dict incr swapped $plain
  }
  return $swapped
}

# Scan flip-flops in the order of a serpentine through the core
# Bands of a few rows are walked west to east and east to west in turn, so
# that neighbours in a chain sit close. The flip-flops of a fenced group
# are walked as one band of their own, just before the core's band at the
# group's lower edge, so that a chain enters and leaves each channel once.
proc scan_order {band_rows} {
  set block [ord::get_db_block]
  set band [expr {$band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      set row [expr {$y / $band}]
      set major [expr {double($row)}]
      set minor [expr {$row % 2 ? -$x : $x}]
    } else {
      set bottom [[lindex [[$group getRegion] getBoundaries] 0] yMin]
      set row [expr {($y - $bottom) / $band}]
      set major [expr {$bottom / $band - 0.5}]
      set minor [expr {$row * 1e9 + ($row % 2 ? -$x : $x)}]
    }
    lappend keyed [list $major $minor $inst]
  }
  set ordered {}
  foreach item [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut the order into chains of nearly equal length
# A chain must not end on a synchronizer's first stage, whose output the
# scan output port would then carry, so such a flip-flop trades places with
# the last one before it that may end the chain.
proc scan_chains {ordered count last_barred} {
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $start $end]
    set last [expr {[llength $members] - 1}]
    set index $last
    while {$index > 0 && [scan_barred [lindex $members $index] $last_barred]} {
      incr index -1
    }
    if {$index != $last} {
      set moved [lindex $members $last]
      lset members $last [lindex $members $index]
      lset members $index $moved
    }
    lappend chains $members
    set start [expr {$end + 1}]
  }
  return $chains
}

proc scan_barred {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The net on a flip-flop's output, made if the output is open
proc scan_output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan_q"]
    $output connect $net
  }
  return $net
}

# Join the chains: scan input port, each flip-flop's output into the next
# one's scan data input, last output to the scan output port
# The scan output ports are tied low in the RTL through a buffer, which now
# takes the chain's last output instead, so that the port keeps its buffer.
proc scan_stitch {chains scan_in scan_out} {
  set block [ord::get_db_block]
  set index 0
  foreach members $chains {
    set input_net [[$block findBTerm "$scan_in\[$index\]"] getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "$scan_in\[$index\]"]
      [$block findBTerm "$scan_in\[$index\]"] connect $input_net
    }
    set previous $input_net
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $inst]
    }

    set port [$block findBTerm "$scan_out\[$index\]"]
    set port_net [$port getNet]
    set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      set old_net [[[$driver getInst] findITerm A] getNet]
      [[$driver getInst] findITerm A] connect $previous
      scan_remove_tie $old_net
    } else {
      if {$port_net ne "NULL"} {
        $port disconnect
        scan_remove_tie $port_net
      }
      $port connect $previous
    }
    incr index
  }
}

# Remove a tie cell whose net has no load left
proc scan_remove_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  if {$driver ne "NULL" && [string match *tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Chain report: length, ends and wire estimate of each chain
proc scan_report {chains file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "%-6s %7s %12s  %-s" chain flops length_um "first / last"]
  set index 0
  foreach members $chains {
    set length 0.0
    set previous {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      if {$previous ne {}} {
        lassign $previous px py
        set length [expr {$length + (abs($x - $px) + abs($y - $py)) / double($units)}]
      }
      set previous [list $x $y]
    }
    set first [string map {\\ {}} [[lindex $members 0] getName]]
    set last [string map {\\ {}} [[lindex $members end] getName]]
    puts $out [format "%-6d %7d %12.0f  %s / %s" $index [llength $members] $length $first $last]
    incr index
  }
  close $out
}
