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
# each edge. The width, 2,455 sites, holds the placed cells at 62% of the
# rows that the SRAMs and their keep-outs leave, within the outline goal
# (specification, section RTL freeze and outline).
SLICE_WIDTH ?= 1178.40
SLICE_HEIGHT ?= 1262.52
SLICE_UTILIZATION ?= 62
# Keep-out around each SRAM, and a deeper one along its pin edge
SLICE_HALO_X ?= 2.40
SLICE_HALO_Y ?= 1.89
SLICE_PIN_KEEPOUT ?= 7.56
# Cell-free width east of each channel's mouth and each SRAM's corners
SLICE_MOUTH_KEEPOUT ?= 7.68
# Channel heights: share of a mouth's tracks for the nets across it, and
# cell density of the wrapper registers with their scan twins
SLICE_MOUTH_USE ?= 0.60
SLICE_CHANNEL_FILL ?= 0.50
# Metal5 stripes of the SRAM grid (offset, pitch, width), and the side
# edge's pins in each gap between two stripes
SLICE_SRAM_STRIPES ?= 2.0 12.0 1.6
SLICE_PINS_PER_GAP ?= 3
# Signal layers, and the share of each that global routing keeps in hand
SLICE_MIN_LAYER ?= Metal2
SLICE_MAX_LAYER ?= Metal5
SLICE_ROUTE_ADJUSTMENTS ?= Metal2 0.25 Metal3 0.20 Metal4 0.10 Metal5 0.10

# Abstract for the top: obstructions are cleared within the least spacing
# of Metal2 to Metal5 around each pin
SLICE_ABSTRACT_SPACING ?= 0.21

# Scan
# Flip-flops and their scan twins; chains and the serpentine band in rows
SLICE_SCAN_PAIRS ?= sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
SLICE_SCAN_CHAINS ?= 4
SLICE_SCAN_BAND_ROWS ?= 4

# Placement
SLICE_PLACE_DENSITY ?= 0.70
# Seed of the placer's random choices: other seeds show how robust a floorplan is
SLICE_PLACE_SEED ?= 1

export SLICE_WIDTH SLICE_HEIGHT SLICE_UTILIZATION SLICE_HALO_X SLICE_HALO_Y SLICE_PIN_KEEPOUT SLICE_MOUTH_KEEPOUT
export SLICE_MOUTH_USE SLICE_CHANNEL_FILL SLICE_SRAM_STRIPES SLICE_PINS_PER_GAP SLICE_ROUTE_ADJUSTMENTS
export SLICE_SCAN_PAIRS SLICE_SCAN_CHAINS SLICE_SCAN_BAND_ROWS SLICE_PLACE_DENSITY SLICE_PLACE_SEED

# Final layout and its stream
# Fill and supply connections go on the ECO stage, which passes the routed
# slice through unchanged when it has no scripts. The stream takes the
# kit's own cell and SRAM layouts in place of their LEF abstracts.
SLICE_FINAL_SOURCE ?= eco
SLICE_LAYER_TECH ?= $(PLATFORM_DIR)/sg13g2.lyt
SLICE_LAYER_MAP ?= $(PLATFORM_DIR)/sg13g2.map
SLICE_CELL_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SLICE_SRAM_GDS ?= $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
