# Tool command lines

# Synthesis
# Results depend on the thread count, so it is fixed; a run with another
# count is a run of another flow.
SYNTH_THREADS := 8
SYNTH_CMD = gatesyn tools/synth.tcl
SYNTH_VERSION_CMD = gatesyn --version

# Place and route
PNR_THREADS := 8
PNR_HOOKS = tools/pnr_hooks.tcl
export PNR_HOOKS
PNR_CMD = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION_CMD = laypnr -version

# Simulation
SIM_CMD = poppy sim
VERILATE_CMD = poppy verilate
SIM_VERSION_CMD = poppy --version

# Equivalence
EQUIV_CMD = eqcheck
EQUIV_VERSION_CMD = eqcheck --version

# Pictures and layout views
VIEW_CMD = openroad -no_splash -gui
GDS_CMD = klayout
