# ESTEEM-CEM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/common/common.mk
include flow/slice/slice.mk

.PHONY: help slice slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-views \
	slice-cts slice-groute slice-route slice-eco slice-final slice-gds slice-timing slice-slack slice-images slice-clean \
	slice-check-floorplan slice-latency \
	model bench FORCE

help:
	@echo "slice stages: slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-views slice-images"
	@echo "later stages: slice-cts slice-groute slice-route slice-eco slice-final slice-gds"
	@echo "timing in func and mbist modes: slice-timing, or build/cem_slice/reports/STAGE_timing.txt"
	@echo "other: model bench, and the top's targets"
	@echo "hand-off views of the strip into build/handoff: handoff (make -j2 handoff), or one of handoff-gds"
	@echo "  handoff-lef handoff-liberty handoff-netlists handoff-spef handoff-sdc handoff-budgets handoff-scan-map"
	@echo "  handoff-timing; handoff-scan-map-fault shows the scan map fail on doctored netlists"
	@echo "strip and slice Liberty against flat timing at their ports: liberty-check (make -j4 liberty-check),"
	@echo "  or liberty-check-strip or liberty-check-slice alone; liberty-check-fault and"
	@echo "  liberty-check-slice-fault show each fail on a view with a shortened arc"

# Run one stage, with its log and its time in seconds
# $(1) stage name, $(2) build folder, $(3) command
define run_stage
	mkdir -p $(2)/logs $(2)/reports
	@echo "$(1): started, log in $(2)/logs/$(1).log"
	start=$$(date +%s); \
	$(3) > $(2)/logs/$(1).log 2>&1 || { tail -30 $(2)/logs/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(2)/reports/$(1).seconds
	@echo "$(1): done in $$(cat $(2)/reports/$(1).seconds) s"
endef

# Settings that every layout stage of the slice reads
SLICE_ENV = DESIGN=$(SLICE) STAGE_DIR=$(SLICE_BUILD) SDC_FILE=$(SLICE_SDC) \
	SIGNOFF_DIR=$(SIGNOFF_DIR) MIN_LAYER=$(SLICE_MIN_LAYER) MAX_LAYER=$(SLICE_MAX_LAYER) \
	SCAN_ENABLE_FREE=1

# Synthesis
SLICE_SYNTH_SETTINGS = $(SYNTH_CMD) $(SYNTH_THREADS) $(SLICE_SYNTH_GOAL) $(DONT_USE_SYNTH) $(SLICE_INCLUDES) \
	$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(TECH_LEF)

$(SLICE_BUILD)/synth.key: FORCE
	@$(STAMP) $@ '$(SLICE_SYNTH_SETTINGS)' -- $(SLICE_DESIGN) $(SLICE_RTL) $(SLICE_SDC) \
		tools/synth.tcl tools/tools.mk flow/common/common.mk

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.key
	$(call run_stage,synth,$(SLICE_BUILD),\
	SYNTH_TOP=$(SLICE) SYNTH_FILES="$(SLICE_RTL)" SYNTH_INCLUDES="$(SLICE_INCLUDES)" \
	SYNTH_SDC=$(SLICE_SDC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE_SYNTH)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_GOAL=$(SLICE_SYNTH_GOAL) SYNTH_OUT=$@.partial SYNTH_REPORTS=$(SLICE_BUILD)/reports/synth \
	$(SYNTH_CMD))
	mv $@.partial $@

slice-synth: $(SLICE_BUILD)/synth.v

# Layout stages, each from the previous stage's database
SLICE_FLOW_COMMON = $(FLOW_COMMON_TCL) flow/common/common.mk flow/slice/slice.mk \
	tools/tools.mk $(SLICE_SDC) $(SLICE_MODE_SDC)
SLICE_FLOW_SETTINGS = $(PNR_CMD) $(SLICE_WIDTH) $(SLICE_HEIGHT) $(SLICE_HALO_X) $(SLICE_HALO_Y) \
	$(SLICE_PIN_KEEPOUT) $(SLICE_MOUTH_KEEPOUT) $(SLICE_MOUTH_USE) $(SLICE_CHANNEL_FILL) $(SLICE_SRAM_STRIPES) $(SLICE_PINS_PER_GAP) \
	$(SLICE_SCAN_PAIRS) $(SLICE_SCAN_CHAINS) $(SLICE_SCAN_BAND_ROWS) \
	$(SLICE_PLACE_DENSITY) $(SLICE_PLACE_SEED) $(SLICE_MIN_LAYER) $(SLICE_MAX_LAYER) $(SLICE_ROUTE_ADJUSTMENTS) \
	$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(CELL_TYP_LIB) \
	$(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(SRAM_TYP_LIBS) $(DONT_USE_LAYOUT)

# $(1) stage, $(2) input file, $(3) further inputs
define slice_layout_stage
$(SLICE_BUILD)/$(1).key: $(2) FORCE
	@$$(STAMP) $$@ '$$(SLICE_FLOW_SETTINGS)' -- $(2) $(call stage_script,slice,$(1)) $$(SLICE_FLOW_COMMON) $(3)

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).key
	$$(call run_stage,$(1),$$(SLICE_BUILD),$$(SLICE_ENV) INPUT=$(2) $$(PNR_CMD) $(call stage_script,slice,$(1)))

slice-$(1): $(SLICE_BUILD)/$(1).odb
endef

$(eval $(call slice_layout_stage,floorplan,$(SLICE_BUILD)/synth.v))
$(eval $(call slice_layout_stage,scan,$(SLICE_BUILD)/floorplan.odb))
$(eval $(call slice_layout_stage,pdn,$(SLICE_BUILD)/scan.odb))
$(eval $(call slice_layout_stage,place,$(SLICE_BUILD)/pdn.odb))
$(eval $(call slice_layout_stage,cts,$(SLICE_BUILD)/place.odb))
$(eval $(call slice_layout_stage,groute,$(SLICE_BUILD)/cts.odb))
$(eval $(call slice_layout_stage,route,$(SLICE_BUILD)/groute.odb))
$(eval $(call slice_layout_stage,eco,$(SLICE_BUILD)/route.odb,$(sort $(wildcard eco/cem_slice/*.tcl))))
$(eval $(call slice_layout_stage,final,$(SLICE_BUILD)/$(SLICE_FINAL_SOURCE).odb))

# Layout stream of the final stage, from its DEF
SLICE_GDS_SETTINGS = $(GDS_CMD) $(SLICE_LAYER_TECH) $(SLICE_LAYER_MAP) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	$(SLICE_CELL_GDS) $(SLICE_SRAM_GDS)

$(SLICE_BUILD)/gds.key: $(SLICE_BUILD)/final.odb FORCE
	@$(STAMP) $@ '$(SLICE_GDS_SETTINGS)' -- $(SLICE_BUILD)/final.def flow/common/gds.py \
		$(SLICE_LAYER_TECH) $(SLICE_LAYER_MAP) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SLICE_CELL_GDS) $(SLICE_SRAM_GDS)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/gds.key
	$(call run_stage,gds,$(SLICE_BUILD),$(GDS_CMD) -b -r flow/common/gds.py \
	-rd in_def=$(SLICE_BUILD)/final.def -rd out_gds=$@ -rd lyt=$(SLICE_LAYER_TECH) \
	-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" -rd layouts="$(SLICE_CELL_GDS) $(SLICE_SRAM_GDS)")

slice-gds: $(SLICE_BUILD)/final.gds

# Timing of a stage in the functional and MBIST modes, each in a session
# of its own with the mode's sign-off constraints
SLICE_MODES = func mbist
SLICE_MODE_FILE_func = $(SLICE_SDC)
SLICE_MODE_FILE_mbist = constraints/cem_slice_mbist.sdc

# $(1) stage, $(2) mode
define slice_mode_timing
	$(SLICE_ENV) INPUT=$(SLICE_BUILD)/$(1).odb TIMING_STAGE=$(1) TIMING_MODE=$(2) \
	  TIMING_SDC=$(SLICE_MODE_FILE_$(2)) $(PNR_CMD) flow/slice/timing.tcl \
	  > $(SLICE_BUILD)/logs/timing_$(1)_$(2).log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/timing_$(1)_$(2).log; exit 1; }

endef

$(SLICE_BUILD)/reports/%_timing.txt: $(SLICE_BUILD)/%.odb flow/slice/timing.tcl $(SLICE_SDC) $(SLICE_MODE_SDC)
	$(foreach mode,$(SLICE_MODES),$(call slice_mode_timing,$*,$(mode)))
	for mode in $(SLICE_MODES); do echo "mode $$mode"; \
	  grep -E "setup_(wns|tns|worst_slack)_slow|hold_(wns|tns|worst_slack)_(slow|fast)" $(SLICE_BUILD)/reports/$*_$$mode.txt; done > $@
	cat $@

slice-timing: $(foreach stage,place cts route,$(SLICE_BUILD)/reports/$(stage)_timing.txt)

# Routed slack of the final layout in every sign-off mode at both corners,
# each mode in a session of its own, judged anew at every call
SLACK_MODES = func mbist shift
SLICE_MODE_FILE_shift = constraints/cem_slice_shift.sdc

slice-slack: $(SLICE_BUILD)/final.odb
	$(foreach mode,$(SLACK_MODES),$(call slice_mode_timing,final,$(mode)))
	$(PYTHON) scripts/check_slack.py --level slice \
		$(foreach mode,$(SLACK_MODES),$(mode)=$(SLICE_BUILD)/reports/final_$(mode).txt)

# Abstract for the top: the LEF from the routed slice after its ECO
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_SOURCE ?= eco

$(SLICE_VIEWS)/lef.key: $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb FORCE
	@$(STAMP) $@ '$(SLICE_FLOW_SETTINGS) $(SLICE_ABSTRACT_SPACING)' -- $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb \
		flow/slice/views.tcl flow/slice/trim_abstract.py $(SLICE_FLOW_COMMON)

$(SLICE_VIEWS)/$(SLICE).lef: $(SLICE_VIEWS)/lef.key
	$(call run_stage,views_lef,$(SLICE_BUILD),$(SLICE_ENV) INPUT=$(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb \
	VIEW_DIR=$(SLICE_VIEWS) $(PNR_CMD) flow/slice/views.tcl)
	$(PYTHON) flow/slice/trim_abstract.py $@ $(SLICE_VIEWS)/$(SLICE).trimmed.lef $(SLICE_ABSTRACT_SPACING)
	mv $(SLICE_VIEWS)/$(SLICE).trimmed.lef $@

# Timing views for the top, one a corner, built as the strip's hand-off
# view is built (flow/handoff/liberty.tcl): the final layout's netlist with
# the parasitics that sign-off extracts, scaled to the corner, one corner
# and mode a session, and the reset port's arcs from a view with ideal
# clocks where its bound ignores clock latency. The flow's own extraction
# and a session with every corner loaded made the earlier views optimistic.
# One view serves every mode at the top, so the arcs that scan shift
# changes (the reset port reaches every register's reset pin) are kept for
# both modes under a condition on test_mode (flow/handoff/mode_arcs.py).
SLICE_VIEW_CORNERS = slow typ fast
SLICE_VIEW_MODES = func shift
SLICE_VIEW_SDC_func = $(SLICE_SDC)
SLICE_VIEW_SDC_shift = constraints/cem_slice_shift.sdc
SLICE_VIEW_LIBS_slow = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
SLICE_VIEW_LIBS_typ = $(CELL_TYP_LIB) $(SRAM_TYP_LIBS)
SLICE_VIEW_LIBS_fast = $(CELL_FAST_LIB) $(SRAM_FAST_LIBS)
SLICE_VIEW_MODE_PIN = test_mode
SLICE_VIEW_WORK = $(SLICE_VIEWS)/work
SLICE_VIEW_RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SLICE_VIEW_RC_SCALE_slow = $(word 2,$(RC_CORNER_SCALES))
SLICE_VIEW_RC_SCALE_typ = $(word 4,$(RC_CORNER_SCALES))
SLICE_VIEW_RC_SCALE_fast = $(word 6,$(RC_CORNER_SCALES))
SLICE_VIEW_EXTRACT_CMD ?= openroad -threads 4 -no_splash -exit
SLICE_VIEW_CMD = $(subst -threads $(PNR_THREADS),-threads 1,$(PNR_CMD))
SLICE_VIEW_FILES = $(SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib)

$(SLICE_VIEWS)/liberty.key: $(SLICE_BUILD)/final.odb FORCE
	@$(STAMP) $@ '$(SLICE_VIEW_EXTRACT_CMD) $(SLICE_VIEW_CMD) $(SLICE_VIEW_RC_RULES) $(RC_CORNER_SCALES) $(SLICE_VIEW_MODE_PIN)' -- \
		$(SLICE_BUILD)/final.def $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SLICE_VIEW_RC_RULES) \
		$(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEW_LIBS_$(corner))) $(SLICE_SDC) $(SLICE_MODE_SDC) \
		flow/handoff/parasitics.tcl flow/handoff/names.tcl scripts/spef_corner.py flow/handoff/liberty.tcl \
		flow/handoff/ideal_ports.py flow/handoff/mode_arcs.py flow/slice/view_limits.py

# Netlist and nominal parasitics of the final layout
$(SLICE_VIEW_WORK)/$(SLICE).v $(SLICE_VIEW_WORK)/$(SLICE).spef &: $(SLICE_VIEWS)/liberty.key
	mkdir -p $(SLICE_VIEW_WORK)
	$(call run_stage,views_parasitics,$(SLICE_BUILD),TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	HANDOFF_DEF=$(SLICE_BUILD)/final.def HANDOFF_BLOCK_LEFS= HANDOFF_RC_RULES=$(SLICE_VIEW_RC_RULES) \
	HANDOFF_SPEF=$(SLICE_VIEW_WORK)/$(SLICE).spef HANDOFF_NETLIST=$(SLICE_VIEW_WORK)/$(SLICE).v \
	HANDOFF_LVS_NETLIST=$(SLICE_VIEW_WORK)/$(SLICE)_lvs.v $(SLICE_VIEW_EXTRACT_CMD) flow/handoff/parasitics.tcl)

$(SLICE_VIEW_WORK)/$(SLICE)_%.spef: $(SLICE_VIEW_WORK)/$(SLICE).spef
	$(PYTHON) scripts/spef_corner.py --spef $< --corner $* \
		--scale $(SLICE_VIEW_RC_SCALE_$*) --out $@

# $(1) mode, $(2) corner
define slice_view_session
$(SLICE_VIEW_WORK)/$(SLICE)_$(1)_$(2).lib: $(SLICE_VIEW_WORK)/$(SLICE).v $(SLICE_VIEW_WORK)/$(SLICE)_$(2).spef
	$$(call run_stage,views_$(1)_$(2),$(SLICE_BUILD),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	HANDOFF_LIBS="$(SLICE_VIEW_LIBS_$(2))" HANDOFF_DESIGN=$(SLICE) HANDOFF_NETLIST=$(SLICE_VIEW_WORK)/$(SLICE).v \
	HANDOFF_SPEF=$(SLICE_VIEW_WORK)/$(SLICE)_$(2).spef HANDOFF_SDC=$(SLICE_VIEW_SDC_$(1)) \
	HANDOFF_LIBRARY=$(SLICE)_$(2) HANDOFF_LIB=$$@ $$(SLICE_VIEW_CMD) flow/handoff/liberty.tcl)
endef

$(foreach mode,$(SLICE_VIEW_MODES),$(foreach corner,$(SLICE_VIEW_CORNERS),$(eval $(call slice_view_session,$(mode),$(corner)))))

# The functional view with the shift session's arcs where they differ
$(SLICE_VIEW_WORK)/$(SLICE)_%.lib: $(SLICE_VIEW_WORK)/$(SLICE)_func_%.lib $(SLICE_VIEW_WORK)/$(SLICE)_shift_%.lib
	$(PYTHON) flow/handoff/mode_arcs.py --view $< --mode-view $(word 2,$^) --pin $(SLICE_VIEW_MODE_PIN) \
		--out $@ | tee $(SLICE_BUILD)/logs/views_modes_$*.log

.SECONDARY: $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEW_WORK)/$(SLICE)_$(corner).lib \
	$(SLICE_VIEW_WORK)/$(SLICE)_$(corner).spef)

$(SLICE_VIEWS)/$(SLICE)_slow.lib: $(SLICE_VIEW_WORK)/$(SLICE)_slow.lib
	cp $< $@

# The typical and fast views take each output's load limit from the slow
# view, since the cells' limits are the same at every corner
# (flow/slice/view_limits.py).
$(SLICE_VIEWS)/$(SLICE)_%.lib: $(SLICE_VIEW_WORK)/$(SLICE)_%.lib $(SLICE_VIEWS)/$(SLICE)_slow.lib
	$(PYTHON) flow/slice/view_limits.py $(SLICE_VIEWS)/$(SLICE)_slow.lib $< $@.limited
	mv $@.limited $@

slice-views: $(SLICE_VIEW_FILES)

# Mean clock latency at the slice's registers, and its earliest and latest
# clock sink, at the slow corner, from the slow view's netlist, parasitics
# and constraints. The top's clock tree is balanced to the mean
# (flow/top/balance_view.py).
SLICE_LATENCY = $(SLICE_VIEWS)/$(SLICE)_slow_latency.txt

$(SLICE_LATENCY): $(SLICE_VIEW_WORK)/$(SLICE).v $(SLICE_VIEW_WORK)/$(SLICE)_slow.spef flow/slice/latency.tcl
	$(call run_stage,latency,$(SLICE_BUILD),DESIGN=$(SLICE) LATENCY_LIBS="$(SLICE_VIEW_LIBS_slow)" \
	LATENCY_NETLIST=$(SLICE_VIEW_WORK)/$(SLICE).v LATENCY_SPEF=$(SLICE_VIEW_WORK)/$(SLICE)_slow.spef \
	LATENCY_SDC=$(SLICE_VIEW_SDC_func) LATENCY_FILE=$@.partial $(SLICE_VIEW_CMD) flow/slice/latency.tcl)
	mv $@.partial $@
	cat $@

slice-latency: $(SLICE_LATENCY)

slice: slice-views slice-latency slice-gds

# Pictures of the placement and its congestion, drawn from the DEF of the
# last stage that places cells
SLICE_IMAGE_SOURCE ?= cts

slice-images: $(SLICE_BUILD)/$(SLICE_IMAGE_SOURCE).odb $(SLICE_BUILD)/final.odb
	mkdir -p $(SLICE_BUILD)/images
	DEF_FILE=$(SLICE_BUILD)/$(SLICE_IMAGE_SOURCE).def IMAGE_DIR=$(abspath $(SLICE_BUILD))/images IMAGE_STAGE=$(SLICE_IMAGE_SOURCE) \
		QT_QPA_PLATFORM=offscreen \
		$(VIEW_CMD) -exit flow/common/images.tcl \
		> $(SLICE_BUILD)/logs/images.log 2>&1 || { tail -30 $(SLICE_BUILD)/logs/images.log; exit 1; }
	DEF_FILE=$(SLICE_BUILD)/final.def IMAGE_FILE=$(abspath $(SLICE_BUILD))/images/final.png IMAGE_LEFS="$(SRAM_LEFS)" IMAGE_RESOLUTION=1 \
		QT_QPA_PLATFORM=offscreen $(filter-out -gui,$(VIEW_CMD)) -exit flow/common/layout_image.tcl \
		>> $(SLICE_BUILD)/logs/images.log 2>&1 || { tail -30 $(SLICE_BUILD)/logs/images.log; exit 1; }
	! grep -q "Failed to write image" $(SLICE_BUILD)/logs/images.log
	ls $(SLICE_BUILD)/images/*.png

# Floorplan and scan check of the placed slice
slice-check-floorplan: $(SLICE_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py --level slice --settings flow/slice/slice.mk \
		--limits signoff/cem_slice.limits.toml --def $(SLICE_BUILD)/place.def \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

slice-clean:
	rm -rf $(SLICE_BUILD)

# Reference model, when its make file is there
model:
	@test -f model/model.mk || { echo "model: model/model.mk is missing"; exit 1; }
	$(MAKE) -f model/model.mk

# Testbench, when its make file is there
ifneq ($(wildcard tools/bench.mk),)
include tools/bench.mk
bench: bench-run
else
bench:
	@echo "bench: tools/bench.mk is missing"
	@exit 1
endif

# Top level
-include flow/top/top.mk
-include scripts/checks.mk
include tools/equiv.mk
include scripts/netsim.mk
include scripts/timing.mk
include scripts/power.mk
include flow/signoff.mk
include flow/handoff.mk
include scripts/liberty_check.mk

# Value of a make variable, for scripts and tests
print-%:
	@echo '$($*)'

FORCE:
