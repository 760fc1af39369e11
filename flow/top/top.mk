# Top settings and stages

TOP = cem_top
TOP_DESIGN ?= designs/cem_top.json
TOP_BUILD ?= build/cem_top
TOP_SDC ?= constraints/cem_top.sdc
TOP_BUDGET_SDC ?= constraints/cem_top_budgets.sdc
TOP_MODE_SDC = constraints/cem_top_func.sdc constraints/cem_top_mbist.sdc constraints/cem_top_shift.sdc
# Modes whose hold the layout's repairs see beside its own constraints: the
# functional and MBIST ones equal those, with scan enable and test mode held
TOP_HOLD_MODE_SDC = constraints/cem_top_shift.sdc
TOP_FLOW = flow/top

# Sources
# The slice is a hardened block at the top, so its own file is left out and
# synthesis takes the instances from its timing view.
TOP_RTL := $(filter-out rtl/cem_slice.sv,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
TOP_INCLUDES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(TOP_DESIGN))

# Slice views, from the slice's own flow
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)
TOP_SLICE_LEF = $(TOP_SLICE_VIEWS)/cem_slice.lef
TOP_SLICE_SLOW_LIB = $(TOP_SLICE_VIEWS)/cem_slice_slow.lib
TOP_SLICE_FAST_LIB = $(TOP_SLICE_VIEWS)/cem_slice_fast.lib
TOP_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_BLOCK_LEFS = $(call sram_view,lef/$(TOP_SRAM).lef) $(TOP_SLICE_LEF)
TOP_SLOW_LIBS = $(CELL_SLOW_LIB) $(call sram_view,lib/$(TOP_SRAM)_slow_1p08V_125C.lib) $(TOP_SLICE_SLOW_LIB)

# Floorplan
# Widths in sites and heights in rows, each derived in the specification's
# section Floorplan from what the region holds. The strip's height is the
# plan's, set by the neighbouring blocks, and its width the outline goal's
# largest; the center takes what the rest leaves of the strip.
# - West column: the ties of slice 0's unused feedthrough inputs, the west
#   pins' port buffers, and the upright tracks for some 130 nets that climb
#   from the west edge's pins to the north band.
# - Plain channels: ties and antenna diodes beside the facing slices' pins,
#   up to nine on a row, whose buses cross on straight Metal5 wires.
# - East column: the ties of slice 3's unused feedthrough inputs.
TOP_STRIP_SITES ?= 11084
TOP_WEST_SITES ?= 84
TOP_EAST_SITES ?= 21
TOP_CHANNEL_SITES ?= 32
TOP_BAND_ROWS ?= 10
# Keep-out around the SRAMs and on the slice sides that face the center, the
# gap on slice sides that face a channel or a column, and the least row
# piece kept
TOP_HALO_X ?= 4.80
TOP_HALO_Y ?= 3.78
TOP_TIE_GAP ?= 1.92
TOP_ROW_MIN_WIDTH ?= 5
# West pins from this height to the strip's north edge, the top of the
# west column's part for slice 0's ties (its fence, and rows only beside
# the tied pins, below), and the foot of its port rows, which hold the west
# pins' port buffers; the channels' and the east column's fences for ties
# end at the same foot
TOP_WEST_PIN_SPAN ?= 1225-1290
TOP_WEST_ROW_TOP ?= 945
TOP_WEST_PORT_ROWS ?= 1225
# Rows beside the slice pins below the port rows: the regions trimmed, the
# rows' width beyond the tie gap in sites and their reach past the pins'
# span in rows. Slice 0's ties need 12 of the west column's sites; the
# rows keep 48 beside its tied pins, which leaves the top's rows at the 62%
# that sized the outline, where 12 gave 63.2% placed, over the window.
TOP_SIDE_ROW_REGIONS ?= west
TOP_SIDE_ROW_SITES ?= 48
TOP_SIDE_ROW_MARGIN ?= 2
# Center SRAMs by instance name, and the rows under the loop SRAM for the
# egress and frequency-word port registers
TOP_MAP_SRAM ?= u_map.*
TOP_LOOP_SRAM ?= u_loop.*
# Share of the center's spare width on the map SRAM's west side
TOP_MAP_SRAM_WEST_SHARE ?= 0.80
TOP_EGRESS_ROWS ?= 10
# Pin layers and routing layers
TOP_PIN_LAYER_H ?= Metal3 Metal5
TOP_PIN_LAYER_V ?= Metal2
TOP_MIN_LAYER ?= Metal2
TOP_MAX_LAYER ?= TopMetal1

# Power grid
# TopMetal1 straps in the top's regions (in the center at the pitch, in each
# column and channel one pair at the pair spacing), TopMetal2 straps along
# the strip, Metal5 straps over the center SRAMs.
TOP_TM1_WIDTH ?= 2.20
TOP_TM1_PITCH ?= 30.24
TOP_TM1_OFFSET ?= 7.56
TOP_TM1_PAIR_SPACING ?= 1.68
TOP_TM2_WIDTH ?= 4.00
TOP_TM2_PITCH ?= 30.24
TOP_TM2_OFFSET ?= 7.56
TOP_SRAM_M5_WIDTH ?= 2.00
TOP_SRAM_M5_PITCH ?= 10.08
TOP_SRAM_M5_OFFSET ?= 2.52

# Scan
# Flip-flops and their scan twins; the top's first chain, its clk_core
# chains and the serpentine band in rows
TOP_SCAN_PAIRS ?= sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
TOP_SCAN_FIRST_CHAIN ?= 16
TOP_SCAN_CORE_CHAINS ?= 3
TOP_SCAN_BAND_ROWS ?= 4

# Placement
# The center's rows beside its SRAMs (about 0.60 mm2) hold most of the top's
# placed cells (about 0.38 mm2 in all its rows, section Area of the
# specification). At this density target they stay in the center; spread
# thinner, some go to the north band and the west column, and their wires
# then crowd the band.
TOP_PLACE_DENSITY ?= 0.75
# Seed of the placer's random choices: other seeds show how robust a floorplan is
TOP_PLACE_SEED ?= 1
TOP_THREADS = $(PNR_THREADS)
TOP_DONT_USE ?= sg13g2_dlygate4sd*
# Cells wider than a channel's rows (24 sites), which repair must not add:
# legalizing moved such a buffer from beside a slice pin over the first
# channel 0.95 mm into the west column
TOP_WIDE_CELLS ?= sg13g2_buf_16 sg13g2_inv_16

# Antenna diode beside the slices' pins, and global routing's share of each
# layer kept in hand. The top keeps less than the slices: across the slices
# the north band's Metal3 and Metal5 are the only way east or west, the
# west column's Metal2 and Metal4 the only way up to it, and there they
# carry long wires with few pins to reach.
TOP_DIODE ?= sg13g2_antennanp
TOP_ROUTE_ADJUSTMENTS ?= Metal2 0.15 Metal3 0.10 Metal4 0.05 Metal5 0.05 TopMetal1 0.10

export TOP_BLOCK_LEFS
export TOP_STRIP_SITES TOP_WEST_SITES TOP_EAST_SITES TOP_CHANNEL_SITES TOP_BAND_ROWS
export TOP_HALO_X TOP_HALO_Y TOP_TIE_GAP TOP_ROW_MIN_WIDTH TOP_WEST_PIN_SPAN TOP_WEST_ROW_TOP TOP_WEST_PORT_ROWS TOP_SIDE_ROW_REGIONS TOP_SIDE_ROW_SITES TOP_SIDE_ROW_MARGIN TOP_MAP_SRAM TOP_LOOP_SRAM TOP_MAP_SRAM_WEST_SHARE TOP_EGRESS_ROWS
export TOP_PIN_LAYER_H TOP_PIN_LAYER_V TOP_MIN_LAYER TOP_MAX_LAYER
export TOP_TM1_WIDTH TOP_TM1_PITCH TOP_TM1_OFFSET TOP_TM1_PAIR_SPACING TOP_TM2_WIDTH TOP_TM2_PITCH TOP_TM2_OFFSET
export TOP_SRAM_M5_WIDTH TOP_SRAM_M5_PITCH TOP_SRAM_M5_OFFSET
export TOP_SCAN_PAIRS TOP_SCAN_FIRST_CHAIN TOP_SCAN_CORE_CHAINS TOP_SCAN_BAND_ROWS
export TOP_PLACE_DENSITY TOP_PLACE_SEED TOP_THREADS TOP_DONT_USE TOP_WIDE_CELLS TOP_DIODE TOP_ROUTE_ADJUSTMENTS

.PHONY: top top-synth top-floorplan top-scan top-pdn top-place top-cts top-groute top-route top-eco top-final top-gds top-timing top-early top-check-floorplan \
	top-tracks top-images top-clean ci

# Synthesis
TOP_SYNTH_SETTINGS = $(SYNTH_CMD) $(SYNTH_THREADS) $(DONT_USE_SYNTH) $(TOP_INCLUDES) \
	$(TOP_SLOW_LIBS) $(TECH_LEF)

$(TOP_BUILD)/synth.key: $(TOP_SLICE_SLOW_LIB) FORCE
	@$(STAMP) $@ '$(TOP_SYNTH_SETTINGS)' -- $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) \
		$(TOP_SLICE_SLOW_LIB) tools/synth.tcl tools/tools.mk flow/common/common.mk

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	$(call run_stage,synth,$(TOP_BUILD),\
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_INCLUDES="$(TOP_INCLUDES)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE_SYNTH)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$@.partial SYNTH_REPORTS=$(TOP_BUILD)/reports/synth \
	$(SYNTH_CMD))
	mv $@.partial $@

top-synth: $(TOP_BUILD)/synth.v

# Layout stages, each from the previous stage's database
TOP_LAYOUT_INPUTS = $(FLOW_COMMON_TCL) $(TOP_FLOW)/scan_ports.tcl $(TOP_FLOW)/ties.tcl $(TOP_FLOW)/antennas.tcl $(TOP_FLOW)/straps.tcl $(TOP_FLOW)/band.tcl \
	$(TOP_FLOW)/top.mk tools/tools.mk \
	flow/common/common.mk $(TOP_SDC) $(TOP_BUDGET_SDC) $(TOP_HOLD_MODE_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB)

# Settings that every layout stage of the top reads
TOP_ENV = DESIGN=$(TOP) STAGE_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) BUDGET_SDC_FILE=$(TOP_BUDGET_SDC) \
	HOLD_MODE_SDCS="$(TOP_HOLD_MODE_SDC)" \
	SIGNOFF_DIR=$(SIGNOFF_DIR) \
	MIN_LAYER=$(TOP_MIN_LAYER) MAX_LAYER=$(TOP_MAX_LAYER) \
	BLOCK_LEFS=$(TOP_SLICE_LEF) BLOCK_SLOW_LIBS=$(TOP_SLICE_SLOW_LIB) \
	BLOCK_FAST_LIBS=$(TOP_SLICE_FAST_LIB)

# The clock tree balances the top's registers against each slice's clock
# tree path in its slow view, which is its latest clock sink. The slice's
# port budgets count from the mean clock arrival at its registers, 0.07 to
# 0.2 ns earlier at the slow corner, so the tree is built on a copy of that
# view whose clock tree paths give the mean (flow/top/balance_view.py).
# Every other stage, and sign-off, reads the view itself.
TOP_BALANCE_LIB = $(TOP_BUILD)/balance/$(SLICE)_slow.lib
TOP_STAGE_ENV_cts = BLOCK_SLOW_LIBS=$(TOP_BALANCE_LIB)

$(TOP_BALANCE_LIB): $(TOP_SLICE_SLOW_LIB) $(SLICE_LATENCY) $(TOP_FLOW)/balance_view.py
	mkdir -p $(@D)
	$(PYTHON) $(TOP_FLOW)/balance_view.py $(TOP_SLICE_SLOW_LIB) $(SLICE_LATENCY) $@.partial
	mv $@.partial $@

# $(1) stage, $(2) input file, $(3) further inputs
define top_layout_stage
$(TOP_BUILD)/$(1).key: $(2) $(3) $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) FORCE
	@$$(STAMP) $$@ '$$(PNR_CMD) $$(filter TOP_%,$$(.VARIABLES))' \
		'$$(foreach name,$$(sort $$(filter TOP_%,$$(.VARIABLES))),$$($$(name)))' \
		-- $(2) $(call stage_script,top,$(1)) $$(TOP_LAYOUT_INPUTS) $(3)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).key
	$$(call run_stage,$(1),$$(TOP_BUILD),$$(TOP_ENV) $$(TOP_STAGE_ENV_$(1)) INPUT=$(2) $$(PNR_CMD) $(call stage_script,top,$(1)))

top-$(1): $(TOP_BUILD)/$(1).odb
endef

$(eval $(call top_layout_stage,floorplan,$(TOP_BUILD)/synth.v))
$(eval $(call top_layout_stage,scan,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_layout_stage,pdn,$(TOP_BUILD)/scan.odb))
$(eval $(call top_layout_stage,place,$(TOP_BUILD)/pdn.odb))
$(eval $(call top_layout_stage,cts,$(TOP_BUILD)/place.odb,$(TOP_BALANCE_LIB)))
$(eval $(call top_layout_stage,groute,$(TOP_BUILD)/cts.odb))
$(eval $(call top_layout_stage,route,$(TOP_BUILD)/groute.odb))
$(eval $(call top_layout_stage,eco,$(TOP_BUILD)/route.odb,$(sort $(wildcard eco/cem_top/*.tcl))))
$(eval $(call top_layout_stage,final,$(TOP_BUILD)/eco.odb))

# Layout stream of the final stage, from its DEF
# The slices come from their own stream, with the kit's cells and SRAMs.
TOP_GDS_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TOP_SLICE_LEF)
TOP_GDS_LAYOUTS = $(SLICE_CELL_GDS) $(SLICE_SRAM_GDS) $(SLICE_BUILD)/final.gds

$(TOP_BUILD)/gds.key: $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.gds FORCE
	@$(STAMP) $@ '$(GDS_CMD) $(SLICE_LAYER_TECH) $(SLICE_LAYER_MAP) $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS)' \
		-- $(TOP_BUILD)/final.def flow/common/gds.py $(SLICE_LAYER_TECH) $(SLICE_LAYER_MAP) \
		$(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.key
	$(call run_stage,gds,$(TOP_BUILD),$(GDS_CMD) -b -r flow/common/gds.py \
	-rd in_def=$(TOP_BUILD)/final.def -rd out_gds=$@ -rd lyt=$(SLICE_LAYER_TECH) \
	-rd lefs="$(TOP_GDS_LEFS)" -rd layouts="$(TOP_GDS_LAYOUTS)")

top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/place.def: $(TOP_BUILD)/place.odb

# Placed timing in the functional and MBIST modes, each in a session of its
# own with the mode's sign-off constraints
TOP_MODES = func mbist

# $(1) mode
define top_mode_timing
	$(TOP_ENV) INPUT=$(TOP_BUILD)/place.odb TIMING_STAGE=place TIMING_MODE=$(1) \
	  TIMING_SDC=constraints/cem_top_$(1).sdc $(PNR_CMD) $(TOP_FLOW)/timing.tcl \
	  > $(TOP_BUILD)/logs/timing_place_$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/timing_place_$(1).log; exit 1; }

endef

$(TOP_BUILD)/reports/place_timing.txt: $(TOP_BUILD)/place.odb $(TOP_FLOW)/timing.tcl $(TOP_SDC) $(TOP_MODE_SDC)
	$(foreach mode,$(TOP_MODES),$(call top_mode_timing,$(mode)))
	for mode in $(TOP_MODES); do echo "mode $$mode"; \
	  grep -E "setup_(wns|tns|worst_slack)_slow|hold_(wns|tns|worst_slack)_(slow|fast)" $(TOP_BUILD)/reports/place_$$mode.txt; done > $@
	cat $@

top-timing: $(TOP_BUILD)/reports/place_timing.txt

top: top-gds

# Constraints and taps on the placed layout
top-early: $(TOP_BUILD)/place.def
	signoff run signoff/cem_top.toml --early $(TOP_BUILD)/place.def --out $(TOP_BUILD)/early

# Floorplan and scan targets on the placed layout
top-check-floorplan: $(TOP_BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --level top --settings $(TOP_FLOW)/top.mk \
		--limits signoff/cem_top.limits.toml --def $(TOP_BUILD)/place.def \
		--lef $(TECH_LEF) $(CELL_LEF) $(TOP_BLOCK_LEFS)

# Track use at the north band and across the feedthroughs
top-tracks: $(TOP_BUILD)/place.def
	$(PYTHON) scripts/track_use.py --def $(TOP_BUILD)/place.def \
		--lef $(TECH_LEF) $(CELL_LEF) $(TOP_BLOCK_LEFS) \
		--band-rows $(TOP_BAND_ROWS) --out $(TOP_BUILD)/reports/track_use.rst

# Picture of the placement
# save_image draws off screen only without the main window, so the viewer
# runs here without its -gui flag.
top-images: $(TOP_BUILD)/place.def $(TOP_BUILD)/final.odb
	mkdir -p $(TOP_BUILD)/images
	DEF_FILE=$(TOP_BUILD)/place.def IMAGE_FILE=$(TOP_BUILD)/images/place.png \
		QT_QPA_PLATFORM=offscreen $(filter-out -gui,$(VIEW_CMD)) -exit $(TOP_FLOW)/image.tcl \
		> $(TOP_BUILD)/logs/images.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/images.log; exit 1; }
	DEF_FILE=$(TOP_BUILD)/final.def IMAGE_FILE=$(TOP_BUILD)/images/final.png IMAGE_LEFS="$(TOP_BLOCK_LEFS)" IMAGE_RESOLUTION=2 \
		QT_QPA_PLATFORM=offscreen $(filter-out -gui,$(VIEW_CMD)) -exit flow/common/layout_image.tcl \
		>> $(TOP_BUILD)/logs/images.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/images.log; exit 1; }
	! grep -q "Failed to write image" $(TOP_BUILD)/logs/images.log
	ls $(TOP_BUILD)/images/*.png

top-clean:
	rm -rf $(TOP_BUILD)
