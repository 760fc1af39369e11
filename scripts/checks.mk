# Project checks

CHECKS_BUILD ?= build/checks
include tools/checks.mk

.PHONY: xcheck scan-shift scan-shift-slice

# Four-state run of the top
# The kit's SRAM models stand in for the macros, in their functional form.
XCHECK_SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
XCHECK_SOURCES = tb/models/sg13g2_slgcp_1.sv $(XCHECK_SRAM_MODELS) \
	$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/cem_top.json"))["files"]))') \
	tests/xcheck_tb.sv
XCHECK_SEED ?= 1
XCHECK_PLUSARGS ?=
XCHECK_MIN_PACKETS ?= 1

xcheck:
	$(PYTHON) scripts/xcheck.py --build $(CHECKS_BUILD)/xcheck --seed $(XCHECK_SEED) \
		--plusargs "$(XCHECK_PLUSARGS)" --min-packets $(XCHECK_MIN_PACKETS) --files $(XCHECK_SOURCES)

# Cell models for netlist simulation, made from the typical Liberty
# The scan clock gate has no function in the Liberty, so its own model
# comes from the testbench models.
$(CHECKS_BUILD)/cell_models.v: $(CELL_TYP_LIB)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.partial" > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	mv $@.partial $@

SCAN_MODELS = $(CHECKS_BUILD)/cell_models.v tb/models/sg13g2_slgcp_1.sv $(XCHECK_SRAM_MODELS)

# Scan shift through every chain of one netlist
SCAN_TOP ?= $(SLICE)
SCAN_NETLIST ?= $(CHECKS_BUILD)/$(SLICE)/route.v
SCAN_REPORT ?= $(SLICE_BUILD)/reports/scan_chains.txt
SCAN_BUILD ?= $(CHECKS_BUILD)/scan_shift_$(SCAN_TOP)
SCAN_OPTIONS ?=
SCAN_LEVEL_MODELS ?=

scan-shift: $(CHECKS_BUILD)/cell_models.v
	$(PYTHON) scripts/scan_shift.py --top $(SCAN_TOP) --netlist $(SCAN_NETLIST) --chains $(SCAN_REPORT) \
		--build $(SCAN_BUILD) $(SCAN_OPTIONS) --models $(SCAN_MODELS) $(SCAN_LEVEL_MODELS)

# Netlist of a routed level, without fill and supplies
# $(1) level, $(2) routed database
define routed_netlist
$(CHECKS_BUILD)/$(1)/route.v: $(2) scripts/write_netlist.tcl
	mkdir -p $$(dir $$@)
	NETLIST_DATABASE=$(2) NETLIST_FILE=$$@.partial $$(PNR_CMD) scripts/write_netlist.tcl > $$@.log 2>&1 \
		|| { tail -20 $$@.log; exit 1; }
	mv $$@.partial $$@
endef

# Routed database and chain report of the slice's shift, which a layout
# without a route stage (the ECO's) gives as its final database
SCAN_SLICE_DATABASE ?= $(SLICE_BUILD)/route.odb
SCAN_SLICE_REPORT ?= $(SLICE_BUILD)/reports/scan_chains.txt

$(eval $(call routed_netlist,$(SLICE),$(SCAN_SLICE_DATABASE)))

scan-shift-slice: $(CHECKS_BUILD)/$(SLICE)/route.v
	$(MAKE) -s scan-shift SCAN_TOP=$(SLICE) SCAN_NETLIST=$< SCAN_REPORT=$(SCAN_SLICE_REPORT)

# Strict antenna check of each level's whole layout
# The sign-off command's antenna check sees a hardened slice at the top only
# through its abstract, so a wire across a slice edge is judged in no
# layout. This check runs a strict copy of the kit's antenna deck on each
# level's GDS, slices included, in which a diode protects a gate only on
# the layers that join it to the gate, and fails on a ratio over 110% of
# the rule's limit (220 against 200 on metal). The strict copy is made
# at run time from the kit's deck.
ANTENNA_BUILD ?= build/antenna
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_KIT_RULES = $(dir $(ANTENNA_KIT_DECK))sg13g2_tech_default.json
ANTENNA_DECK = $(ANTENNA_BUILD)/strict.drc
ANTENNA_RULES = $(ANTENNA_BUILD)/report_rules.json
ANTENNA_REPORT_SHARE ?= 0.5
ANTENNA_ALLOWANCE ?= 1.10
ANTENNA_TIMEOUT ?= 7200
# The deck's net evaluation runs on one core whatever the thread count
ANTENNA_THREADS ?= 1
ANTENNA_KLAYOUT ?= klayout
ANTENNA_SCRIPT = scripts/antenna_strict.py

.PHONY: antenna-strict antenna-strict-slice antenna-strict-top antenna-strict-fault ANTENNA_ALWAYS

# The deck and the rule values of its runs, which report the cumulative
# ratios from half their limits, so that a passing layout shows its margin.
# Both keep their time while their text is unchanged.
$(ANTENNA_DECK) $(ANTENNA_RULES) &: $(ANTENNA_KIT_DECK) $(ANTENNA_KIT_RULES) $(ANTENNA_SCRIPT)
	$(PYTHON) $(ANTENNA_SCRIPT) deck --kit-deck $(ANTENNA_KIT_DECK) --out $(ANTENNA_DECK) \
		--kit-rules $(ANTENNA_KIT_RULES) --rules-out $(ANTENNA_RULES) --report-share $(ANTENNA_REPORT_SHARE)

# Copies of a level's layout and DEFs, each taken again only when it
# differs, so that a level's flow can write a new layout while the deck
# runs, and the deck runs again only on a new GDS. The layouts stay plain
# inputs, so that this check never starts a level's flow.
# $(1) level, $(2) short name, $(3) source:copy pairs, $(4) LEFs, $(5) blocks as MASTER=DEF
define antenna_level
$(ANTENNA_BUILD)/$(1)/copied: ANTENNA_ALWAYS
	@mkdir -p $(ANTENNA_BUILD)/$(1)
	@for pair in $(3); do \
	  file=$$$${pair%%:*}; copy=$(ANTENNA_BUILD)/$(1)/$$$${pair#*:}; \
	  test -s $$$$file || { echo "antenna: input $$$$file is missing"; exit 1; }; \
	  if ! cmp -s $$$$file $$$$copy; then \
	    cp $$$$file $$$$copy.partial; mv $$$$copy.partial $$$$copy; echo "antenna: copied $$$$file"; \
	  fi; \
	done; \
	touch $$@

$(ANTENNA_BUILD)/$(1)/$(1).gds: $(ANTENNA_BUILD)/$(1)/copied
	@:

$(ANTENNA_BUILD)/$(1)/strict.lyrdb: $(ANTENNA_BUILD)/$(1)/$(1).gds $(ANTENNA_DECK) $(ANTENNA_RULES)
	$(PYTHON) $(ANTENNA_SCRIPT) run --deck $(ANTENNA_DECK) --rules $(ANTENNA_RULES) --gds $$< --level $(1) \
		--report $$@ --log $(ANTENNA_BUILD)/$(1)/strict.log --seconds $(ANTENNA_BUILD)/$(1)/seconds \
		--klayout $(ANTENNA_KLAYOUT) --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

antenna-strict-$(2): $(ANTENNA_BUILD)/$(1)/strict.lyrdb
	$(PYTHON) $(ANTENNA_SCRIPT) check --report $$< --level $(1) --rules $(ANTENNA_KIT_RULES) --allowance $(ANTENNA_ALLOWANCE) \
		--def $(ANTENNA_BUILD)/$(1)/$(1).def --lef $(4) $(if $(5),--block $(5))
endef

$(eval $(call antenna_level,$(SLICE),slice,\
	$(SLICE_BUILD)/final.gds:$(SLICE).gds $(SLICE_BUILD)/final.def:$(SLICE).def,\
	$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)))
$(eval $(call antenna_level,$(TOP),top,\
	$(TOP_BUILD)/final.gds:$(TOP).gds $(TOP_BUILD)/final.def:$(TOP).def $(SLICE_BUILD)/final.def:$(SLICE).def,\
	$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TOP_SLICE_LEF),$(SLICE)=$(ANTENNA_BUILD)/$(TOP)/$(SLICE).def))

antenna-strict: antenna-strict-slice antenna-strict-top

# The same deck on a drawn layout with long wires on bare gates, which
# must fail, and runs that can't finish: a missing layout or cell, a
# time-out and a missing report
antenna-strict-fault: $(ANTENNA_DECK) $(ANTENNA_RULES)
	$(PYTHON) tests/antenna_faults.py --build $(ANTENNA_BUILD)/fault --deck $(ANTENNA_DECK) \
		--run-rules $(ANTENNA_RULES) --rules $(ANTENNA_KIT_RULES) --klayout $(ANTENNA_KLAYOUT) \
		--allowance $(ANTENNA_ALLOWANCE)
