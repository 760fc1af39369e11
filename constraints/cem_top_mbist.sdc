# ESTEEM-CEM top, MBIST mode

# MBIST runs at speed on the core clock, with every functional path live
# beside the BIST paths, so its constraints equal the functional ones.
set core_period 8.0
set reg_period 20.0

# test controls low while MBIST runs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/cem_top.sdc
