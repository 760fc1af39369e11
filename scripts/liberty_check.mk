# Strip and slice Liberty against flat timing at their ports

.PHONY: liberty-check liberty-check-strip liberty-check-slice liberty-check-fault liberty-check-slice-fault \
	liberty-check-clean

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

LIBERTY_CHECK_STRIP = $(LIBERTY_CHECK_SAME_LAYOUTS); \
	$(LIBERTY_CHECK_RUN) compare --session $(LIBERTY_CHECK_SESSIONS) \
		--view $(dir $(LIBERTY_CHECK_VIEW_REPORTS)) --flat $(dir $(LIBERTY_CHECK_FLAT_REPORTS)) \
		--tolerance $(LIBERTY_CHECK_TOLERANCE) --out $(LIBERTY_CHECK_BUILD)/liberty_check.txt

liberty-check-strip: $(LIBERTY_CHECK_VIEW_REPORTS) $(LIBERTY_CHECK_FLAT_REPORTS)
	$(LIBERTY_CHECK_STRIP)

# The slice's timing views against the routed slice at the slice's ports
# The top's layout and sign-off read the slice by these views, one a corner
# for every mode. Each view is read as one instance under the slice's
# constraints of each mode, and the slice's routed netlist with its
# parasitics, as flat timing reads them, under the same constraints. Those
# have their port delays as numbers, counted from the clock port by the
# routed slice's clock arrival at each reference register, since the view
# has no registers to take a mean over. Drivers and loads are the slice's
# constraints' own on both sides. The typical view, which only the power
# analysis reads, has no corner here.
LIBERTY_CHECK_SLICE_BUILD = $(LIBERTY_CHECK_BUILD)/slice
LIBERTY_CHECK_SLICE_VIEWS ?= $(SLICE_VIEWS)
LIBERTY_CHECK_SLICE_VIEW = $(LIBERTY_CHECK_SLICE_VIEWS)/$(SLICE)_$(1).lib
LIBERTY_CHECK_SLICE_WRAPPER_DESIGN = $(SLICE)_boundary

$(LIBERTY_CHECK_SLICE_BUILD)/$(SLICE)_boundary.v: $(call LIBERTY_CHECK_SLICE_VIEW,slow) scripts/liberty_check.py
	mkdir -p $(@D)
	$(LIBERTY_CHECK_RUN) wrapper --lib $< --cell $(SLICE) --design $(LIBERTY_CHECK_SLICE_WRAPPER_DESIGN) --out $@

# The slice's constraints of one mode and corner with port delays as numbers
# $(1) mode, $(2) corner
define liberty_check_slice_sdc
$(LIBERTY_CHECK_SLICE_BUILD)/sdc/$(SLICE)_$(1)_$(2).sdc: $$(call TIMING_INPUTS_slice,$(2)) $(TIMING_SLICE_SDC_$(1)) $(SLICE_SDC) \
		flow/handoff/constraints.tcl flow/handoff/sdc_numbers.py
	mkdir -p $$(@D)
	$$(call run_stage,liberty_check_sdc_$(1)_$(2),$(LIBERTY_CHECK_SLICE_BUILD),HANDOFF_CORNER=$(2) \
	HANDOFF_LIBS="$$(TIMING_LIBS_$(2))" HANDOFF_NETLIST=$$(TIMING_SLICE_NETLIST) HANDOFF_DESIGN=$(SLICE) \
	HANDOFF_SPEF=$$(TIMING_SLICE_SPEF_$(2)) HANDOFF_SDC=$(TIMING_SLICE_SDC_$(1)) \
	HANDOFF_OUT=$(LIBERTY_CHECK_SLICE_BUILD)/sdc/work_$(1)_$(2) $$(HANDOFF_TIMING_CMD) flow/handoff/constraints.tcl)
	$$(PYTHON) flow/handoff/sdc_numbers.py --sdc $(LIBERTY_CHECK_SLICE_BUILD)/sdc/work_$(1)_$(2).sdc \
		--arrival $(LIBERTY_CHECK_SLICE_BUILD)/sdc/work_$(1)_$(2).arrival.tsv \
		--reference $(LIBERTY_CHECK_SLICE_BUILD)/sdc/work_$(1)_$(2).reference.tsv --source $(TIMING_SLICE_SDC_$(1)) \
		--mode $(1) --corner $(2) --level slice --out $$@
endef

# The view of one corner, or the routed slice, in one mode in a session of its own
# $(1) mode, $(2) corner, $(3) view folder, $(4) view Liberty
define liberty_check_slice_view
$(3)/boundary.tsv: $(4) $(LIBERTY_CHECK_SLICE_BUILD)/$(SLICE)_boundary.v $(LIBERTY_CHECK_SLICE_BUILD)/sdc/$(SLICE)_$(1)_$(2).sdc \
		scripts/boundary_session.tcl scripts/timing.py
	$$(TIMING_RUN) session --name slice_view_$(1)_$(2) --log $(3)/session.log --timeout $$(TIMING_TIMEOUT) \
		--inputs $(4) $$(TIMING_LIBS_$(2)) --outputs $$@ --progress '^boundary' --done '^boundary .*: done' -- \
		env BOUNDARY_LEVEL=view BOUNDARY_MODE=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_OUT=$(3) BOUNDARY_STRIP=$(SLICE) \
		BOUNDARY_LIBS="$$(TIMING_LIBS_$(2))" BOUNDARY_VIEW=$(4) \
		BOUNDARY_WRAPPER=$(LIBERTY_CHECK_SLICE_BUILD)/$(SLICE)_boundary.v \
		BOUNDARY_WRAPPER_DESIGN=$(LIBERTY_CHECK_SLICE_WRAPPER_DESIGN) \
		BOUNDARY_SDC=$(LIBERTY_CHECK_SLICE_BUILD)/sdc/$(SLICE)_$(1)_$(2).sdc \
		$$(TIMING_CMD) scripts/boundary_session.tcl
endef

define liberty_check_slice_alone
$(LIBERTY_CHECK_SLICE_BUILD)/routed/$(1)_$(2)/boundary.tsv: $$(call TIMING_INPUTS_slice,$(2)) \
		$(LIBERTY_CHECK_SLICE_BUILD)/sdc/$(SLICE)_$(1)_$(2).sdc scripts/boundary_session.tcl scripts/timing.py
	$$(TIMING_RUN) session --name slice_routed_$(1)_$(2) --log $(LIBERTY_CHECK_SLICE_BUILD)/routed/$(1)_$(2)/session.log \
		--timeout $$(TIMING_TIMEOUT) --inputs $$(call TIMING_INPUTS_slice,$(2)) $$(TIMING_LIBS_$(2)) --outputs $$@ \
		--progress '^boundary' --done '^boundary .*: done' -- \
		env BOUNDARY_LEVEL=slice BOUNDARY_MODE=$(1) BOUNDARY_CORNER=$(2) \
		BOUNDARY_OUT=$(LIBERTY_CHECK_SLICE_BUILD)/routed/$(1)_$(2) BOUNDARY_STRIP=$(SLICE) \
		BOUNDARY_LIBS="$$(TIMING_LIBS_$(2))" BOUNDARY_NETLIST=$$(TIMING_SLICE_NETLIST) \
		BOUNDARY_SPEF=$$(TIMING_SLICE_SPEF_$(2)) BOUNDARY_SDC=$(LIBERTY_CHECK_SLICE_BUILD)/sdc/$(SLICE)_$(1)_$(2).sdc \
		$$(TIMING_CMD) scripts/boundary_session.tcl
endef

$(foreach mode,$(LIBERTY_CHECK_MODES),$(foreach corner,$(LIBERTY_CHECK_CORNERS),\
	$(eval $(call liberty_check_slice_sdc,$(mode),$(corner)))\
	$(eval $(call liberty_check_slice_view,$(mode),$(corner),$(LIBERTY_CHECK_SLICE_BUILD)/view/$(mode)_$(corner),$(call LIBERTY_CHECK_SLICE_VIEW,$(corner))))\
	$(eval $(call liberty_check_slice_alone,$(mode),$(corner)))))

LIBERTY_CHECK_SLICE_VIEW_REPORTS = $(foreach session,$(LIBERTY_CHECK_SESSIONS),$(LIBERTY_CHECK_SLICE_BUILD)/view/$(session)/boundary.tsv)
LIBERTY_CHECK_SLICE_ROUTED_REPORTS = $(foreach session,$(LIBERTY_CHECK_SESSIONS),$(LIBERTY_CHECK_SLICE_BUILD)/routed/$(session)/boundary.tsv)

# The views must come from the layout that the routed slice is read from,
# as their key records it
LIBERTY_CHECK_SLICE_SAME_LAYOUT ?= grep -q "^$$(sha256sum < $(TIMING_SLICE_DEF) | cut -d' ' -f1) .*/final.def$$" \
	$(LIBERTY_CHECK_SLICE_VIEWS)/liberty.key \
	|| { echo "liberty check: FAIL, the views in $(LIBERTY_CHECK_SLICE_VIEWS) are not those of $(TIMING_SLICE_DEF)"; exit 1; }

LIBERTY_CHECK_SLICE = $(LIBERTY_CHECK_SLICE_SAME_LAYOUT); \
	$(LIBERTY_CHECK_RUN) compare --level slice --session $(LIBERTY_CHECK_SESSIONS) \
		--view $(dir $(LIBERTY_CHECK_SLICE_VIEW_REPORTS)) --flat $(dir $(LIBERTY_CHECK_SLICE_ROUTED_REPORTS)) \
		--tolerance $(LIBERTY_CHECK_TOLERANCE) --out $(LIBERTY_CHECK_SLICE_BUILD)/liberty_check.txt

liberty-check-slice: $(LIBERTY_CHECK_SLICE_VIEW_REPORTS) $(LIBERTY_CHECK_SLICE_ROUTED_REPORTS)
	$(LIBERTY_CHECK_SLICE)

# Both checks, each one even when the other fails
liberty-check: $(LIBERTY_CHECK_VIEW_REPORTS) $(LIBERTY_CHECK_FLAT_REPORTS) \
		$(LIBERTY_CHECK_SLICE_VIEW_REPORTS) $(LIBERTY_CHECK_SLICE_ROUTED_REPORTS)
	status=0; \
	( $(LIBERTY_CHECK_STRIP) ) || status=1; \
	( $(LIBERTY_CHECK_SLICE) ) || status=1; \
	exit $$status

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

# The slice's check must fail on a view whose clock-to-output arc of one
# output was shortened by 0.1 ns, at the slow corner
LIBERTY_CHECK_SLICE_FAULT_PIN ?= ev_valid
LIBERTY_CHECK_SLICE_FAULT = $(LIBERTY_CHECK_SLICE_BUILD)/fault

$(LIBERTY_CHECK_SLICE_FAULT)/$(SLICE)_slow.lib: $(call LIBERTY_CHECK_SLICE_VIEW,slow) scripts/liberty_check.py
	mkdir -p $(@D)
	$(LIBERTY_CHECK_RUN) doctor --lib $< --pin $(LIBERTY_CHECK_SLICE_FAULT_PIN) --by 0.1 --out $@

$(eval $(call liberty_check_slice_view,func,slow,$(LIBERTY_CHECK_SLICE_FAULT)/func_slow,$(LIBERTY_CHECK_SLICE_FAULT)/$(SLICE)_slow.lib))

liberty-check-slice-fault: $(LIBERTY_CHECK_SLICE_FAULT)/func_slow/boundary.tsv $(LIBERTY_CHECK_SLICE_BUILD)/routed/func_slow/boundary.tsv
	if $(LIBERTY_CHECK_RUN) compare --level slice --session func_slow --view $(LIBERTY_CHECK_SLICE_FAULT)/func_slow \
		--flat $(LIBERTY_CHECK_SLICE_BUILD)/routed/func_slow --tolerance $(LIBERTY_CHECK_TOLERANCE) \
		--out $(LIBERTY_CHECK_SLICE_FAULT)/liberty_check.txt; then \
		echo "liberty check fault: FAIL, the slice's check passed a view with a shortened arc"; exit 1; fi
	grep -q "ev out setup: $(LIBERTY_CHECK_SLICE_FAULT_PIN) view" $(LIBERTY_CHECK_SLICE_FAULT)/liberty_check.txt \
		|| { echo "liberty check fault: FAIL, the slice's check failed, but not at $(LIBERTY_CHECK_SLICE_FAULT_PIN)"; exit 1; }
	grep "ev out setup: $(LIBERTY_CHECK_SLICE_FAULT_PIN) view" $(LIBERTY_CHECK_SLICE_FAULT)/liberty_check.txt
	@echo "liberty check fault: PASS, the shortened arc of $(LIBERTY_CHECK_SLICE_FAULT_PIN) failed the slice's check"

liberty-check-clean:
	rm -rf $(LIBERTY_CHECK_BUILD)
