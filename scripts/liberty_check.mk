# Strip Liberty against flat timing at the strip's ports

.PHONY: liberty-check liberty-check-fault liberty-check-clean

LIBERTY_CHECK_BUILD ?= build/liberty_check
LIBERTY_CHECK_RUN = $(PYTHON) scripts/liberty_check.py
LIBERTY_CHECK_MODES ?= func mbist shift
LIBERTY_CHECK_CORNERS ?= slow fast
LIBERTY_CHECK_WRAPPER_DESIGN = $(TOP)_boundary

# How far the view may be optimistic at a port
# The view's arcs are tables, looked up at the slews that the hand-off
# constraints' drivers and loads give, where the flat strip times each cell
# on its own wires. Interpolation and the port drivers leave about 10 ps
# either way. 20 ps is under half of the specification's hold uncertainty
# of 50 ps, so a view within it still leaves the chip most of that margin.
LIBERTY_CHECK_TOLERANCE ?= 0.020

# The view of each mode
LIBERTY_CHECK_VIEW_MODE_func ?= func
LIBERTY_CHECK_VIEW_MODE_mbist ?= mbist
LIBERTY_CHECK_VIEW_MODE_shift ?= shift
LIBERTY_CHECK_VIEW = $(HANDOFF_BUILD)/lib/$(TOP)_$(LIBERTY_CHECK_VIEW_MODE_$(1))_$(2).lib

# The view's session reads the cells of its drivers
LIBERTY_CHECK_CELL_LIB_slow = $(CELL_SLOW_LIB)
LIBERTY_CHECK_CELL_LIB_fast = $(CELL_FAST_LIB)

# Netlist that holds one instance of the view
$(LIBERTY_CHECK_BUILD)/$(TOP)_boundary.v: $(call LIBERTY_CHECK_VIEW,func,slow) scripts/liberty_check.py
	mkdir -p $(@D)
	$(LIBERTY_CHECK_RUN) wrapper --lib $< --cell $(TOP) --design $(LIBERTY_CHECK_WRAPPER_DESIGN) --out $@

# The view, or the flat strip, of one mode and corner in a session of its own
# The flat strip is the layout that flat timing reads, with the same
# netlists and parasitics. Both take the hand-off constraints.
# $(1) mode, $(2) corner, $(3) view folder, $(4) view Liberty
define liberty_check_view
$(3)/boundary.tsv: $(4) $(LIBERTY_CHECK_BUILD)/$(TOP)_boundary.v $(HANDOFF_BUILD)/sdc/$(TOP)_$(1)_$(2).sdc \
		scripts/boundary_session.tcl scripts/timing.py
	$$(TIMING_RUN) session --name view_$(1)_$(2) --log $(3)/session.log --timeout $$(TIMING_TIMEOUT) \
		--inputs $(4) $$(LIBERTY_CHECK_CELL_LIB_$(2)) --outputs $$@ --progress '^boundary' --done '^boundary .*: done' -- \
		env BOUNDARY_LEVEL=view BOUNDARY_MODE=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_OUT=$(3) BOUNDARY_STRIP=$(TOP) \
		BOUNDARY_LIBS="$$(LIBERTY_CHECK_CELL_LIB_$(2))" BOUNDARY_VIEW=$(4) \
		BOUNDARY_WRAPPER=$(LIBERTY_CHECK_BUILD)/$(TOP)_boundary.v BOUNDARY_WRAPPER_DESIGN=$(LIBERTY_CHECK_WRAPPER_DESIGN) \
		BOUNDARY_SDC=$(HANDOFF_BUILD)/sdc/$(TOP)_$(1)_$(2).sdc \
		$$(TIMING_CMD) scripts/boundary_session.tcl
endef

define liberty_check_flat
$(LIBERTY_CHECK_BUILD)/flat/$(1)_$(2)/boundary.tsv: $$(call TIMING_INPUTS_flat,$(2)) $(HANDOFF_BUILD)/sdc/$(TOP)_$(1)_$(2).sdc \
		scripts/boundary_session.tcl scripts/timing.py
	$$(TIMING_RUN) session --name flat_$(1)_$(2) --log $(LIBERTY_CHECK_BUILD)/flat/$(1)_$(2)/session.log \
		--timeout $$(TIMING_TIMEOUT) --inputs $$(call TIMING_INPUTS_flat,$(2)) $$(TIMING_LIBS_$(2)) --outputs $$@ \
		--progress '^boundary' --done '^boundary .*: done' -- \
		env BOUNDARY_LEVEL=flat BOUNDARY_MODE=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_OUT=$(LIBERTY_CHECK_BUILD)/flat/$(1)_$(2) \
		BOUNDARY_STRIP=$(TOP) BOUNDARY_LIBS="$$(TIMING_LIBS_$(2))" BOUNDARY_SLICE_DESIGN=$(SLICE) \
		BOUNDARY_SLICE_NETLIST=$$(TIMING_SLICE_NETLIST) BOUNDARY_SLICE_SPEF=$$(TIMING_SLICE_SPEF_$(2)) \
		BOUNDARY_TOP_NETLIST=$$(TIMING_TOP_NETLIST) BOUNDARY_TOP_SPEF=$$(TIMING_TOP_SPEF_$(2)) \
		BOUNDARY_SDC=$(HANDOFF_BUILD)/sdc/$(TOP)_$(1)_$(2).sdc \
		$$(TIMING_CMD) scripts/boundary_session.tcl
endef

LIBERTY_CHECK_SESSIONS = $(foreach mode,$(LIBERTY_CHECK_MODES),$(foreach corner,$(LIBERTY_CHECK_CORNERS),$(mode)_$(corner)))
$(foreach mode,$(LIBERTY_CHECK_MODES),$(foreach corner,$(LIBERTY_CHECK_CORNERS),\
	$(eval $(call liberty_check_view,$(mode),$(corner),$(LIBERTY_CHECK_BUILD)/view/$(mode)_$(corner),$(call LIBERTY_CHECK_VIEW,$(mode),$(corner))))\
	$(eval $(call liberty_check_flat,$(mode),$(corner)))))

LIBERTY_CHECK_VIEW_REPORTS = $(foreach session,$(LIBERTY_CHECK_SESSIONS),$(LIBERTY_CHECK_BUILD)/view/$(session)/boundary.tsv)
LIBERTY_CHECK_FLAT_REPORTS = $(foreach session,$(LIBERTY_CHECK_SESSIONS),$(LIBERTY_CHECK_BUILD)/flat/$(session)/boundary.tsv)

# The view and the flat strip must come from the same layouts
LIBERTY_CHECK_SAME_LAYOUTS = cmp -s $(HANDOFF_TOP_LAYOUT)/final.def $(TIMING_TOP_DEF) \
	|| { echo "liberty check: FAIL, the view's top layout is not $(TIMING_TOP_DEF)"; exit 1; }; \
	cmp -s $(HANDOFF_SLICE_LAYOUT)/final.def $(TIMING_SLICE_DEF) \
	|| { echo "liberty check: FAIL, the view's slice layout is not $(TIMING_SLICE_DEF)"; exit 1; }

liberty-check: $(LIBERTY_CHECK_VIEW_REPORTS) $(LIBERTY_CHECK_FLAT_REPORTS)
	$(LIBERTY_CHECK_SAME_LAYOUTS)
	$(LIBERTY_CHECK_RUN) compare --session $(LIBERTY_CHECK_SESSIONS) \
		--view $(dir $(LIBERTY_CHECK_VIEW_REPORTS)) --flat $(dir $(LIBERTY_CHECK_FLAT_REPORTS)) \
		--tolerance $(LIBERTY_CHECK_TOLERANCE) --out $(LIBERTY_CHECK_BUILD)/liberty_check.txt

# The check must fail on a view whose clock-to-output arc of one output was
# shortened by 0.1 ns, at the functional mode's slow corner
LIBERTY_CHECK_FAULT_PIN ?= eg_tlast
LIBERTY_CHECK_FAULT = $(LIBERTY_CHECK_BUILD)/fault

$(LIBERTY_CHECK_FAULT)/$(TOP)_func_slow.lib: $(call LIBERTY_CHECK_VIEW,func,slow) scripts/liberty_check.py
	mkdir -p $(@D)
	$(LIBERTY_CHECK_RUN) doctor --lib $< --pin $(LIBERTY_CHECK_FAULT_PIN) --by 0.1 --out $@

$(eval $(call liberty_check_view,func,slow,$(LIBERTY_CHECK_FAULT)/func_slow,$(LIBERTY_CHECK_FAULT)/$(TOP)_func_slow.lib))

liberty-check-fault: $(LIBERTY_CHECK_FAULT)/func_slow/boundary.tsv $(LIBERTY_CHECK_BUILD)/flat/func_slow/boundary.tsv
	if $(LIBERTY_CHECK_RUN) compare --session func_slow --view $(LIBERTY_CHECK_FAULT)/func_slow \
		--flat $(LIBERTY_CHECK_BUILD)/flat/func_slow --tolerance $(LIBERTY_CHECK_TOLERANCE) \
		--out $(LIBERTY_CHECK_FAULT)/liberty_check.txt; then \
		echo "liberty check fault: FAIL, the check passed a view with a shortened arc"; exit 1; fi
	grep -q "eg out setup: $(LIBERTY_CHECK_FAULT_PIN) view" $(LIBERTY_CHECK_FAULT)/liberty_check.txt \
		|| { echo "liberty check fault: FAIL, the check failed, but not at $(LIBERTY_CHECK_FAULT_PIN)"; exit 1; }
	grep "eg out setup: $(LIBERTY_CHECK_FAULT_PIN) view" $(LIBERTY_CHECK_FAULT)/liberty_check.txt
	@echo "liberty check fault: PASS, the shortened arc of $(LIBERTY_CHECK_FAULT_PIN) failed the check"

liberty-check-clean:
	rm -rf $(LIBERTY_CHECK_BUILD)
