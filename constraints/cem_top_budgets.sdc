# ESTEEM-CEM top: the slices' input budgets, for layout only

# The top's own timing reaches each slice through the slice's timing view,
# which times a slice input against the slice's own path behind the pin.
# That path has room, so the top sees some 2.4 ns to spare where the
# specification's slice port budget (3.2 ns outside the slice) is already
# broken: slice 0's bist_hold needed 4.014 ns at the slow corner, because
# repair had left the MBIST sequencer's hold flip-flop driving the 1.9 mm
# to the band through a string of its smallest cells (release run of
# commit 2409017, make port-budgets).
#
# The layout stages therefore also read these lines, after the top's own
# constraints; sign-off and the timing checks do not. They hold every path
# from one of the top's registers to a budgeted slice input to 2.6 ns from
# the register's clock pin. The budget check counts the same path from the
# slice's mean clock arrival at its registers instead, which comes up to
# 0.16 ns before the top's, and the view's setup term adds up to 0.2 ns at
# these pins, so 2.6 ns keeps the 0.2 ns that the derivation of the
# budgets keeps for the next layout (the specification, "Slice port budgets").
# It is a tighter limit than the cycle and widens nothing; the port budget
# check (make port-budgets) is what decides.
set budgeted_inputs [get_pins -quiet {u_slice*/pa_* u_slice*/pb_* u_slice*/rb_req u_slice*/rb_we
  u_slice*/rb_addr* u_slice*/rb_wdata* u_slice*/po_ready u_slice*/bist_hold u_slice*/bist_start}]
set top_registers {}
foreach register [all_registers -cells] {
  if {[get_property $register ref_name] ne "cem_slice"} {
    lappend top_registers $register
  }
}
if {[llength $budgeted_inputs] != 4 * 123 || ![llength $top_registers]} {
  error "budgets: [llength $budgeted_inputs] slice inputs and [llength $top_registers] registers found"
}
set_max_delay 2.6 -ignore_clock_latency -from $top_registers -to $budgeted_inputs
