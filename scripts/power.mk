# Power grid checks

POWER_BUILD ?= build/power
POWER_SLICE_DB ?= $(SLICE_BUILD)/final.odb
POWER_TOP_DB ?= $(TOP_BUILD)/final.odb
POWER_SEED ?= 1
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 3600
POWER_NETS = VDD VSS

# OpenROAD runs the grid, from the DEF beside each database, because the
# layout tool writes a database schema newer than OpenROAD reads
POWER_CMD = timeout $(POWER_TIMEOUT) openroad -no_splash -threads $(POWER_THREADS) -exit
POWER_PNR_CMD = timeout $(POWER_TIMEOUT) $(subst -threads $(PNR_THREADS),-threads $(POWER_THREADS),$(PNR_CMD))

# Simulator command lines of the project checks, from their make include,
# with every signal traced
POWER_SIM_BUILD = $(ACTIVITY_SIM_BUILD)
POWER_SIM_RUN = $(SCAN_SIM_RUN)

# Typical corner, as sign-off takes power and IR drop
POWER_LIBS_SLICE = $(CELL_TYP_LIB) $(SRAM_TYP_LIBS)
POWER_LIBS_TOP = $(CELL_TYP_LIB) $(call sram_view,lib/$(TOP_SRAM)_typ_1p20V_25C.lib) \
	$(POWER_BUILD)/$(TOP)/inputs/cem_slice_typ.lib
POWER_LEFS_SLICE = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
POWER_LEFS_TOP = $(TECH_LEF) $(CELL_LEF) $(call sram_view,lef/$(TOP_SRAM).lef) $(POWER_BUILD)/$(TOP)/inputs/cem_slice.lef
POWER_RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
POWER_UNSIMULATED = sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# Scopes of the dump
POWER_DUT_SCOPE = power_activity_tb/u_bench/dut
POWER_SLICES = u_slice0 u_slice1 u_slice2 u_slice3
POWER_SLICE_SCOPE = $(POWER_DUT_SCOPE)/u_slice0

POWER_SCRIPTS = scripts/power.mk scripts/power_grid.tcl scripts/power_check.py scripts/power_sram.py
POWER_VCD = $(POWER_BUILD)/activity/activity.vcd

.PHONY: power-activity ir-mbist-slice em-slice ir-mbist-top em-top power-checks

# Run one step with its log, its time, and its progress lines on the console
# $(1) step name, $(2) log, $(3) command
define power_step
	@mkdir -p $(dir $(2))
	@echo "$(1): started, log in $(2)"
	@set -o pipefail; start=$$(date +%s); \
	$(3) 2>&1 | tee $(2) | awk '/^(power|feeds|activity): |^Error|ERROR/ {print; fflush()}'; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Copies of each level's inputs
# The levels' flows may write a new database while these checks run, so the
# checks read copies, taken again whenever an input differs. The database
# stays a plain input, not a target, so that these checks never start a
# level's flow. OpenROAD reads the DEF beside it.
# $(1) level, $(2) database, $(3) further inputs
define power_inputs
POWER_$(1)_DATABASE = $(POWER_BUILD)/$(1)/inputs/$(notdir $(2))
POWER_$(1)_DEF = $(POWER_BUILD)/$(1)/inputs/$(notdir $(2:.odb=.def))

$(POWER_BUILD)/$(1)/inputs/copied: POWER_ALWAYS
	@mkdir -p $(POWER_BUILD)/$(1)/inputs
	@changed=0; \
	for file in $(2) $(2:.odb=.def) $(3); do \
	  test -s $$$$file || { echo "power: input $$$$file is missing"; exit 1; }; \
	  copy=$(POWER_BUILD)/$(1)/inputs/$$$$(basename $$$$file); \
	  if ! cmp -s $$$$file $$$$copy; then cp $$$$file $$$$copy.partial; mv $$$$copy.partial $$$$copy; changed=1; fi; \
	done; \
	if [ $$$$changed = 1 ] || [ ! -f $$@ ]; then date > $$@; echo "power: copied the inputs of $(1) from $(2)"; fi

$(POWER_BUILD)/$(1)/netlist.v: $(POWER_BUILD)/$(1)/inputs/copied scripts/write_netlist.tcl
	$$(call power_step,netlist $(1),$(POWER_BUILD)/$(1)/netlist.log,\
	NETLIST_DATABASE=$$(POWER_$(1)_DATABASE) NETLIST_FILE=$$@.partial $$(POWER_PNR_CMD) scripts/write_netlist.tcl)
	mv $$@.partial $$@
endef

POWER_ALWAYS:

$(eval $(call power_inputs,$(SLICE),$(POWER_SLICE_DB)))
$(eval $(call power_inputs,$(TOP),$(POWER_TOP_DB),$(TOP_SLICE_LEF) $(TOP_SLICE_VIEWS)/cem_slice_typ.lib))

# Activity of the first phase
# The memory BIST run of the testbench on both levels' netlists, dumped from
# the start of the first phase to the start of the second.
POWER_SIM_FILES = $(CHECKS_BUILD)/cell_models.v $(BENCH_MODELS) \
	$(POWER_BUILD)/$(SLICE)/netlist.v $(POWER_BUILD)/$(TOP)/netlist.v \
	$(BENCH_FILES) tests/power_activity_tb.sv

$(POWER_VCD): $(POWER_SIM_FILES) $(wildcard tests/cases/mbist/*.hex) scripts/power_activity.py
	rm -f $@
	POWER_SIM_BUILD='$(POWER_SIM_BUILD)' POWER_SIM_RUN='$(POWER_SIM_RUN)' \
	$(PYTHON) scripts/power_activity.py --build $(POWER_BUILD)/activity --vcd $@ \
		--seed $(POWER_SEED) --timeout $(POWER_TIMEOUT) --files $(POWER_SIM_FILES)

power-activity: $(POWER_VCD)

# SRAM clock power as the controllers drive the enables
# The timer takes an SRAM's enables as independent signals, which in memory
# BIST gives about a fifth too little: every enabled cycle there is exactly
# one read or one write. Each clock edge of every SRAM is counted here with
# the states that its pins hold at that edge.
POWER_SRAM_TABLE = $(POWER_BUILD)/activity/sram_power.tsv
POWER_SRAM_LIBS = $(SRAM_TYP_LIBS)

$(POWER_SRAM_TABLE): $(POWER_VCD) scripts/power_sram.py
	rm -f $@
	$(PYTHON) scripts/power_sram.py --vcd $(POWER_VCD) --liberty $(POWER_SRAM_LIBS) --out $@ \
		--scopes $(foreach slice,$(POWER_SLICES),$(POWER_DUT_SCOPE)/$(slice)) $(POWER_DUT_SCOPE)

# Feed points of the slice
# The top's TopMetal2 straps join the slice's TopMetal1 supply pins through
# vias, which are where the slice's current enters.
$(POWER_BUILD)/$(SLICE)/feeds.txt: $(POWER_BUILD)/$(TOP)/inputs/copied scripts/power_feeds.tcl
	$(call power_step,feeds $(SLICE),$(POWER_BUILD)/$(SLICE)/feeds.log,\
	FEED_DEF=$(POWER_$(TOP)_DEF) FEED_LEFS="$(POWER_LEFS_TOP)" FEED_INSTANCE=$(firstword $(POWER_SLICES)) \
	FEED_PIN_LAYER=TopMetal1 FEED_NETS="$(POWER_NETS)" FEED_OUT=$@ $(POWER_CMD) scripts/power_feeds.tcl)
	test -s $@

# Grid of the slice, with slice 0's activity, and each slice's power for the top
$(POWER_BUILD)/$(SLICE)/grid/ir.tsv: $(POWER_BUILD)/$(SLICE)/inputs/copied $(POWER_VCD) $(POWER_SRAM_TABLE) \
		$(POWER_BUILD)/$(SLICE)/feeds.txt $(POWER_SCRIPTS) constraints/cem_slice_mbist.sdc
	rm -f $@
	$(call power_step,grid $(SLICE),$(POWER_BUILD)/$(SLICE)/grid.log,\
	POWER_DEF=$(POWER_$(SLICE)_DEF) POWER_LEFS="$(POWER_LEFS_SLICE)" POWER_LIBS="$(POWER_LIBS_SLICE)" \
	POWER_SDC=constraints/cem_slice_mbist.sdc POWER_VCD=$(POWER_VCD) POWER_SCOPE=$(POWER_SLICE_SCOPE) \
	POWER_OUT=$(POWER_BUILD)/$(SLICE)/grid POWER_NETS="$(POWER_NETS)" \
	POWER_FEEDS=$(POWER_BUILD)/$(SLICE)/feeds.txt POWER_RCX_RULES=$(POWER_RCX_RULES) \
	POWER_UNSIMULATED="$(POWER_UNSIMULATED)" POWER_SRAM_TABLE=$(POWER_SRAM_TABLE) \
	POWER_INSTANCE_SCOPES="$(foreach slice,$(POWER_SLICES),$(slice) $(POWER_DUT_SCOPE)/$(slice))" \
	$(POWER_CMD) scripts/power_grid.tcl)
	test -s $@

# Grid of the top, with the top's activity and each slice's own power
# The top's supply pins are TopMetal2 straps along the strip. TopMetal2 is
# the kit's top metal, so the chip can join them only where they end at the
# outline, and the straps carry the strip's current along their length.
# POWER_TOP_FEED = pins feeds them over their whole length instead, as
# sign-off's own IR check does.
POWER_TOP_FEED ?= outline
$(POWER_BUILD)/$(TOP)/feed.setting: POWER_ALWAYS
	@case "$(POWER_TOP_FEED)" in outline|pins) ;; *) echo "power: POWER_TOP_FEED is outline or pins"; exit 1;; esac
	@mkdir -p $(dir $@)
	@echo "$(POWER_TOP_FEED)" | cmp -s - $@ || echo "$(POWER_TOP_FEED)" > $@

$(POWER_BUILD)/$(TOP)/grid/ir.tsv: $(POWER_BUILD)/$(TOP)/inputs/copied $(POWER_VCD) $(POWER_SRAM_TABLE) \
		$(POWER_BUILD)/$(TOP)/feed.setting \
		$(POWER_BUILD)/$(SLICE)/grid/ir.tsv $(POWER_SCRIPTS) constraints/cem_top_mbist.sdc
	rm -f $@
	$(call power_step,grid $(TOP),$(POWER_BUILD)/$(TOP)/grid.log,\
	POWER_DEF=$(POWER_$(TOP)_DEF) POWER_LEFS="$(POWER_LEFS_TOP)" POWER_LIBS="$(POWER_LIBS_TOP)" \
	POWER_SDC=constraints/cem_top_mbist.sdc POWER_VCD=$(POWER_VCD) POWER_SCOPE=$(POWER_DUT_SCOPE) \
	POWER_OUT=$(POWER_BUILD)/$(TOP)/grid POWER_NETS="$(POWER_NETS)" \
	POWER_BLOCK_POWER=$(POWER_BUILD)/$(SLICE)/grid/instance_power.tsv POWER_RCX_RULES=$(POWER_RCX_RULES) \
	POWER_OUTLINE_FEED=$(if $(filter outline,$(POWER_TOP_FEED)),1,0) \
	POWER_UNSIMULATED="$(POWER_UNSIMULATED)" POWER_SRAM_TABLE=$(POWER_SRAM_TABLE) \
	$(POWER_CMD) scripts/power_grid.tcl)
	test -s $@

# Judgements against the specification's limits
# $(1) level, $(2) its short name in the targets
define power_checks
ir-mbist-$(2): $(POWER_BUILD)/$(1)/grid/ir.tsv
	$(PYTHON) scripts/power_check.py ir --folder $(POWER_BUILD)/$(1)/grid --summary $$< \
		--limits signoff/$(1).limits.toml --level $(1)

em-$(2): $(POWER_BUILD)/$(1)/grid/ir.tsv
	$(PYTHON) scripts/power_check.py em --folder $(POWER_BUILD)/$(1)/grid --lef $(TECH_LEF) \
		--nets $(POWER_NETS) --level $(1)
endef

$(eval $(call power_checks,$(SLICE),slice))
$(eval $(call power_checks,$(TOP),top))

power-checks: ir-mbist-slice em-slice ir-mbist-top em-top
