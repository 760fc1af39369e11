# Slice settings, by stage

SLICE = cem_slice
SLICE_DESIGN ?= designs/cem_slice.json
SLICE_BUILD ?= build/cem_slice
SLICE_SDC ?= constraints/cem_slice.sdc
SLICE_MODE_SDC = constraints/cem_slice_mbist.sdc constraints/cem_slice_shift.sdc

# Sources, in the design's order
SLICE_RTL := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
SLICE_INCLUDES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(SLICE_DESIGN))

# Floorplan
# Height is fixed by the strip, 334 rows of 3.78 um, one of them a margin at
# each edge. The width holds the first synthesis's 453,901 um2 of cells at
# 62% beside the SRAMs' 649,898 um2: a core of 1,101.2 um, plus 4.8 um
# margins, rounded up to 2,315 sites.
SLICE_WIDTH ?= 1111.20
SLICE_HEIGHT ?= 1262.52
SLICE_UTILIZATION ?= 62
# Keep-out around each SRAM, and a deeper one along its pin edge
SLICE_HALO_X ?= 2.40
SLICE_HALO_Y ?= 1.89
SLICE_PIN_KEEPOUT ?= 7.56
# Highest cell density, in percent, in the channels between the banks; 0 for none
SLICE_CHANNEL_DENSITY ?= 0
# Signal layers
SLICE_MIN_LAYER ?= Metal2
SLICE_MAX_LAYER ?= Metal5

# Placement
SLICE_PLACE_DENSITY ?= 0.70

export SLICE_WIDTH SLICE_HEIGHT SLICE_UTILIZATION SLICE_HALO_X SLICE_HALO_Y SLICE_PIN_KEEPOUT
export SLICE_CHANNEL_DENSITY SLICE_PLACE_DENSITY
