# Equivalence of the routed netlists with the RTL

EQUIV_BUILD ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 300
EQUIV_SCRIPT = tools/equivalence.py
EQUIV_REF_CMD = gatesyn ref --threads $(EQUIV_THREADS)
EQUIV_NETLIST_CMD = laypnr -threads $(EQUIV_THREADS) -no_splash -exit

# The scan outputs come from the chains stitched in the layout, while the RTL
# ties them low, so they are left out of both designs. At the top this also
# leaves out the slices' chain ends, which the scan shift run covers.
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CONSTANTS = scan_en=0 test_mode=0

# Slice
EQUIV_cem_slice_DATABASE ?= $(SLICE_BUILD)/final.odb
EQUIV_cem_slice_SYNTH ?= $(SLICE_BUILD)/synth.v
EQUIV_cem_slice_RTL = $(SLICE_RTL)
EQUIV_cem_slice_INCLUDES = $(SLICE_INCLUDES)
EQUIV_cem_slice_LIBS = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
EQUIV_cem_slice_CLOCKS = clk_core
EQUIV_cem_slice_OPTIONS =

# Top, its slices as boxes
# The slices come from their timing view, as the top's synthesis reads them,
# and are compared at their pins. The control rule gives no answer with two
# clocks and free registers, so it is off here. Glitches on clocks and resets
# and the crossings between clk_core and clk_reg are then unchecked.
EQUIV_cem_top_DATABASE ?= $(TOP_BUILD)/final.odb
EQUIV_cem_top_SYNTH ?= $(TOP_BUILD)/synth.v
EQUIV_cem_top_RTL = $(TOP_RTL)
EQUIV_cem_top_INCLUDES = $(TOP_INCLUDES)
EQUIV_cem_top_LIBS = $(TOP_SLOW_LIBS)
EQUIV_cem_top_CLOCKS = clk_core clk_reg
EQUIV_cem_top_OPTIONS = --control-rule-off

# Changed cell of the check that must fail: the first by name one register
# stage from the ports each way, unless given
EQUIV_FAULT_CELL ?= sg13g2_and2_1
EQUIV_FAULT_TO ?= sg13g2_or2_1
EQUIV_FAULT_INSTANCE ?=

.PHONY: equiv equiv-slice equiv-top equiv-fault equiv-fault-slice equiv-fault-top equiv-clean

# Reference, stages and job file of one check
# $(1) level, $(2) folder
define equiv_folder
$(2)/in/ref.v: $$(EQUIV_$(1)_RTL) $$(EQUIV_$(1)_LIBS) tools/equiv.mk FORCE
	mkdir -p $$(dir $$@)
	$$(EQUIV_REF_CMD) --top $(1) $$(addprefix --lib ,$$(EQUIV_$(1)_LIBS)) \
		$$(addprefix --remove-port ,$$(EQUIV_REMOVED_PORTS)) $$(addprefix -I ,$$(EQUIV_$(1)_INCLUDES)) \
		--findings $(2)/in/findings.txt -o $$@ $$(EQUIV_$(1)_RTL) > $(2)/ref.log 2>&1 \
		|| { tail -20 $(2)/ref.log; exit 1; }
	test -f $$@.boxes

# Copy the stages of the level's own synthesis, which guide the search
$(2)/in/stages/hints.lec: $$(EQUIV_$(1)_SYNTH)
	test -f $$(dir $$<)reports/synth/stages/hints.lec || { echo "equiv: synthesis wrote no stages for $(1)"; exit 1; }
	rm -rf $(2)/in/stages
	mkdir -p $(2)/in
	cp -r $$(dir $$<)reports/synth/stages $(2)/in/stages

$(2)/job.yaml: $(2)/in/ref.v $(2)/in/net.v $(2)/in/stages/hints.lec $$(EQUIV_SCRIPT) tools/equiv.mk FORCE
	$$(PYTHON) $$(EQUIV_SCRIPT) job --output $$@ --top $(1) --liberty $$(EQUIV_$(1)_LIBS) \
		--clock $$(EQUIV_$(1)_CLOCKS) --constant $$(EQUIV_CONSTANTS) $$(EQUIV_$(1)_OPTIONS) \
		--threads $$(EQUIV_THREADS) --budget $$(EQUIV_BUDGET_S)
endef

# $(1) level, $(2) target suffix
define equiv_level
# Write the netlist routed after the ECO, without fill and supplies
$(EQUIV_BUILD)/$(1)/final.v: $$(EQUIV_$(1)_DATABASE) scripts/write_netlist.tcl
	mkdir -p $$(dir $$@)
	NETLIST_DATABASE=$$< NETLIST_FILE=$$@.partial $$(EQUIV_NETLIST_CMD) scripts/write_netlist.tcl > $$@.log 2>&1 \
		|| { tail -20 $$@.log; exit 1; }
	mv $$@.partial $$@

# Copy it without the removed ports
$(EQUIV_BUILD)/$(1)/in/net.v: $(EQUIV_BUILD)/$(1)/final.v $$(EQUIV_SCRIPT)
	mkdir -p $$(dir $$@)
	$$(PYTHON) $$(EQUIV_SCRIPT) netlist --input $$< --output $$@ --top $(1) --remove-port $$(EQUIV_REMOVED_PORTS)

$(call equiv_folder,$(1),$(EQUIV_BUILD)/$(1))

equiv-$(2): $(EQUIV_BUILD)/$(1)/job.yaml
	$$(PYTHON) $$(EQUIV_SCRIPT) run --folder $(EQUIV_BUILD)/$(1) --command "$$(EQUIV_CMD)" --name $(1) \
		--budget $$(EQUIV_BUDGET_S)

# Change one cell in a further copy, on which the same check must fail
$(EQUIV_BUILD)/$(1)_fault/in/net.v: $(EQUIV_BUILD)/$(1)/in/net.v $$(EQUIV_SCRIPT)
	mkdir -p $$(dir $$@)
	$$(PYTHON) $$(EQUIV_SCRIPT) fault --input $$< --output $$@ --cell $$(EQUIV_FAULT_CELL) --to $$(EQUIV_FAULT_TO) \
		$$(if $$(EQUIV_FAULT_INSTANCE),--instance $$(EQUIV_FAULT_INSTANCE))

$(call equiv_folder,$(1),$(EQUIV_BUILD)/$(1)_fault)

equiv-fault-$(2): $(EQUIV_BUILD)/$(1)_fault/job.yaml
	$$(PYTHON) $$(EQUIV_SCRIPT) run --folder $(EQUIV_BUILD)/$(1)_fault --command "$$(EQUIV_CMD)" --name $(1)_fault \
		--expect different --budget $$(EQUIV_BUDGET_S)
endef

$(eval $(call equiv_level,cem_slice,slice))
$(eval $(call equiv_level,cem_top,top))

equiv: equiv-slice equiv-top

equiv-fault: equiv-fault-slice equiv-fault-top

equiv-clean:
	rm -rf $(EQUIV_BUILD)/cem_slice $(EQUIV_BUILD)/cem_top $(EQUIV_BUILD)/cem_slice_fault $(EQUIV_BUILD)/cem_top_fault
