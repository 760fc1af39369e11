# Hand-off views of the strip for chip integration

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlists handoff-spef handoff-sdc \
	handoff-budgets handoff-timing handoff-scan-map handoff-scan-map-fault handoff-clean

HANDOFF_BUILD ?= build/handoff

# Routed layouts and slice views
# These folders are read and never built from here: the hand-off hashes
# their files into keys, so that it never starts a level's flow. Point them
# at another build's folders to hand off that build.
HANDOFF_SLICE_LAYOUT ?= $(SLICE_BUILD)
HANDOFF_TOP_LAYOUT ?= $(TOP_BUILD)
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE_LAYOUT)/views
HANDOFF_SLICE_LEF = $(HANDOFF_SLICE_VIEWS)/$(SLICE).lef

# Sessions and their threads
# Every session is small and runs on one thread; make -j2 runs two.
HANDOFF_THREADS ?= 1
HANDOFF_PNR_CMD = $(subst -threads $(PNR_THREADS),-threads $(HANDOFF_THREADS),$(PNR_CMD))
HANDOFF_VIEW_CMD ?= openroad -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_TIMING_CMD ?= sta -no_splash -exit

# Corners, modes and libraries
HANDOFF_CORNERS = slow fast
HANDOFF_LIB_MODES = func mbist shift
HANDOFF_SDC_MODES = func mbist shift
HANDOFF_LIBS_slow = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
HANDOFF_LIBS_fast = $(CELL_FAST_LIB) $(SRAM_FAST_LIBS)

# Extraction
# The kit's OpenRCX rules hold one extraction corner, near the nominal
# wire, and the flow platform's copy is the same file. Sign-off's timing
# extracts with them once and scales every capacitance by 1.12 at its slow
# corner and 0.88 at its fast corner, resistance unchanged. The views take
# the same two corners, maximum RC at slow and minimum RC at fast.
HANDOFF_RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_RC_SCALE_slow = $(word 2,$(RC_CORNER_SCALES))
HANDOFF_RC_SCALE_fast = $(word 6,$(RC_CORNER_SCALES))

# Pins by edge of the strip, and the layer of its supply pins
HANDOFF_EDGES = --edge north 'a_*' 'b_*' clk_core rst_core_n \
	--edge south 'eg_*' 'fw_*' \
	--edge west clk_reg rst_reg_n 'reg_*' 'mbist_*' scan_en test_mode 'scan_in*' 'scan_out*'
HANDOFF_SUPPLY_LAYER = TopMetal2

# Scan chains at the strip's ports and their longest allowed length
HANDOFF_SCAN_CHAINS = 20
HANDOFF_SCAN_MAX_LENGTH = 1250

# Shared settings of the layout sessions
HANDOFF_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)"
HANDOFF_KEYS = $(HANDOFF_BUILD)/keys

# Netlists and nominal parasitics of each level, from its routed DEF
# $(1) level, $(2) layout folder, $(3) block LEFs
define handoff_parasitics
$(HANDOFF_KEYS)/parasitics_$(1).key: FORCE
	@$$(STAMP) $$@ '$$(HANDOFF_VIEW_CMD) $$(HANDOFF_RC_RULES)' -- $(2)/final.def $(3) \
		$$(TECH_LEF) $$(CELL_LEF) $$(SRAM_LEFS) $$(HANDOFF_RC_RULES) flow/handoff/parasitics.tcl flow/handoff/names.tcl

$(HANDOFF_BUILD)/work/$(1).spef $(HANDOFF_BUILD)/netlist/$(1).v $(HANDOFF_BUILD)/netlist/$(1)_lvs.v &: \
		$(HANDOFF_KEYS)/parasitics_$(1).key
	mkdir -p $(HANDOFF_BUILD)/work $(HANDOFF_BUILD)/netlist
	$$(call run_stage,parasitics_$(1),$(HANDOFF_BUILD),$(HANDOFF_ENV) HANDOFF_DEF=$(2)/final.def \
	HANDOFF_BLOCK_LEFS="$(3)" HANDOFF_RC_RULES=$$(HANDOFF_RC_RULES) HANDOFF_SPEF=$(HANDOFF_BUILD)/work/$(1).spef \
	HANDOFF_NETLIST=$(HANDOFF_BUILD)/netlist/$(1).v HANDOFF_LVS_NETLIST=$(HANDOFF_BUILD)/netlist/$(1)_lvs.v \
	$$(HANDOFF_VIEW_CMD) flow/handoff/parasitics.tcl)

# $(1) level, $(2) corner
$(HANDOFF_BUILD)/spef/$(1)_%.spef: $(HANDOFF_BUILD)/work/$(1).spef scripts/spef_corner.py
	mkdir -p $$(@D)
	$$(call run_stage,spef_$(1)_$$*,$(HANDOFF_BUILD),$$(PYTHON) scripts/spef_corner.py \
	--spef $$< --scale $$(HANDOFF_RC_SCALE_$$*) --corner $$* --out $$@)
endef

$(eval $(call handoff_parasitics,$(SLICE),$(HANDOFF_SLICE_LAYOUT),))
$(eval $(call handoff_parasitics,$(TOP),$(HANDOFF_TOP_LAYOUT),$(HANDOFF_SLICE_LEF)))

HANDOFF_NETLISTS = $(foreach level,$(TOP) $(SLICE),$(HANDOFF_BUILD)/netlist/$(level).v $(HANDOFF_BUILD)/netlist/$(level)_lvs.v)
HANDOFF_SPEFS = $(foreach level,$(TOP) $(SLICE),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/spef/$(level)_$(corner).spef))

handoff-netlists: $(HANDOFF_NETLISTS)
handoff-spef: $(HANDOFF_SPEFS)

# Liberty of the strip, one mode and corner a session
# The strip is read flat from the hand-off netlists and parasitics of both
# levels, as flat timing reads it.
$(HANDOFF_KEYS)/liberty.key: FORCE
	@$(STAMP) $@ '$(HANDOFF_PNR_CMD) $(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast)' -- \
		$(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast) flow/handoff/liberty.tcl flow/handoff/ideal_ports.py

# $(1) mode, $(2) corner
define handoff_liberty
$(HANDOFF_BUILD)/lib/$(TOP)_$(1)_$(2).lib: $(HANDOFF_KEYS)/liberty.key \
		$(HANDOFF_BUILD)/netlist/$(TOP).v $(HANDOFF_BUILD)/netlist/$(SLICE).v \
		$(HANDOFF_BUILD)/spef/$(TOP)_$(2).spef $(HANDOFF_BUILD)/spef/$(SLICE)_$(2).spef \
		constraints/$(TOP)_$(1).sdc $(TOP_SDC)
	mkdir -p $$(@D)
	$$(call run_stage,liberty_$(1)_$(2),$(HANDOFF_BUILD),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_DESIGN=$(TOP) HANDOFF_BLOCK_DESIGN=$(SLICE) \
	HANDOFF_NETLIST=$(HANDOFF_BUILD)/netlist/$(TOP).v HANDOFF_BLOCK_NETLIST=$(HANDOFF_BUILD)/netlist/$(SLICE).v \
	HANDOFF_SPEF=$(HANDOFF_BUILD)/spef/$(TOP)_$(2).spef HANDOFF_BLOCK_SPEF=$(HANDOFF_BUILD)/spef/$(SLICE)_$(2).spef \
	HANDOFF_SDC=constraints/$(TOP)_$(1).sdc HANDOFF_LIBRARY=$(TOP)_$(1)_$(2) HANDOFF_LIB=$$@ \
	$$(HANDOFF_PNR_CMD) flow/handoff/liberty.tcl)
endef

$(foreach mode,$(HANDOFF_LIB_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(mode),$(corner)))))

HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_LIB_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/lib/$(TOP)_$(mode)_$(corner).lib))
handoff-liberty: $(HANDOFF_LIBERTY)

# LEF abstract of the strip
# Obstructions are cleared around the signal pins as in the slice's
# abstract, and the supply pins keep only their TopMetal2 straps.
$(HANDOFF_KEYS)/lef.key: FORCE
	@$(STAMP) $@ '$(HANDOFF_PNR_CMD) $(SLICE_ABSTRACT_SPACING) $(HANDOFF_EDGES) $(HANDOFF_SUPPLY_LAYER)' -- \
		$(HANDOFF_TOP_LAYOUT)/final.odb flow/handoff/abstract.tcl

$(HANDOFF_BUILD)/lef/$(TOP).lef $(HANDOFF_BUILD)/lef/$(TOP)_pins.txt &: $(HANDOFF_KEYS)/lef.key \
		flow/slice/trim_abstract.py flow/handoff/supply_pins.py flow/handoff/lef_check.py
	mkdir -p $(HANDOFF_BUILD)/lef $(HANDOFF_BUILD)/work
	$(call run_stage,lef,$(HANDOFF_BUILD),HANDOFF_DATABASE=$(HANDOFF_TOP_LAYOUT)/final.odb \
	HANDOFF_LEF=$(HANDOFF_BUILD)/work/$(TOP)_abstract.lef $(HANDOFF_PNR_CMD) flow/handoff/abstract.tcl)
	$(PYTHON) flow/slice/trim_abstract.py $(HANDOFF_BUILD)/work/$(TOP)_abstract.lef \
		$(HANDOFF_BUILD)/work/$(TOP)_trimmed.lef $(SLICE_ABSTRACT_SPACING)
	$(PYTHON) flow/handoff/supply_pins.py $(HANDOFF_BUILD)/work/$(TOP)_trimmed.lef \
		$(HANDOFF_BUILD)/work/$(TOP).lef $(HANDOFF_SUPPLY_LAYER)
	$(PYTHON) flow/handoff/lef_check.py --lef $(HANDOFF_BUILD)/work/$(TOP).lef --macro $(TOP) $(HANDOFF_EDGES) \
		--supply-layer $(HANDOFF_SUPPLY_LAYER) --out $(HANDOFF_BUILD)/lef/$(TOP)_pins.txt
	cp $(HANDOFF_BUILD)/work/$(TOP).lef $(HANDOFF_BUILD)/lef/$(TOP).lef

handoff-lef: $(HANDOFF_BUILD)/lef/$(TOP).lef

# GDS of the strip
# The top's stream already holds the slice's stream and the kit's cells and
# SRAMs, so it is copied and checked.
$(HANDOFF_KEYS)/gds.key: FORCE
	@$(STAMP) $@ '$(SLICE_CELL_GDS) $(SLICE_SRAM_GDS)' -- $(HANDOFF_TOP_LAYOUT)/final.gds \
		$(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_SLICE_LAYOUT)/final.def

$(HANDOFF_BUILD)/gds/$(TOP).gds $(HANDOFF_BUILD)/gds/$(TOP)_check.txt &: $(HANDOFF_KEYS)/gds.key flow/handoff/gds_check.py
	mkdir -p $(HANDOFF_BUILD)/gds
	$(call run_stage,gds,$(HANDOFF_BUILD),$(PYTHON) flow/handoff/gds_check.py --gds $(HANDOFF_TOP_LAYOUT)/final.gds \
	--top $(TOP) --def $(TOP)=$(HANDOFF_TOP_LAYOUT)/final.def $(SLICE)=$(HANDOFF_SLICE_LAYOUT)/final.def \
	--kit-gds $(SLICE_CELL_GDS) $(SLICE_SRAM_GDS))
	cp $(HANDOFF_BUILD)/logs/gds.log $(HANDOFF_BUILD)/gds/$(TOP)_check.txt
	cp $(HANDOFF_TOP_LAYOUT)/final.gds $(HANDOFF_BUILD)/gds/$(TOP).gds

handoff-gds: $(HANDOFF_BUILD)/gds/$(TOP).gds

# Constraints of the strip as numbers, one mode and corner a session
# $(1) mode, $(2) corner
define handoff_sdc
$(HANDOFF_BUILD)/sdc/$(TOP)_$(1)_$(2).sdc: $(HANDOFF_BUILD)/netlist/$(TOP).v $(HANDOFF_BUILD)/spef/$(TOP)_$(2).spef \
		$(HANDOFF_SLICE_VIEWS)/$(SLICE)_$(2).lib constraints/$(TOP)_$(1).sdc $(TOP_SDC) \
		flow/handoff/constraints.tcl flow/handoff/sdc_numbers.py
	mkdir -p $$(@D) $(HANDOFF_BUILD)/work
	$$(call run_stage,sdc_$(1)_$(2),$(HANDOFF_BUILD),HANDOFF_CORNER=$(2) \
	HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2)) $(HANDOFF_SLICE_VIEWS)/$(SLICE)_$(2).lib" \
	HANDOFF_NETLIST=$(HANDOFF_BUILD)/netlist/$(TOP).v HANDOFF_DESIGN=$(TOP) \
	HANDOFF_SPEF=$(HANDOFF_BUILD)/spef/$(TOP)_$(2).spef HANDOFF_SDC=constraints/$(TOP)_$(1).sdc \
	HANDOFF_OUT=$(HANDOFF_BUILD)/work/sdc_$(1)_$(2) $$(HANDOFF_TIMING_CMD) flow/handoff/constraints.tcl)
	$$(PYTHON) flow/handoff/sdc_numbers.py --sdc $(HANDOFF_BUILD)/work/sdc_$(1)_$(2).sdc \
		--arrival $(HANDOFF_BUILD)/work/sdc_$(1)_$(2).arrival.tsv \
		--reference $(HANDOFF_BUILD)/work/sdc_$(1)_$(2).reference.tsv --source constraints/$(TOP)_$(1).sdc \
		--mode $(1) --corner $(2) --out $$@
endef

$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

HANDOFF_SDCS = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/sdc/$(TOP)_$(mode)_$(corner).sdc))
handoff-sdc: $(HANDOFF_SDCS)

# Slice port budgets, from the slice's constraints of each mode as read
HANDOFF_SLICE_SDC_func = $(SLICE_SDC)
HANDOFF_SLICE_SDC_mbist = constraints/cem_slice_mbist.sdc
HANDOFF_SLICE_SDC_shift = constraints/cem_slice_shift.sdc

# $(1) mode
define handoff_slice_constraints
$(HANDOFF_BUILD)/work/budgets_$(1).sdc: $(HANDOFF_BUILD)/netlist/$(SLICE).v $(HANDOFF_SLICE_SDC_$(1)) $(SLICE_SDC) \
		flow/handoff/constraints.tcl
	mkdir -p $(HANDOFF_BUILD)/work
	$$(call run_stage,budgets_$(1),$(HANDOFF_BUILD),HANDOFF_CORNER=slow HANDOFF_LIBS="$$(HANDOFF_LIBS_slow)" \
	HANDOFF_NETLIST=$(HANDOFF_BUILD)/netlist/$(SLICE).v HANDOFF_DESIGN=$(SLICE) HANDOFF_SPEF= \
	HANDOFF_SDC=$(HANDOFF_SLICE_SDC_$(1)) HANDOFF_OUT=$(HANDOFF_BUILD)/work/budgets_$(1) \
	$$(HANDOFF_TIMING_CMD) flow/handoff/constraints.tcl)
endef

$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call handoff_slice_constraints,$(mode))))

$(HANDOFF_BUILD)/budgets/$(SLICE)_budgets.csv: $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_BUILD)/work/budgets_$(mode).sdc) \
		flow/handoff/budgets.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/budgets.py \
		$(foreach mode,$(HANDOFF_SDC_MODES),--mode $(mode) $(HANDOFF_BUILD)/work/budgets_$(mode).sdc \
		$(HANDOFF_BUILD)/work/budgets_$(mode).ports.tsv) --out $@

handoff-budgets: $(HANDOFF_BUILD)/budgets/$(SLICE)_budgets.csv

# Scan and memory BIST pin map, read from the routed netlists
HANDOFF_SCAN_MAP = $(PYTHON) flow/handoff/scan_map.py --top $(TOP) --lef $(CELL_LEF) $(SRAM_LEFS) \
	--chains $(HANDOFF_SCAN_CHAINS) --max-length $(HANDOFF_SCAN_MAX_LENGTH) \
	--interface doc/interface.rst --spec doc/spec.rst

$(HANDOFF_BUILD)/scan/$(TOP)_scan_map.json: $(HANDOFF_BUILD)/netlist/$(TOP).v $(HANDOFF_BUILD)/netlist/$(SLICE).v \
		flow/handoff/scan_map.py doc/interface.rst doc/spec.rst
	mkdir -p $(@D)
	$(call run_stage,scan_map,$(HANDOFF_BUILD),$(HANDOFF_SCAN_MAP) \
	--netlist $(HANDOFF_BUILD)/netlist/$(TOP).v $(HANDOFF_BUILD)/netlist/$(SLICE).v --out $@)
	grep -E "^scan map: (chain|every)" $(HANDOFF_BUILD)/logs/scan_map.log

handoff-scan-map: $(HANDOFF_BUILD)/scan/$(TOP)_scan_map.json

# The map must fail on a chain cut inside a slice and on a missing port
handoff-scan-map-fault: $(HANDOFF_BUILD)/netlist/$(TOP).v $(HANDOFF_BUILD)/netlist/$(SLICE).v
	mkdir -p $(HANDOFF_BUILD)/fault
	$(PYTHON) tests/scan_map_faults.py --build $(HANDOFF_BUILD)/fault \
		--netlist $(HANDOFF_BUILD)/netlist/$(TOP).v $(HANDOFF_BUILD)/netlist/$(SLICE).v -- $(HANDOFF_SCAN_MAP)

# Flat timing across both levels, its reports and an excerpt for runs/
HANDOFF_TIMING_LAYOUTS = $(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_SLICE_LAYOUT)/final.def
HANDOFF_LAYOUT_NOTE ?=

handoff-timing:
	$(MAKE) --no-print-directory flat-timing TIMING_TOP_DEF=$(HANDOFF_TOP_LAYOUT)/final.def \
		TIMING_SLICE_DEF=$(HANDOFF_SLICE_LAYOUT)/final.def TOP_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS)
	rm -rf $(HANDOFF_BUILD)/timing
	mkdir -p $(HANDOFF_BUILD)/timing
	cp -r $(TIMING_FLAT_SESSIONS) $(TIMING_BUILD)/flat_timing.txt $(HANDOFF_BUILD)/timing/
	$(PYTHON) flow/handoff/timing_excerpt.py --sessions $(TIMING_FLAT_SESSIONS) \
		--layouts $(HANDOFF_TIMING_LAYOUTS) --layout-note "$(HANDOFF_LAYOUT_NOTE)" \
		--out $(HANDOFF_BUILD)/timing/excerpt.rst

# Every view, with a list of the files and the seconds of each step
HANDOFF_VIEWS = $(HANDOFF_BUILD)/gds/$(TOP).gds $(HANDOFF_BUILD)/lef/$(TOP).lef $(HANDOFF_LIBERTY) \
	$(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_BUILD)/budgets/$(SLICE)_budgets.csv \
	$(HANDOFF_BUILD)/scan/$(TOP)_scan_map.json

handoff: $(HANDOFF_VIEWS) handoff-timing
	cd $(HANDOFF_BUILD) && find gds lef lib netlist spef sdc budgets scan timing -type f | sort \
		| xargs sha256sum > MANIFEST.sha256
	for file in $(HANDOFF_BUILD)/reports/*.seconds; do \
		printf "%-28s %5s s\n" "$$(basename $$file .seconds)" "$$(cat $$file)"; done \
		| tee $(HANDOFF_BUILD)/seconds.txt
	@echo "handoff: $$(wc -l < $(HANDOFF_BUILD)/MANIFEST.sha256) files in $(HANDOFF_BUILD), listed in MANIFEST.sha256"

handoff-clean:
	rm -rf $(HANDOFF_BUILD)
