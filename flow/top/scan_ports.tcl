# Top scan chains and ports

# Whether a scan output port is already driven from a net, directly or
# through its port buffer
proc scan_output_joined {index net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$port_net eq $net} {
    return 1
  }
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver eq "NULL"} {
    return 0
  }
  set input [[$driver getInst] findITerm A]
  expr {$input ne "NULL" && [$input getNet] eq $net}
}

# Drive a scan output port from a net
# The RTL ties the scan outputs low through a buffer at each port, which
# then takes the net instead, so that the port keeps its buffer.
proc scan_join_output {index net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "scan: no port scan_out\[$index\]"
  }
  set port_net [$port getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    set old_net [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] connect $net
    scan_remove_tie $old_net
  } else {
    if {$port_net ne "NULL"} {
      $port disconnect
      scan_remove_tie $port_net
    }
    $port connect $net
  }
}

# Flip-flops of an order whose clock pin is on a clock port's net
# Before the clock tree each clock pin sits on its port's net. A flip-flop
# on any other net stops the step, as its chain could then mix clocks.
proc scan_domain {ordered clock_port} {
  set members {}
  foreach inst $ordered {
    set net [[$inst findITerm CLK] getNet]
    set ports [expr {$net eq "NULL" ? {} : [lmap term [$net getBTerms] {$term getName}]}]
    if {$ports eq {}} {
      error "scan: [$inst getName] has no clock port on its clock pin"
    }
    if {$clock_port in $ports} {
      lappend members $inst
    }
  }
  return $members
}

# Join chains numbered from first, each from its scan input port through
# the flip-flops' scan data inputs to its scan output port
proc scan_stitch_from {chains first} {
  set block [ord::get_db_block]
  set index $first
  foreach members $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $previous
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $inst]
    }
    scan_join_output $index $previous
    incr index
  }
}

# Chain report: number, clock, length, ends and wire estimate
proc scan_report_top {chains first clocks file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "%-6s %-9s %7s %12s  %-s" chain clock flops length_um "first / last"]
  set index $first
  foreach members $chains clock $clocks {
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
    set first_name [string map {\\ {}} [[lindex $members 0] getName]]
    set last_name [string map {\\ {}} [[lindex $members end] getName]]
    puts $out [format "%-6d %-9s %7d %12.0f  %s / %s" $index $clock [llength $members] $length $first_name $last_name]
    incr index
  }
  close $out
}
