# Slice scan flip-flops

source flow/common/setup.tcl
source flow/common/scan.tcl
read_stage_input
read_constraints

# Swap every flip-flop for its scan twin
# Synthesis uses no scan flip-flop, so every one here comes from this swap.
set swapped [scan_swap $::env(SLICE_SCAN_PAIRS) scan_en]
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

report_stage scan
write_stage scan
