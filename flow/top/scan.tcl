# Top scan flip-flops

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/top/scan_ports.tcl
read_stage_input
read_constraints

# Swap the top's own flip-flops for their scan twins
# The slices are hardened blocks with their own chains, so only the top's
# standard cells change here.
set swapped [scan_swap $::env(TOP_SCAN_PAIRS) scan_en]
dict for {plain count} $swapped {
  puts "scan: $count $plain swapped"
}

# Clock gates take scan enable on their test enable
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {[string match *gcp* [[$inst getMaster] getName]] && [$test_enable getNet] ne $enable_net} {
    error "scan: clock gate [$inst getName] has its test enable on [[$test_enable getNet] getName]"
  }
}

# Join the slices' chains to their scan outputs
# Slice n drives the scan outputs 4n to 4n+3. The RTL already joins them,
# so this only checks each one, and replaces a tie that synthesis may have
# left behind a port whose slice output was found constant.
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  if {$slice eq "NULL"} {
    error "scan: no instance u_slice$index"
  }
  foreach chain {0 1 2 3} {
    set pin [$slice findITerm "scan_out\[$chain\]"]
    if {$pin eq "NULL"} {
      error "scan: u_slice$index has no pin scan_out\[$chain\]"
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_slice${index}_scan_out_$chain"]
      $pin connect $net
    }
    if {![scan_output_joined [expr {4 * $index + $chain}] $net]} {
      scan_join_output [expr {4 * $index + $chain}] $net
    }
  }
}
puts "scan: 16 slice chains joined to their scan outputs"

report_stage scan
write_stage scan
