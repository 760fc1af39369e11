# Reference netlist of a functional ECO

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/top/scan_ports.tcl
source eco/protected/helpers.tcl
read_stage_input
set block [ord::get_db_block]

# Swap the flip-flops for their scan twins, as the flow does
set swapped [scan_swap $::env(ECO_SCAN_PAIRS) scan_en]
dict for {plain count} $swapped {
  puts "reference: $count $plain swapped"
}

# Stitch the released flip-flops into their released chains
# The new flip-flops stay out of the chains until the layout has placed
# them, so that they join beside their neighbours.
set chains [eco_read_chains $::env(ECO_CHAINS)]
set first [lindex $chains 0 0]
set kept 0
set members {}
foreach chain $chains {
  set insts {}
  foreach name [lrange $chain 1 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "reference: released chain member $name is gone"
      continue
    }
    lappend insts $inst
    incr kept
  }
  lappend members $insts
}
scan_stitch_from $members $first
set open 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data ne "NULL" && [$data getNet] eq "NULL"} {
    incr open
  }
}
puts "reference: $kept released flip-flops in their chains, $open new ones to stitch in the layout"
write_verilog $::env(ECO_REFERENCE)
