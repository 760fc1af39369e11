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

$(eval $(call routed_netlist,$(SLICE),$(SLICE_BUILD)/route.odb))

scan-shift-slice: $(CHECKS_BUILD)/$(SLICE)/route.v
	$(MAKE) -s scan-shift SCAN_TOP=$(SLICE) SCAN_NETLIST=$< SCAN_REPORT=$(SLICE_BUILD)/reports/scan_chains.txt
