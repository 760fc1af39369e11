# Top placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/top/scan_ports.tcl
read_stage_input
read_constraints
set_thread_count $::env(TOP_THREADS)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Bar delay cells, which only hold repair may add
set_dont_use $::env(TOP_DONT_USE)

# Set the tie cells of the slices' unused inputs beside those pins
# The pins face a plain channel or the strip's end. Each tie goes on the row
# of its pins, next to the slice, and joins the channels' fence where it
# lies in one; repair makes ties anew, so this follows each repair.
proc place_slice_ties {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(TOP_HALO_X) * $units)}]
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
      set edge [expr {[$outline xMin] - $halo - [$master getWidth]}]
    } else {
      set direction 1
      set edge [expr {[$outline xMax] + $halo}]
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

# Keep the wires between neighbouring slices plain
# Each slice buffers its own ports, and these nets only cross a plain channel,
# so repair must not move their load into a buffer away from the channel.
set slice_nets 0
foreach net [[ord::get_db_block] getNets] {
  set terms [$net getITerms]
  if {[llength $terms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set masters [lsort -unique [lmap term $terms {[[$term getInst] getMaster] getName}]]
  if {$masters eq "cem_slice"} {
    $net setDoNotTouch 1
    incr slice_nets
  }
}
puts "nets between slices kept as plain wires: $slice_nets"

# Place the top's own cells, timing driven
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# Stitch the top's scan chains by location
# The clk_core flip-flops follow a serpentine cut into chains 16 to 18 of
# nearly equal length, the clk_reg ones make chain 19, and no chain ends on
# a synchronizer's first stage.
set first $::env(TOP_SCAN_FIRST_CHAIN)
set order [scan_order $::env(TOP_SCAN_BAND_ROWS)]
set core_chains [scan_chains [scan_domain $order clk_core] $::env(TOP_SCAN_CORE_CHAINS) {*meta_q*}]
set reg_chains [scan_chains [scan_domain $order clk_reg] 1 {*meta_q*}]
set chains [concat $core_chains $reg_chains]
set clocks [concat [lrepeat [llength $core_chains] clk_core] clk_reg]
set chained [tcl::mathop::+ {*}[lmap members $chains {llength $members}]]
if {$chained != [llength $order]} {
  error "scan: $chained of [llength $order] scan flip-flops fall in a chain"
}
scan_stitch_from $chains $first
scan_report_top $chains $first $clocks $::env(STAGE_DIR)/reports/scan_chains.txt

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

place_slice_ties
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup
place_slice_ties
detailed_placement
check_placement

# Report the figures and the slow corner's worst paths
estimate_parasitics -placement
report_cell_usage
report_stage place
report_worst_paths place 20
puts [format "slow corner after placement: WNS %.3f ns, TNS %.3f ns" \
  [expr {min(0, [sta::worst_slack -max -corner slow])}] [sta::total_negative_slack -max -corner slow]]
write_stage place
