# Functional ECO for protected operation

# The released design builds as it stands. The ECO's changes to the RTL,
# the model, the testbench and the documents are patches, applied to a copy
# of the project in build/eco/src whose build folder is the project's own.
# The copy synthesizes the patched RTL, and each level's ECO stage takes
# that netlist into the level's released, routed layout.
ECO_NAME = protected
ECO_DIR = eco/$(ECO_NAME)
ECO_PATCHES = $(strip $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/bench.patch $(ECO_DIR)/doc.patch \
	$(if $(filter 1,$(ECO_HOLD_BUDGET)),$(ECO_DIR)/hold_budget.patch))
# The top built again clocks its registers 0.27 ns after slices 1 and 2 at
# the slow corner, and takes their playout and register read outputs up to
# 0.074 ns earlier than the slice's hold budget of 0.15 ns allows (make
# eco-checks, port budgets). ECO_HOLD_BUDGET = 1 holds those outputs 0.3 ns
# in the copy's slice constraints and specification. It is not yet the
# ECO's default: with it, the slice met timing, but the top built again
# overflowed 7 gcell edges of the north band by up to 2 tracks in global
# routing, over its flow's bound (runs/eco_protected.rst).
ECO_HOLD_BUDGET ?= 0
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SLICE = $(ECO_BUILD)/$(SLICE)
ECO_TOP = $(ECO_BUILD)/$(TOP)
ECO_FILES = $(filter-out build/%,$(shell git ls-files 2>/dev/null))
# The copy's make takes each level's ECO stage as given: its own rules
# for that stage would run the level's whole flow from the patched RTL.
ECO_MAKE = $(MAKE) -C $(ECO_SRC) --no-print-directory SLICE_BUILD=$(ECO_SLICE) TOP_BUILD=$(ECO_TOP) \
	-o $(ECO_SLICE)/eco.odb -o $(ECO_TOP)/eco.odb
ECO_SCRIPTS = $(ECO_DIR)/stage.tcl $(ECO_DIR)/helpers.tcl $(ECO_DIR)/chains.tcl $(ECO_DIR)/reference.tcl $(ECO_DIR)/pins.tcl \
	$(FLOW_COMMON_TCL) flow/top/scan_ports.tcl tools/pnr_hooks.tcl
ECO_CHAIN_LIMIT = 1250
ECO_CLOCK_FANOUT = 8
ECO_PLACE_DENSITY = 0.70
# Registers whose changed logic comes whole from the patched synthesis
# At the slice the merger's cleared logic and its new cells overfill the
# channel fence beside path B's SRAMs in placement (GPL-0301), so only the
# loop's is cleared.
ECO_SLICE_CLEAR =
ECO_TOP_CLEAR = u_loop.*
# Repair may spend area for time: the slice's rows have a third free.
# A second round repairs what the first one's routes left.
ECO_AREA_PER_PERIOD = 60
ECO_REPAIR_ROUNDS = 2
# Setup margin of the repair on the new cells' placement, before routing,
# at the slice in place, whose new logic spans the merger
ECO_SLICE_PLACED_MARGIN = 0.5
ECO_REPAIR_EFFORT = high
ECO_SPLIT_BUFFER = sg13g2_buf_4
ECO_SETTINGS = ECO_CHAIN_LIMIT=$(ECO_CHAIN_LIMIT) ECO_CLOCK_FANOUT=$(ECO_CLOCK_FANOUT) \
	ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_AREA_PER_PERIOD=$(ECO_AREA_PER_PERIOD) \
	ECO_REPAIR_EFFORT=$(ECO_REPAIR_EFFORT) ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER) \
	ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS)

.PHONY: eco-src eco-tests eco-bench eco-before eco-slice eco-top eco

# The copy's own make runs the flow's stages, and holds none of these rules
ifeq ($(wildcard patched),)

# Patched copy of the project
$(ECO_BUILD)/src.key: FORCE
	@test -n "$(ECO_FILES)" || { echo "eco: no file list from git"; exit 1; }
	@$(STAMP) $@ '$(ECO_PATCHES)' -- $(ECO_PATCHES) $(ECO_FILES)

$(ECO_SRC)/patched: $(ECO_BUILD)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents -t $(ECO_SRC) $(ECO_FILES)
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	ln -s ../.. $(ECO_SRC)/build
	touch $@

eco-src: $(ECO_SRC)/patched

# The model's tests and the testbench on the patched copy
eco-tests: $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/test_model.py tests/test_clock_recovery.py

eco-bench: $(ECO_SRC)/patched
	cd $(ECO_SRC) && BENCH_BUILD=$(abspath $(ECO_BUILD))/tb BENCH_LOGS=$(abspath $(ECO_BUILD))/tb/logs \
	  tests/run_bench.sh

# The ECO's cases on the released RTL
# A second copy takes every patch but the RTL's. The cases of the findings
# must fail there: bench runs delays, outage and registers, the loop unit
# tests of the dithered rounding and of the step threshold, and the
# model's tests of the cut copy and of the change of reference path pass
# only with the patched model, so they are run against the patched copy.
ECO_BEFORE = $(ECO_BUILD)/before
ECO_BEFORE_FAILS = delays outage registers

$(ECO_BEFORE)/patched: $(ECO_BUILD)/src.key
	rm -rf $(ECO_BEFORE)
	mkdir -p $(ECO_BEFORE)
	cp --parents -t $(ECO_BEFORE) $(ECO_FILES)
	for patch in $(filter-out $(ECO_DIR)/rtl.patch,$(ECO_PATCHES)); do \
	  echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_BEFORE) < $$patch || exit 1; done
	ln -s ../.. $(ECO_BEFORE)/build
	touch $@

eco-before: $(ECO_BEFORE)/patched
	cd $(ECO_BEFORE) && BENCH_BUILD=$(abspath $(ECO_BUILD))/tb-before BENCH_LOGS=$(abspath $(ECO_BUILD))/tb-before/logs \
	  tests/run_bench.sh > $(abspath $(ECO_BUILD))/before_bench.log 2>&1 || true
	cat $(ECO_BUILD)/before_bench.log
	for run in $(ECO_BEFORE_FAILS); do \
	  grep -qE "^$$run +FAIL" $(ECO_BUILD)/before_bench.log || { echo "eco-before: run $$run does not fail on the released RTL"; exit 1; }; done
	test $$(grep -cE "^[a-z_]+ +PASS" $(ECO_BUILD)/before_bench.log) -eq $$(( 11 - $(words $(ECO_BEFORE_FAILS)) ))
	cd $(ECO_BEFORE) && $(PYTHON) -m pytest -q tests/test_clock_recovery.py > $(abspath $(ECO_BUILD))/before_loop.log 2>&1 || true
	tail -15 $(ECO_BUILD)/before_loop.log
	grep -qE "[0-9]+ failed" $(ECO_BUILD)/before_loop.log || { echo "eco-before: the loop unit tests pass on the released RTL"; exit 1; }
	@echo "eco-before: runs $(ECO_BEFORE_FAILS) and the loop unit tests fail on the released RTL, the other runs pass"

# Slice
# The slice is built again from the patched RTL by the released flow, on
# release 1.1's floorplan, pins and outline, so that its abstract and the
# top's floorplan stand. In place, five ECOs of the slice missed setup by
# 0.9 to 2.2 ns (runs/eco_protected.rst): the patch sets a choice of 16
# offsets and a 24-bit difference between registers that the released
# layout holds up to 1 mm apart, in rows that the merger fills, and repair
# lost on the rerouted wires what it gained. ECO_SLICE_IN_PLACE = 1 runs
# the in-place stage instead.
ECO_SLICE_IN_PLACE ?= 0

$(ECO_BUILD)/%_synth.sdc: constraints/%.sdc $(ECO_DIR)/%_margins.sdc
	mkdir -p $(@D)
	{ echo "# Generated by eco/protected/eco.mk from $^"; cat $^; } > $@

ifeq ($(ECO_SLICE_IN_PLACE),1)
# In place, synthesis of the patched RTL runs in the copy. The chains are
# read from the released layout, the reference netlist joins them, and the
# ECO stage writes the level's eco stage, from which the copy's flow makes
# the final layout, its stream and the slice's views.
$(ECO_SLICE)/synth.v: $(ECO_SRC)/patched $(ECO_BUILD)/$(SLICE)_synth.sdc FORCE
	$(ECO_MAKE) slice-synth SLICE_SDC=$(ECO_BUILD)/$(SLICE)_synth.sdc

$(ECO_SLICE)/chains.txt: $(SLICE_BUILD)/final.odb $(ECO_DIR)/chains.tcl
	$(call run_stage,chains,$(ECO_SLICE),$(SLICE_ENV) STAGE_DIR=$(ECO_SLICE) INPUT=$(SLICE_BUILD)/final.odb \
	  ECO_CHAINS=$@.partial ECO_CHAIN_FIRST=0 ECO_CHAIN_COUNT=$(SLICE_SCAN_CHAINS) $(PNR_CMD) $(ECO_DIR)/chains.tcl)
	mv $@.partial $@

$(ECO_SLICE)/reference.v: $(ECO_SLICE)/synth.v $(ECO_SLICE)/chains.txt $(ECO_SCRIPTS)
	$(call run_stage,reference,$(ECO_SLICE),$(SLICE_ENV) STAGE_DIR=$(ECO_SLICE) INPUT=$(ECO_SLICE)/synth.v \
	  ECO_CHAINS=$(ECO_SLICE)/chains.txt ECO_SCAN_PAIRS="$(SLICE_SCAN_PAIRS)" ECO_REFERENCE=$@.partial \
	  $(PNR_CMD) $(ECO_DIR)/reference.tcl)
	mv $@.partial $@

$(ECO_SLICE)/eco.odb: $(SLICE_BUILD)/final.odb $(ECO_SLICE)/reference.v $(ECO_SCRIPTS) eco/$(SLICE)/repair.tcl $(ECO_DIR)/eco.mk
	$(call run_stage,functional_eco,$(ECO_SLICE),$(SLICE_ENV) STAGE_DIR=$(ECO_SLICE) INPUT=$(SLICE_BUILD)/final.odb \
	  ECO_NETLIST=$(ECO_SLICE)/reference.v ECO_CHAINS=$(ECO_SLICE)/chains.txt $(ECO_SETTINGS) \
	  ECO_CLEAR_REGISTERS="$(ECO_SLICE_CLEAR)" ECO_PLACED_SETUP_MARGIN=$(ECO_SLICE_PLACED_MARGIN) ECO_REPAIR=eco/$(SLICE)/repair.tcl $(PNR_CMD) $(ECO_DIR)/stage.tcl)

eco-slice: $(ECO_SLICE)/eco.odb
	$(ECO_MAKE) slice-views slice-gds

else
eco-slice: $(ECO_SRC)/patched
	$(MAKE) -C $(ECO_SRC) --no-print-directory SLICE_BUILD=$(ECO_SLICE) TOP_BUILD=$(ECO_TOP) -o $(ECO_TOP)/eco.odb slice
endif

# Top
# The top is built again too, from the patched RTL by the released flow on
# release 1.1's floorplan, pins and outline. In place, its ECO met timing
# (+0.305 ns) on the released slice's abstract. With the slice built again,
# its inner shapes beside the pins are not the released ones: the top's
# released wires broke spacing against them at 86 places and touched them
# at 5 (sign-off's routing and lvs checks), and with the new abstract in
# the top's layout and every net on the slice pins routed again, the
# router's pin access still left 26 and 3. ECO_TOP_IN_PLACE = 1 runs the
# in-place stage instead.
ECO_TOP_IN_PLACE ?= 0

# Layout sessions of the top time the slices by their new views
ECO_TOP_BLOCKS = BLOCK_LEFS=$(ECO_SLICE)/views/$(SLICE).lef BLOCK_SLOW_LIBS=$(ECO_SLICE)/views/$(SLICE)_slow.lib \
	BLOCK_FAST_LIBS=$(ECO_SLICE)/views/$(SLICE)_fast.lib

ifeq ($(ECO_TOP_IN_PLACE),1)

$(ECO_TOP)/synth.v: $(ECO_SRC)/patched $(ECO_BUILD)/$(TOP)_synth.sdc eco-slice FORCE
	$(ECO_MAKE) top-synth TOP_SDC=$(ECO_BUILD)/$(TOP)_synth.sdc

$(ECO_TOP)/chains.txt: $(TOP_BUILD)/final.odb $(ECO_DIR)/chains.tcl
	$(call run_stage,chains,$(ECO_TOP),$(TOP_ENV) STAGE_DIR=$(ECO_TOP) INPUT=$(TOP_BUILD)/final.odb \
	  ECO_CHAINS=$@.partial ECO_CHAIN_FIRST=$(TOP_SCAN_FIRST_CHAIN) ECO_CHAIN_COUNT=$$(( $(TOP_SCAN_CORE_CHAINS) + 1 )) \
	  $(PNR_CMD) $(ECO_DIR)/chains.tcl)
	mv $@.partial $@

$(ECO_TOP)/reference.v: $(ECO_TOP)/synth.v $(ECO_TOP)/chains.txt $(ECO_SCRIPTS)
	$(call run_stage,reference,$(ECO_TOP),$(TOP_ENV) $(ECO_TOP_BLOCKS) STAGE_DIR=$(ECO_TOP) INPUT=$(ECO_TOP)/synth.v \
	  ECO_CHAINS=$(ECO_TOP)/chains.txt ECO_SCAN_PAIRS="$(TOP_SCAN_PAIRS)" ECO_REFERENCE=$@.partial \
	  $(PNR_CMD) $(ECO_DIR)/reference.tcl)
	mv $@.partial $@

# The new slice's abstract replaces the released one in the top's layout:
# its pins and outline are the same, but its inner shapes beside the pins
# are not, and the top's released wires into the pins broke spacing
# against those of the rebuilt slice at 86 places.
ECO_TOP_BLOCK_LEF = $(ECO_SLICE)/views/$(SLICE).lef

$(ECO_TOP)/eco.odb: $(TOP_BUILD)/final.odb $(ECO_TOP)/reference.v $(ECO_SCRIPTS) eco/$(TOP)/repair.tcl $(ECO_DIR)/eco.mk \
		$(ECO_SLICE)/views/$(SLICE)_slow.lib $(ECO_SLICE)/views/$(SLICE).lef
	$(call run_stage,functional_eco,$(ECO_TOP),$(TOP_ENV) $(ECO_TOP_BLOCKS) STAGE_DIR=$(ECO_TOP) \
	  INPUT=$(TOP_BUILD)/final.odb ECO_NETLIST=$(ECO_TOP)/reference.v ECO_CHAINS=$(ECO_TOP)/chains.txt \
	  $(ECO_SETTINGS) ECO_CLEAR_REGISTERS="$(ECO_TOP_CLEAR)" ECO_BLOCK_LEF=$(ECO_TOP_BLOCK_LEF) \
	  ECO_REPAIR=eco/$(TOP)/repair.tcl $(PNR_CMD) $(ECO_DIR)/stage.tcl)

eco-top: eco-slice $(ECO_TOP)/eco.odb
	$(ECO_MAKE) top-gds

else
# The top's flow places its pins by their logic, so the patched netlist
# moved 267 of them: the released pins are set again after the floorplan.
ECO_TOP_MAKE = $(MAKE) -C $(ECO_SRC) --no-print-directory SLICE_BUILD=$(ECO_SLICE) TOP_BUILD=$(ECO_TOP) \
	-o $(ECO_SLICE)/eco.odb

$(ECO_TOP)/released_pins.txt: $(TOP_BUILD)/final.odb $(ECO_DIR)/pins.tcl
	$(call run_stage,released_pins,$(ECO_TOP),$(TOP_ENV) STAGE_DIR=$(ECO_TOP) INPUT=$(TOP_BUILD)/final.odb \
	  ECO_PIN_MODE=write ECO_PIN_FILE=$@.partial $(PNR_CMD) $(ECO_DIR)/pins.tcl)
	mv $@.partial $@

eco-top: eco-slice $(ECO_TOP)/released_pins.txt
	$(ECO_TOP_MAKE) top-floorplan
	$(call run_stage,pins,$(ECO_TOP),$(TOP_ENV) $(ECO_TOP_BLOCKS) STAGE_DIR=$(ECO_TOP) INPUT=$(ECO_TOP)/floorplan.odb \
	  ECO_PIN_MODE=set ECO_PIN_FILE=$(ECO_TOP)/released_pins.txt $(PNR_CMD) $(ECO_DIR)/pins.tcl)
	$(ECO_TOP_MAKE) top
endif

eco: eco-slice eco-top
endif

# ---- Release steps of the ECO: pictures, figures, own checks, hand-off ----
# This block only adds targets to the ones above, for make signoff
# (flow/signoff.mk). None of them runs a stage of the ECO or of the flow.
ifeq ($(wildcard patched),)

.PHONY: eco-images eco-record eco-checks-fresh eco-handoff

# The ECO's layouts, as plain inputs
# The copy's make takes these as built (-o), since its rules would rerun
# synthesis, the final stage, the stream or the views wherever a key
# changes, and the top's keys change with the order of make's variables
# alone. The folders whose files follow them by date are emptied whenever
# one of them changes.
ECO_PLACED_LEVELS = $(if $(filter 1,$(ECO_SLICE_IN_PLACE)),,$(ECO_SLICE)) $(if $(filter 1,$(ECO_TOP_IN_PLACE)),,$(ECO_TOP))
ECO_LAYOUT_FILES = $(foreach level,$(ECO_SLICE) $(ECO_TOP),$(level)/synth.v $(level)/final.odb $(level)/final.gds) \
	$(foreach level,$(ECO_PLACED_LEVELS),$(level)/place.odb) \
	$(ECO_SLICE)/views/$(SLICE).lef $(foreach corner,slow typ fast,$(ECO_SLICE)/views/$(SLICE)_$(corner).lib)

# Build folders of the project's checks on the ECO, apart from release 1.1's
ECO_EQUIV_BUILD = $(ECO_BUILD)/equiv
ECO_CHECKS_BUILD = $(ECO_BUILD)/checks
ECO_NETSIM_BUILD = $(ECO_BUILD)/netsim
ECO_HANDOFF_BUILD = $(ECO_BUILD)/handoff
ECO_CHECK_FOLDERS = EQUIV_BUILD=$(ECO_EQUIV_BUILD) CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	NETSIM_BUILD=$(ECO_NETSIM_BUILD) HANDOFF_BUILD=$(ECO_HANDOFF_BUILD) \
	ANTENNA_BUILD=$(ECO_BUILD)/antenna LIBERTY_CHECK_BUILD=$(ECO_BUILD)/liberty_check \
	POWER_BUILD=$(ECO_BUILD)/power TIMING_BUILD=$(ECO_BUILD)/timing \
	CI_BUILD=$(ECO_BUILD)/ci SIGNOFF_BUILD=$(ECO_BUILD)/release MODEL_BUILD=$(ECO_BUILD)/model
ECO_DATED_FOLDERS = $(ECO_EQUIV_BUILD) $(ECO_CHECKS_BUILD)/$(SLICE) $(ECO_NETSIM_BUILD)/$(SLICE) \
	$(ECO_NETSIM_BUILD)/$(TOP) $(ECO_HANDOFF_BUILD)

$(ECO_BUILD)/checks.key: FORCE
	@$(STAMP) $@ '$(ECO_DATED_FOLDERS)' -- $(ECO_LAYOUT_FILES)

$(ECO_BUILD)/checks.fresh: $(ECO_BUILD)/checks.key
	rm -rf $(ECO_DATED_FOLDERS)
	touch $@

eco-checks-fresh: $(ECO_BUILD)/checks.fresh

# Scan chains of the ECO's layouts
# The ECO stage stitches its new flip-flops into the released chains but
# writes no chain report, and a level's report comes from its place stage.
# Each chain is walked on the final layout instead, from its scan input to
# its scan output. The top's last chain is the clk_reg chain.
ECO_CHAINS_BUILD = $(ECO_CHECKS_BUILD)/chains
ECO_SLICE_CHAINS = $(ECO_CHAINS_BUILD)/$(SLICE)_scan_chains.txt
ECO_TOP_CHAINS = $(ECO_CHAINS_BUILD)/$(TOP)_scan_chains.txt
ECO_TOP_CHAIN_COUNT := $(shell expr $(TOP_SCAN_CORE_CHAINS) + 1)
ECO_TOP_REGISTER_CHAIN := $(shell expr $(TOP_SCAN_FIRST_CHAIN) + $(TOP_SCAN_CORE_CHAINS))
ECO_WALK_CMD = $(subst -threads $(PNR_THREADS),-threads 4,$(PNR_CMD))

# $(1) level, $(2) its settings, $(3) first chain, $(4) chains, $(5) first clk_reg chain
define eco_chain_report
$(ECO_CHAINS_BUILD)/$(1)_scan_chains.txt: $(ECO_BUILD)/$(1)/final.odb $(ECO_DIR)/chains.tcl
	mkdir -p $(ECO_CHAINS_BUILD)
	$(2) STAGE_DIR=$(ECO_CHAINS_BUILD) INPUT=$(ECO_BUILD)/$(1)/final.odb ECO_CHAINS=$(ECO_CHAINS_BUILD)/$(1)_walk.txt \
	  ECO_CHAIN_FIRST=$(3) ECO_CHAIN_COUNT=$(4) $$(ECO_WALK_CMD) $(ECO_DIR)/chains.tcl \
	  > $(ECO_CHAINS_BUILD)/$(1)_walk.log 2>&1 || { tail -20 $(ECO_CHAINS_BUILD)/$(1)_walk.log; exit 1; }
	awk -v register_from=$(5) 'BEGIN { print "chain clock flops" } \
	  { print $$$$1, ($$$$1 >= register_from ? "clk_reg" : "clk_core"), $$$$2 }' \
	  $(ECO_CHAINS_BUILD)/$(1)_walk.txt > $$@.partial
	test $$$$(wc -l < $$@.partial) -eq $$$$(( $(4) + 1 ))
	mv $$@.partial $$@
	cat $$@
endef

$(eval $(call eco_chain_report,$(SLICE),$(SLICE_ENV),0,$(SLICE_SCAN_CHAINS),$(SLICE_SCAN_CHAINS)))
$(eval $(call eco_chain_report,$(TOP),$(TOP_ENV) $(ECO_TOP_BLOCKS),$(TOP_SCAN_FIRST_CHAIN),$(ECO_TOP_CHAIN_COUNT),$(ECO_TOP_REGISTER_CHAIN)))

# The copy's make for the checks
# Every layout file is taken as built, so no flow stage can start here,
# and the layout sessions of the checks may take four threads.
ECO_CHECK_MAKE = $(ECO_MAKE) $(addprefix -o ,$(ECO_LAYOUT_FILES)) PNR_THREADS=4 $(ECO_CHECK_FOLDERS) \
	SCAN_SLICE_DATABASE=$(ECO_SLICE)/final.odb SCAN_SLICE_REPORT=$(ECO_SLICE_CHAINS) \
	NETSIM_SLICE_CHAINS=$(ECO_SLICE_CHAINS) NETSIM_TOP_CHAINS=$(ECO_TOP_CHAINS)

# Pictures of the ECO's layouts
# The slice's placement picture comes from the ECO stage's DEF. The top's
# own target draws its placement from place.def, which the ECO has not, so
# only its routed layout is drawn here, as that target draws it.
eco-images: $(ECO_SRC)/patched
	$(ECO_CHECK_MAKE) slice-images SLICE_IMAGE_SOURCE=eco
	mkdir -p $(ECO_TOP)/images $(ECO_TOP)/logs
	DEF_FILE=$(ECO_TOP)/final.def IMAGE_FILE=$(abspath $(ECO_TOP))/images/final.png \
		IMAGE_LEFS="$(call sram_view,lef/$(TOP_SRAM).lef) $(ECO_SLICE)/views/$(SLICE).lef" IMAGE_RESOLUTION=2 \
		QT_QPA_PLATFORM=offscreen $(filter-out -gui,$(VIEW_CMD)) -exit flow/common/layout_image.tcl \
		> $(ECO_TOP)/logs/images.log 2>&1 || { tail -30 $(ECO_TOP)/logs/images.log; exit 1; }
	! grep -q "Failed to write image" $(ECO_TOP)/logs/images.log
	ls $(ECO_TOP)/images/*.png

# Sign-off figures of the ECO
# Sign-off runs the ECO's configurations from the copy, so --record writes
# their figures into the copy's runs/signoff.csv. This step takes the rows
# of cem_slice-eco and cem_top-eco from there into the project's file, in
# place of older ones, to be committed as release 1.1's are. The copy's file
# must have been written since the copy was made.
ECO_RECORD_NAMES = $(SLICE)-eco $(TOP)-eco
ECO_RECORD_ROWS = ^($(SLICE)-eco|$(TOP)-eco),

eco-record:
	test $(ECO_SRC)/runs/signoff.csv -nt $(ECO_SRC)/patched \
		|| { echo "eco-record: the copy's runs/signoff.csv was not written by a run"; exit 1; }
	for name in $(ECO_RECORD_NAMES); do grep -q "^$$name," $(ECO_SRC)/runs/signoff.csv \
		|| { echo "eco-record: the copy's runs/signoff.csv has no row of $$name"; exit 1; }; done
	{ head -1 runs/signoff.csv; \
	  { tail -n +2 runs/signoff.csv | grep -vE '$(ECO_RECORD_ROWS)'; grep -E '$(ECO_RECORD_ROWS)' $(ECO_SRC)/runs/signoff.csv; } \
	  | LC_ALL=C sort -t, -k1,1 -k2,2; } > runs/signoff.csv.partial
	mv runs/signoff.csv.partial runs/signoff.csv
	grep -cE '$(ECO_RECORD_ROWS)' runs/signoff.csv

# The project's own checks on the ECO's layouts, through the copy's make
# The floorplan checks and top-tracks read the placed DEF, which only a
# level built again has.
ECO_PLACED_STEPS = $(if $(filter 1,$(ECO_SLICE_IN_PLACE)),,slice-check-floorplan) \
	$(if $(filter 1,$(ECO_TOP_IN_PLACE)),,top-check-floorplan top-tracks)
ECO_OWN_STEPS = $(ECO_PLACED_STEPS) equiv equiv-fault xcheck scan-shift-slice scan-shift-top mbist-netlist-slice mbist-netlist-top \
	mbist-netlist-slice-faults mbist-netlist-top-faults merge-latency \
	flat-timing port-budgets clock-report-slice clock-report-top \
	ir-mbist-slice em-slice ir-mbist-top em-top liberty-check-fault antenna-strict-fault \
	liberty-check antenna-strict

eco-own-%: $(ECO_SRC)/patched $(ECO_BUILD)/checks.fresh
	$(ECO_CHECK_MAKE) $(ECO_CHECK_JOBS) $*

eco-own-scan-shift-slice: $(ECO_SLICE_CHAINS)
eco-own-scan-shift-top: $(ECO_SLICE_CHAINS) $(ECO_TOP_CHAINS)
eco-own-liberty-check: ECO_CHECK_JOBS = -j4
eco-own-antenna-strict: ECO_CHECK_JOBS = -j2

# Hand-off views of the strip from the ECO's layouts and the copy's sources
# Every view that can be built is built (-k). Where flat timing fails, the
# hand-off has no timing reports and no file list, and the step fails.
eco-handoff: $(ECO_SRC)/patched $(ECO_BUILD)/checks.fresh
	$(ECO_CHECK_MAKE) -j2 -k handoff
endif
