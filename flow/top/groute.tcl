# Top global route

source flow/common/setup.tcl
source flow/top/antennas.tcl
read_stage_input
read_constraints 1
set_thread_count $::env(TOP_THREADS)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Diodes at the slices' edges, legalized beside their pins
place_slice_antennas $::env(TOP_DIODE)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement

# Route the nets over the gcell grid
# Metal2 and Metal3 carry the cells' pin access, so they keep more room in
# hand than the layers above.
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(STAGE_DIR)/reports/groute_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion

# Diodes where the global routes break the antenna rules
# Long wires of the top cross the band and the channels. A margin of 20%
# allows for the detailed routes straying from their guides.
antenna_repair $::env(TOP_DIODE)
check_placement
estimate_parasitics -global_routing
report_stage groute
report_worst_paths groute 20

# Stop on overflow
check_global_overflow $congestion
write_stage groute
