# Flat timing, port budgets and clock reports

.PHONY: timing-views flat-timing port-budgets slice-loads clock-report-slice clock-report-top timing-reports timing-clean

TIMING_BUILD ?= build/timing
TIMING_RUN = $(PYTHON) scripts/timing.py
TIMING_TIMEOUT ?= 3600
TIMING_PATHS ?= 10
TIMING_MODES ?= func mbist shift
TIMING_CORNERS ?= slow fast

# Timer and layout reader
# Each session is one thread, so make -j4 runs four of them side by side.
# The layout reader takes four, and the two levels are read one after the
# other.
TIMING_CMD ?= sta -no_splash -exit
TIMING_VIEW_CMD ?= openroad -threads 4 -no_splash -exit

# Libraries of each corner
TIMING_LIBS_slow = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
TIMING_LIBS_fast = $(CELL_FAST_LIB) $(SRAM_FAST_LIBS)

# Constraints of each mode at both levels
TIMING_TOP_SDC_func = constraints/cem_top_func.sdc
TIMING_TOP_SDC_mbist = constraints/cem_top_mbist.sdc
TIMING_TOP_SDC_shift = constraints/cem_top_shift.sdc
TIMING_SLICE_SDC_func = $(SLICE_SDC)
TIMING_SLICE_SDC_mbist = constraints/cem_slice_mbist.sdc
TIMING_SLICE_SDC_shift = constraints/cem_slice_shift.sdc

# Slice: its routed layout, extracted as sign-off extracts it
TIMING_SLICE_DEF ?= $(SLICE_BUILD)/final.def
TIMING_SLICE_NETLIST ?= $(TIMING_BUILD)/views/$(SLICE).v
TIMING_SLICE_SPEF ?= $(TIMING_BUILD)/views/$(SLICE).spef

# Top: its routed layout, or an earlier stage by TIMING_TOP_STAGE
# Before routing its wires are estimated from placement, and before its
# clock tree its clock ports reach every clock pin at once. A netlist and
# SPEF written elsewhere drop in as TIMING_TOP_NETLIST and TIMING_TOP_SPEF.
TIMING_TOP_STAGE ?= final
TIMING_TOP_DEF ?= $(TOP_BUILD)/$(TIMING_TOP_STAGE).def
TIMING_TOP_NETLIST ?= $(TIMING_BUILD)/views/$(TOP).v
TIMING_TOP_SPEF ?= $(TIMING_BUILD)/views/$(TOP).spef
TIMING_TOP_PARASITICS ?= $(if $(filter route eco final,$(TIMING_TOP_STAGE)),extract,estimate)
TIMING_TOP_TREE ?= $(if $(filter floorplan scan pdn place,$(TIMING_TOP_STAGE)),none,built)
# Slew at the clock pins while the top has no tree: what sign-off allows
# a built tree's clock pins
TIMING_IDEAL_CLOCK_SLEW ?= 0.15

# Write a level's netlist and parasitics from its DEF
# The layouts and views come from the levels' own flows. They are hashed
# into a key rather than named as prerequisites, so that these reports
# never start a level's flow.
# $(1) level, $(2) DEF, $(3) parasitics, $(4) block LEFs, $(5) block Liberty
define timing_views
$(TIMING_BUILD)/views/$(1).key: FORCE
	@mkdir -p $(TIMING_BUILD)/views
	@$$(STAMP) $$@ '$(3) $$(TIMING_VIEW_CMD) $$(TECH_LEF) $$(CELL_LEF) $$(SRAM_LEFS) $$(CELL_SLOW_LIB) $$(SRAM_SLOW_LIBS)' \
		-- $(2) $(4) $(5) scripts/timing_views.tcl

$(TIMING_BUILD)/views/$(1).v $(TIMING_BUILD)/views/$(1).spef &: $(TIMING_BUILD)/views/$(1).key scripts/timing.py
	$$(TIMING_RUN) session --name views_$(1) --log $(TIMING_BUILD)/logs/views_$(1).log \
		--timeout $$(TIMING_TIMEOUT) --inputs $(2) $(4) $(5) \
		--outputs $(TIMING_BUILD)/views/$(1).v $(TIMING_BUILD)/views/$(1).spef \
		--progress '^views:' --done '^views: done$$$$' -- \
		env VIEW_DEF=$(2) VIEW_PARASITICS=$(3) VIEW_BLOCK_LEFS="$(4)" VIEW_BLOCK_LIBS="$(5)" \
		VIEW_NETLIST=$(TIMING_BUILD)/views/$(1).v VIEW_SPEF=$(TIMING_BUILD)/views/$(1).spef \
		$$(TIMING_VIEW_CMD) scripts/timing_views.tcl
endef

$(eval $(call timing_views,$(SLICE),$(TIMING_SLICE_DEF),extract,,))
$(eval $(call timing_views,$(TOP),$(TIMING_TOP_DEF),$(TIMING_TOP_PARASITICS),$(TOP_SLICE_LEF),$(TOP_SLICE_SLOW_LIB)))
$(TIMING_BUILD)/views/$(TOP).v: | $(TIMING_BUILD)/views/$(SLICE).v

# RC corners of each level, as sign-off takes them
# Sign-off extracts once with the kit's rules, the same extraction as above,
# and writes each corner's SPEF with the capacitance unit scaled: 1.12 pF at
# the slow corner (maximum) and 0.88 pF at the fast one (minimum).
# Resistance stays nominal there, so it stays nominal here too.
TIMING_CAP_SCALE_slow ?= 1.12
TIMING_CAP_SCALE_fast ?= 0.88
TIMING_CAP_SCALE_typ ?= 1.0

# $(1) level, $(2) its nominal SPEF, $(3) corner, $(4) design
define timing_corner_spef
TIMING_$(1)_SPEF_$(3) ?= $(TIMING_BUILD)/views/$(4)_$(3).spef
$$(TIMING_$(1)_SPEF_$(3)): $(2) scripts/timing.py
	$$(TIMING_RUN) corner-spef --source $(2) --out $$@ --cap-scale $$(TIMING_CAP_SCALE_$(3))
endef

$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_corner_spef,SLICE,$(TIMING_SLICE_SPEF),$(corner),$(SLICE)))\
	$(eval $(call timing_corner_spef,TOP,$(TIMING_TOP_SPEF),$(corner),$(TOP))))

timing-views: $(TIMING_SLICE_NETLIST) $(TIMING_TOP_NETLIST) \
	$(foreach corner,$(TIMING_CORNERS),$(TIMING_SLICE_SPEF_$(corner)) $(TIMING_TOP_SPEF_$(corner)))

# Time one level, mode and corner in a session of its own
# $(1) level (slice or flat), $(2) mode, $(3) corner
TIMING_INPUTS_slice = $(TIMING_SLICE_NETLIST) $(TIMING_SLICE_SPEF_$(1))
TIMING_INPUTS_flat = $(TIMING_INPUTS_slice) $(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF_$(1))

define timing_session
$(TIMING_BUILD)/$(1)/$(2)_$(3)/summary.txt: $$(call TIMING_INPUTS_$(1),$(3)) $(TIMING_TOP_SDC_$(2)) $(TIMING_SLICE_SDC_$(2)) \
		$(wildcard constraints/*.sdc) scripts/timing_session.tcl scripts/timing.py
	$$(TIMING_RUN) session --name $(1)_$(2)_$(3) --log $(TIMING_BUILD)/logs/$(1)_$(2)_$(3).log \
		--timeout $$(TIMING_TIMEOUT) --inputs $$(call TIMING_INPUTS_$(1),$(3)) $$(TIMING_LIBS_$(3)) \
		--outputs $$@ -- \
		env TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$$(@D) \
		TIMING_PATHS=$$(TIMING_PATHS) TIMING_LIBS="$$(TIMING_LIBS_$(3))" \
		TIMING_SLICE_DESIGN=$(SLICE) TIMING_SLICE_NETLIST=$$(TIMING_SLICE_NETLIST) TIMING_SLICE_SPEF=$$(TIMING_SLICE_SPEF_$(3)) \
		TIMING_SLICE_SDC=$(TIMING_SLICE_SDC_$(2)) \
		TIMING_TOP_DESIGN=$(TOP) TIMING_TOP_NETLIST=$$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$$(TIMING_TOP_SPEF_$(3)) \
		TIMING_TOP_TREE=$$(TIMING_TOP_TREE) TIMING_IDEAL_CLOCK_SLEW=$$(TIMING_IDEAL_CLOCK_SLEW) \
		TIMING_SDC=$(if $(filter flat,$(1)),$(TIMING_TOP_SDC_$(2)),$(TIMING_SLICE_SDC_$(2))) \
		$$(TIMING_CMD) scripts/timing_session.tcl
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	$(eval $(call timing_session,flat,$(mode),$(corner)))$(eval $(call timing_session,slice,$(mode),$(corner)))))

TIMING_FLAT_SESSIONS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_BUILD)/flat/$(mode)_$(corner)))
TIMING_SLICE_SESSIONS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_BUILD)/slice/$(mode)_$(corner)))

TIMING_FLAT_SUMMARIES = $(addsuffix /summary.txt,$(TIMING_FLAT_SESSIONS))
TIMING_SLICE_SUMMARIES = $(addsuffix /summary.txt,$(TIMING_SLICE_SESSIONS))

# Report flat timing of every mode and corner
TIMING_FLAT_REPORT = $(TIMING_RUN) flat --sessions $(TIMING_FLAT_SESSIONS) --out $(TIMING_BUILD)/flat_timing.txt

flat-timing: $(TIMING_FLAT_SUMMARIES)
	$(TIMING_FLAT_REPORT)

# Hold the slice port budgets to the flat strip
# Each budget is derived from the top's worst need over the four places, with
# a margin kept for the next top's layout, and is at least the share that
# the slice's sign-off settings give.
TIMING_BUDGET_MARGIN ?= 0.2
# The slice's port delays stand in the file that its configurations include
TIMING_BUDGET_LIMITS ?= signoff/$(SLICE).common.toml
TIMING_BUDGET_REPORT = $(TIMING_RUN) budgets --flat $(TIMING_FLAT_SESSIONS) --slice $(TIMING_SLICE_SESSIONS) \
	--limits $(TIMING_BUDGET_LIMITS) --margin $(TIMING_BUDGET_MARGIN) --out $(TIMING_BUILD)/port_budgets.txt

port-budgets: $(TIMING_FLAT_SUMMARIES) $(TIMING_SLICE_SUMMARIES)
	$(TIMING_BUDGET_REPORT)

# Hold the slice's output loads to the top's wires
# The top is read with the slice's timing view at the slow corner, as
# sign-off's electrical check reads it, and each slice output's net is
# measured. The slice's constraints of the functional mode give the loads.
TIMING_LOADS_LIBS = $(TIMING_LIBS_slow) $(TOP_SLICE_SLOW_LIB)
TIMING_LOADS = $(TIMING_BUILD)/loads/loads.tsv
TIMING_LOADS_SLICE_SESSION = $(TIMING_BUILD)/slice/func_slow

# The slice's view is checked as an input, not named as a prerequisite, so
# that this report never starts the slice's flow.
$(TIMING_LOADS): $(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF_slow) scripts/timing_loads.tcl scripts/timing.py
	$(TIMING_RUN) session --name loads --log $(TIMING_BUILD)/logs/loads.log --timeout $(TIMING_TIMEOUT) \
		--inputs $(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF_slow) $(TIMING_LOADS_LIBS) --outputs $@ \
		--progress '^loads:' --done '^loads: done' -- \
		env LOADS_LIBS="$(TIMING_LOADS_LIBS)" LOADS_TOP_NETLIST=$(TIMING_TOP_NETLIST) LOADS_TOP_DESIGN=$(TOP) \
		LOADS_TOP_SPEF=$(TIMING_TOP_SPEF_slow) LOADS_SLICE_DESIGN=$(SLICE) LOADS_OUT=$@ \
		$(TIMING_CMD) scripts/timing_loads.tcl

TIMING_LOAD_REPORT = $(TIMING_RUN) loads --loads $(TIMING_LOADS) --slice $(TIMING_LOADS_SLICE_SESSION) \
	--out $(TIMING_BUILD)/slice_loads.txt

slice-loads: $(TIMING_LOADS) $(TIMING_LOADS_SLICE_SESSION)/summary.txt
	$(TIMING_LOAD_REPORT)

# Report each level's clocks and utilization
TIMING_SLICE_CLOCK_REPORT = $(TIMING_RUN) clocks --level slice --sessions $(TIMING_SLICE_SESSIONS) \
	--out $(TIMING_BUILD)/clock_report_slice.txt -- \
	$(PYTHON) scripts/check_floorplan.py --level slice --settings flow/slice/slice.mk \
	--limits signoff/cem_slice.limits.toml --def $(TIMING_SLICE_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
TIMING_TOP_CLOCK_REPORT = $(TIMING_RUN) clocks --level top --sessions $(TIMING_FLAT_SESSIONS) \
	--out $(TIMING_BUILD)/clock_report_top.txt -- \
	$(PYTHON) scripts/check_floorplan.py --level top --settings $(TOP_FLOW)/top.mk \
	--limits signoff/cem_top.limits.toml --def $(TIMING_TOP_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(TOP_BLOCK_LEFS)

clock-report-slice: $(TIMING_SLICE_SUMMARIES)
	$(TIMING_SLICE_CLOCK_REPORT)

clock-report-top: $(TIMING_FLAT_SUMMARIES)
	$(TIMING_TOP_CLOCK_REPORT)

# Run every report, each one even when another fails
timing-reports: $(TIMING_FLAT_SUMMARIES) $(TIMING_SLICE_SUMMARIES) $(TIMING_LOADS)
	status=0; \
	$(TIMING_FLAT_REPORT) || status=1; \
	$(TIMING_BUDGET_REPORT) || status=1; \
	$(TIMING_LOAD_REPORT) || status=1; \
	$(TIMING_SLICE_CLOCK_REPORT) || status=1; \
	$(TIMING_TOP_CLOCK_REPORT) || status=1; \
	exit $$status

timing-clean:
	rm -rf $(TIMING_BUILD)
