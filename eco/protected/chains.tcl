# Scan chains of a released layout

source flow/common/setup.tcl
read_stage_input
set block [ord::get_db_block]

# Follow a scan path from a net to the next scan data pin or scan output
# Repair may have put buffers or inverter pairs on the path, so the walk
# goes through them, a few cells deep.
proc scan_path_ends {net depth} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_path_ends [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# Walk each chain from its scan input port
set file [open $::env(ECO_CHAINS) w]
set first $::env(ECO_CHAIN_FIRST)
for {set index $first} {$index < $first + $::env(ECO_CHAIN_COUNT)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {1} {
    set ends [scan_path_ends $net 0]
    set flops [lsearch -all -inline -index 0 $ends flop]
    set ports [lsearch -all -inline -index 0 $ends port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      lappend members [$inst getName]
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[llength $flops] == 0 && [lsearch -exact [lmap port $ports {lindex $port 1}] "scan_out\[$index\]"] >= 0} {
      break
    }
    error "chains: chain $index splits or ends after [llength $members] flip-flops"
  }
  puts $file [list $index [llength $members] {*}$members]
  puts "chains: chain $index holds [llength $members] flip-flops"
}
close $file
