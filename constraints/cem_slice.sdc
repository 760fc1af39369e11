# Slice constraints, functional mode

# Mode and period
# The MBIST and shift files set the mode and source this file.
if {![info exists slice_mode]} {
  set slice_mode func
}
set core_period 8.0
if {$slice_mode eq "shift"} {
  set core_period 40.0
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$slice_mode eq "shift"} {
  # Shift mode holds scan enable high so that the chains shift
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode passes the reset port straight to the flip-flops
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional and MBIST modes run with scan off
  set_case_analysis 0 [get_ports scan_en]
  # Functional and MBIST modes take every reset through the synchronizer
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
# The abstract's timing views are written with no driving cell, because the
# view would count the clock port's driver into every arc.
if {![info exists abstract_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Each output drives the top's wire, so its driver is sized here for the
# worst load that the routed top puts on it over the four slice places, at
# the slow corner (make slice-loads). The outer slices' buses end on the
# inner slices' feedthrough inputs, whose pins carry the wire across that
# slice. Sign-off asks for 20 fF at least.
# The abstract takes no load: the top times each output with its own
# extracted wire, and a load in the view would count a second time there.
if {![info exists abstract_view]} {
  set_load 0.02 [all_outputs]
  set_load 0.27 [get_ports {bist_done bist_fail}]
  set_load 0.20 [get_ports {ev_*}]
  set_load 0.22 [get_ports {po_valid po_last po_circuit* po_data*}]
  set_load 0.20 [get_ports {rb_ack rb_rdata*}]
  set_load 0.72 [get_ports {scan_out*}]
  set_load 0.09 [get_ports {fti_out*}]
}

# Budgets against the mean clock arrival
# Each budget is the top's worst need over the four slice places at the slow
# corner with 0.2 ns kept, rounded up to 0.1 ns (make port-budgets), and at
# least the specification's share. The specification's 3.2 ns binds every
# registered bus, whose worst need is 2.477 ns (rb_wdata of slice 3, run of
# commit 84b7278).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set slice_budget 3.2
# In the flat timing of commit a257d73's flow the top's registers were
# clocked up to 0.16 ns after the slices' (mean arrival at the slow corner
# 1.886 ns against 1.724 to 1.757 ns), and those beside slices 1 and 2 take
# their buses from a short wire, where the top needed them held up to
# 0.096 ns (make port-budgets). Those outputs hold 0.15 ns past the slice's
# mean arrival: an outside hold time, so a minimum output delay of -0.15 ns.
set hold_budget -0.15

# Dispatch, path A and B
set dispatch [get_ports {pa_* pb_*}]
set_input_delay {*}$outside -max $slice_budget $dispatch
set_input_delay {*}$outside -min 0.0 $dispatch

# Register bus
set register_inputs [get_ports {rb_req rb_we rb_addr* rb_wdata*}]
set register_outputs [get_ports {rb_ack rb_rdata*}]
set_input_delay {*}$outside -max $slice_budget $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max $slice_budget $register_outputs
set_output_delay {*}$outside -min $hold_budget $register_outputs

# Merge events
set events [get_ports {ev_*}]
set_output_delay {*}$outside -max $slice_budget $events
set_output_delay {*}$outside -min $hold_budget $events

# Playout
set playout [get_ports {po_valid po_last po_circuit* po_data*}]
set_output_delay {*}$outside -max $slice_budget $playout
set_output_delay {*}$outside -min $hold_budget $playout
set_input_delay {*}$outside -max $slice_budget [get_ports po_ready]
set_input_delay {*}$outside -min 0.0 [get_ports po_ready]

# MBIST control
# The MBIST ports run to and from the top's sequencer over up to 2.4 mm of
# the strip, and each meets a register of the slice's own. The top's layout
# holds its paths into bist_hold and bist_start to 2.6 ns, and the port
# budget check measures what each slice place needs of these budgets.
set bist_inputs [get_ports {bist_hold bist_start}]
set bist_outputs [get_ports {bist_done bist_fail}]
set_input_delay {*}$outside -max 3.2 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 5.0 $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs

# Scan chains
# The scan ports reach the strip's west edge over up to 3 mm of the top's
# wire. In shift mode they carry the chains at 40 ns, and the top takes its
# 20 ns at the strip's edge and the wire to the far slices.
# In the functional and MBIST modes, scan_en and test_mode are held low, so
# the scan ports carry nothing. They stay timed at 8 ns all the same, with
# budgets of the top's scan budget and the wire to the far slices: every
# endpoint then stays constrained, and no exception is needed. The port
# budget check measures what each slice place needs of them.
set scan_in_budget 5.5
set scan_out_budget 5.0
if {$slice_mode eq "shift"} {
  set scan_in_budget 25.0
  set scan_out_budget 24.5
}
set_input_delay {*}$outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Core reset
if {$slice_mode eq "shift"} {
  # Test mode passes the reset port straight to the flip-flops, and the top
  # needed 21.026 ns before it reached slice 0 (make port-budgets, run of
  # commit 84b7278).
  set_input_delay {*}$outside -max 21.5 [get_ports rst_core_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]
} else {
  # The reset port is asynchronous and enters only the slice's reset
  # synchronizer. Its wire is kept under half a period so that every slice
  # and the top see an edge of the port within the same cycle or the next.
  set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_core_n]
  # The synchronizer's first stage resolves the edge, so no hold applies.
  set_false_path -hold -from [get_ports rst_core_n]
}

# Feedthroughs of the outer slice
# These ports are buffered wires, registered only in the top and in the outer
# slice, and the top times the whole path through the slice's timing view.
# The plan gives each arc 1.5 ns of the cycle between those registers.
set_max_delay 1.5 -from [get_ports fto_in*] -to [get_ports fto_out*]
# The inward arc has the same 1.5 ns share of its cycle
set_max_delay 1.5 -from [get_ports fti_in*] -to [get_ports fti_out*]
