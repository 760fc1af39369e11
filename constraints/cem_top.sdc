# ESTEEM-CEM top constraints

# Mode files set these first; the flow reads this file alone.
if {![info exists core_period]} {
  set core_period 8.0
}
if {![info exists reg_period]} {
  set reg_period 20.0
}
if {![info exists scan_budget]} {
  set scan_budget 0.5
}

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# register clock
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# path A and path B (clk_core)
set ingress [get_ports {a_tdata* a_tvalid a_tlast b_tdata* b_tvalid b_tlast}]
set_input_delay {*}$core_outside -max 3.2 $ingress
set_input_delay {*}$core_outside -min 0.0 $ingress

# egress (clk_core)
set egress [get_ports {eg_tdata* eg_tdest* eg_tvalid eg_tlast}]
set_input_delay {*}$core_outside -max 3.2 [get_ports eg_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports eg_tready]
set_output_delay {*}$core_outside -max 3.2 $egress
set_output_delay {*}$core_outside -min 0.0 $egress

# frequency words (clk_core)
set frequency [get_ports {fw_valid fw_circuit* fw_word*}]
set_output_delay {*}$core_outside -max 3.6 $frequency
set_output_delay {*}$core_outside -min 0.0 $frequency

# MBIST start and done (clk_core)
set_input_delay {*}$core_outside -max 4.4 [get_ports mbist_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports mbist_start]
set_output_delay {*}$core_outside -max 4.4 [get_ports {mbist_done mbist_pass}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_pass}]

# register port (clk_reg)
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 11.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 11.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# scan chains 0 to 18 (clk_core) and 19 (clk_reg)
# Outside shift the scan ports are static, and they keep 0.5 ns of the core
# period outside, so that every path through them stays timed and the far
# slices, whose scan pins are some 3 mm of buffered wire from the west edge,
# keep the rest.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[19]}]

# resets
# Both reset ports are asynchronous and enter through their synchronizers,
# so their paths get a bound of one core period and no hold check. In shift
# mode test_mode takes them straight to the reset pins of every register,
# the slices' too, and they are timed as the scan ports are.
if {[info exists shift_mode]} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports rst_core_n]
  set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
  set_input_delay {*}$reg_outside -max $scan_budget [get_ports rst_reg_n]
  set_input_delay {*}$reg_outside -min 0.0 [get_ports rst_reg_n]
} else {
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
  set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
}

# register port crossing
# The request level and the held command cross to clk_core through the
# request synchronizer, and the busy level and read data come back through
# the busy synchronizer. Each way is bounded by one core period and has no
# hold check, since the clocks are asynchronous.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
