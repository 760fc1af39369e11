# Slew, load, setup and hold repair on the routed top

# Routed and extracted, a few long top nets break the slew and load limits
# at sign-off's maximum RC, and the top misses hold at the fast corner by
# some tens of picoseconds where the tree stage's estimate had kept 0.1 ns
# in hand. Setup is repaired with 0.3 ns in hand, hold with 0.05 ns, for
# flat timing across the slices' edges. Slew and load are read from the
# extraction, with over a third of the load limit in hand. Read as sign-off
# reads them, with the wires that switch beside them, repair strung some
# thirty buffers along a slice's MBIST output across the strip, and setup
# then missed by 3.97 ns.
# Repair adds no cell wider than a channel's rows (24 sites): one such
# buffer for slice 0's bist_start pin, legalized 0.95 mm away in the west
# column, made that run 2 ns slower (flow at commit a1b0521).
set ::env(ECO_CAP_MARGIN) 35
set_dont_use $::env(TOP_WIDE_CELLS)
eco_repair 0.3 0.05

# Kept runs over their slew limit
# The band's runs are kept from repair, and a run from the west column's
# port rows starts at a sg13g2_buf_4. Where one such driver carries slice
# pins and the center's repeater on one net, its slew at maximum RC can
# pass the slice pins' limit (u_slice1/scan_en at 2.617 ns against 2.286 ns
# on the layout of commit 1579ecb). The driver of each kept net is sized up
# a step for each of its loads over the limit (that run's sg13g2_buf_4 to
# sg13g2_buf_16), and its nets are routed again.
set block [ord::get_db_block]
set snapshot [eco_snapshot]
extract_wires
global_route -start_incremental
set report $::env(STAGE_DIR)/reports/eco_kept_slew.txt
report_check_types -max_slew -violators -digits 3 > $report
set file [open $report]
set text [read $file]
close $file
set sized 0
foreach {match name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
  set slash [string last / $name]
  if {$slash < 0} {
    continue
  }
  set load [$block findITerm [string replace $name $slash $slash [$block getHierarchyDelimiter]]]
  if {$load eq "NULL"} {
    set load [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
  }
  set net [$load getNet]
  if {![$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] match family size] || $size >= 16} {
      continue
    }
    set wanted [[ord::get_db] findMaster sg13g2_${family}_[expr {2 * $size}]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set swapped [expr {$wanted ne "NULL" && [$inst swapMaster $wanted]}]
    $inst setDoNotTouch $kept
    if {$swapped} {
      $inst setPlacementStatus PLACED
      lappend resized $inst
      incr sized
      puts "eco: [$inst getName] sized to [$wanted getName] for $name"
    }
  }
}
puts "eco: $sized kept drivers sized up for their slew limit"
detailed_placement
check_placement
if {$sized > 0} {
  foreach inst $resized {
    $inst setPlacementStatus FIRM
  }
}
eco_reroute $snapshot

# Input ports without their buffer
# Sign-off asks for a buffer between every port and its logic. Repairs
# before the ECO can take one away (rst_reg_n met the reset multiplexer and
# its synchronizer directly after routing), so each input port whose net
# reaches anything but one buffer gets a buffer of its own, and the new
# cells are placed and routed.
set block [ord::get_db_block]
set snapshot [eco_snapshot]
global_route -start_incremental
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in {clk_core clk_reg}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match "sg13g2_buf_*" [$master getName]]} {
      continue
    }
  }
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
  incr added
}
puts "eco: buffers put back on $added input ports"

detailed_placement
check_placement
eco_reroute $snapshot
