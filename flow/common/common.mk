# Kit, libraries and settings shared by both levels

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_DIR ?= /opt/signoff
PYTHON ?= python3
STAMP = $(PYTHON) flow/common/stamp.py

# Technology and cells
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAMs, from the kit
# The flow platform's copy of the 512x64 Liberty gives A_DOUT a load limit
# of 6.4e-14 pF, a unit slip for the kit's 0.064 pF, which repair would try
# to meet with buffers on the read path. The kit's own views come first.
sram_view = $(firstword $(wildcard $(SRAM_DIR)/$(1) $(PLATFORM_DIR)/$(1)))
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS = $(foreach sram,$(SRAMS),$(call sram_view,lef/$(sram).lef))
SRAM_SLOW_LIBS = $(foreach sram,$(SRAMS),$(call sram_view,lib/$(sram)_slow_1p08V_125C.lib))
SRAM_FAST_LIBS = $(foreach sram,$(SRAMS),$(call sram_view,lib/$(sram)_fast_1p32V_m55C.lib))
SRAM_TYP_LIBS = $(foreach sram,$(SRAMS),$(call sram_view,lib/$(sram)_typ_1p20V_25C.lib))

# Cells that synthesis must not use
# Clock gates come only from the wrapper's own cell, delay cells only from hold repair,
# scan flip-flops only from the scan swap, and the kit bars sg13g2_dfrbp_2.
DONT_USE_SYNTH = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* \
	sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# Cells that placement and repair must not add
DONT_USE_LAYOUT = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*

# Variables that the layout scripts read
export PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEFS
export CELL_SLOW_LIB CELL_FAST_LIB CELL_TYP_LIB SRAM_SLOW_LIBS SRAM_FAST_LIBS SRAM_TYP_LIBS
export DONT_USE_LAYOUT

# Stage scripts
# A level's own script of a stage comes first; detailed route, ECO and the
# final layout are the same at both levels.
FLOW_STAGE_SCRIPTS = flow/common/route.tcl flow/common/eco.tcl flow/common/final.tcl
FLOW_COMMON_TCL = $(filter-out flow/common/images.tcl $(FLOW_STAGE_SCRIPTS),$(wildcard flow/common/*.tcl)) $(PNR_HOOKS)
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

# Global routing's gate: gcell edges that may exceed their adjusted
# capacity, and by how many tracks at most, before detailed routing
GROUTE_OVERFLOW_EDGES ?= 4
GROUTE_OVERFLOW_TRACKS ?= 2
export GROUTE_OVERFLOW_EDGES GROUTE_OVERFLOW_TRACKS

# Capacitance of each corner against the nominal extraction: the kit's
# maximum RC at slow and minimum at fast, as sign-off reads them (its
# parasitics of the routed slice differ from this extraction by these
# factors alone)
RC_CORNER_SCALES = slow 1.12 typ 1.0 fast 0.88
export RC_CORNER_SCALES PYTHON

# Share in percent of each slew and load limit that the ECO's repair keeps
# in hand
ECO_SLEW_MARGIN ?= 50
ECO_CAP_MARGIN ?= 20
export ECO_SLEW_MARGIN ECO_CAP_MARGIN

# Antenna diode of the ECO's repairs
ANTENNA_DIODE ?= sg13g2_antennanp
export ANTENNA_DIODE
