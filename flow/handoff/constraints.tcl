# Constraints of one level, mode and corner as the timer holds them

set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}
puts "constraints: $::env(HANDOFF_DESIGN) linked at the $corner corner"

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "constraints: $::env(HANDOFF_SDC) read"

# Write them out, each clock's mean arrival at the registers and the ports
write_sdc -digits 6 $::env(HANDOFF_OUT).sdc
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend lines [join [list $name [format %.6f [mean_clock_arrival $name]]] "\t"]
}
set file [open $::env(HANDOFF_OUT).arrival.tsv w]
puts $file [join $lines "\n"]
close $file
puts "constraints: [join $lines {, }]"

# Early and late clock arrival at each reference pin of a port delay
set file [open $::env(HANDOFF_OUT).sdc]
set text [read $file]
close $file
set lines {}
foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
  regexp {\{([^\}]*)\}} $name -> name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "constraints: no reference pin $name"
  }
  lappend lines [join [list $name [format %.6f [get_property $pin arrival_min_rise]] \
    [format %.6f [get_property $pin arrival_max_rise]]] "\t"]
}
set file [open $::env(HANDOFF_OUT).reference.tsv w]
puts $file [join $lines "\n"]
close $file
puts "constraints: [llength $lines] reference pins: [join $lines {, }]"
set lines {}
foreach port [get_ports *] {
  lappend lines [join [list [get_full_name $port] [get_property $port direction]] "\t"]
}
set file [open $::env(HANDOFF_OUT).ports.tsv w]
puts $file [join [lsort $lines] "\n"]
close $file
puts "constraints: done"
