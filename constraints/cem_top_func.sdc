# ESTEEM-CEM top, functional mode

set core_period 8.0
set reg_period 20.0

# test controls low in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/cem_top.sdc
