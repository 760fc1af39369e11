# Slice routing

source flow/common/setup.tcl
read_stage_input
read_constraints 1

# Global route
# Metal2 and Metal3 carry the cells' pin access, so they keep more room in
# hand than the layers above.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_report_file $::env(STAGE_DIR)/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Detailed route
detailed_route -output_drc $::env(STAGE_DIR)/reports/route_drc.rpt

# Fill
# Decap cells break the kit's Metal1 spacing rule beside some cells, so the
# rows take plain fill alone.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement

estimate_parasitics -global_routing
report_stage route
report_worst_paths route 20
write_stage route
