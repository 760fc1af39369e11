# Tool command lines

# Synthesis
# Results depend on the thread count, so it is fixed; a run with another
# count is a run of another flow.
SYNTH_THREADS := 8
SYNTH_CMD = gatesyn tools/synth.tcl
# The top's clock has about 2 ns to spare at synthesis (FLOW-041), so it is
# built for area (synthesize -goal area), which keeps its placed cells
# within 63% of its rows; the slice is built balanced.
SLICE_SYNTH_GOAL = balanced
TOP_SYNTH_GOAL = area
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
