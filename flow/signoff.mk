# Continuous integration and sign-off of every level

# Steps
# Each step writes its own log under its run's folder. A step that fails and
# whose key stands in signoff/pending is reported as open; any other
# failure, and a pending row whose step passes, fails the run at its end,
# after every step has had its turn, as sign-off itself fails a row with
# nothing under it.
PENDING = signoff/pending

# $(1) run folder, $(2) key, $(3) command
define check_step
	@mkdir -p $(1)
	@echo "$(notdir $(1)): $(2) started"
	@start=$$(date +%s); \
	listed=no; \
	if grep -qE '^$(2)([[:space:]]|$$)' $(PENDING) 2>/dev/null; then listed=yes; fi; \
	if ( $(3) ) > $(1)/$(2).log 2>&1; then \
		result=pass; \
		if [ $$listed = yes ]; then result="pass, but listed in $(PENDING): remove the row"; echo $(2) >> $(1)/failed; fi; \
	elif [ $$listed = yes ]; then \
		result=open; \
	else \
		result=fail; echo $(2) >> $(1)/failed; tail -25 $(1)/$(2).log; \
	fi; \
	tail -1 $(1)/$(2).log; \
	echo "$(notdir $(1)): $(2) $$result in $$(( $$(date +%s) - start )) s, log $(1)/$(2).log"

endef

# Sign-off runs judge their own pending rows, so their exit code stands
# $(1) run folder, $(2) key, $(3) arguments, $(4) cores, $(5) sign-off's folder,
# $(6) working folder (the project's root if empty; give $(5) as an
# absolute path with it)
define signoff_step
	@mkdir -p $(1)
	@echo "$(notdir $(1)): $(2) started"
	@start=$$(date +%s); \
	if ( cd $(or $(6),.) && signoff run $(3) -j $(4) --out $(or $(5),$(1)/$(2)) ) > $(1)/$(2).log 2>&1; then \
		result=pass; \
	else \
		result=fail; echo $(2) >> $(1)/failed; \
	fi; \
	grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF)|^ +(fail|note|error)' $(1)/$(2).log || tail -25 $(1)/$(2).log; \
	echo "$(notdir $(1)): $(2) $$result in $$(( $$(date +%s) - start )) s, log $(1)/$(2).log"
endef

# $(1) run folder, $(2) pending file named in the message
define steps_verdict
	@if [ -s $(1)/failed ]; then \
		echo "$(notdir $(1)): failed steps: $$(tr '\n' ' ' < $(1)/failed)"; exit 1; \
	fi
	@echo "$(notdir $(1)): every step passed or is listed in $(PENDING)"
endef

# Continuous integration
# The lock, the design's files, the bench, its coverage and the mutants at
# both levels, the model's tests, the flow through routing and GDS at every
# level, the routed slack of each level in every mode, the early sign-off, the floorplan and scan check, and the equivalence of each
# level's last netlist with its RTL.
CI_BUILD ?= build/ci
CI_CHECKS = lock,design,bench,coverage,mutants
CI_CORES = 4

.PHONY: ci signoff

ci:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_BUILD)
	$(call signoff_step,$(CI_BUILD),signoff_slice,signoff/cem_slice.toml --only $(CI_CHECKS),$(CI_CORES))
	$(call signoff_step,$(CI_BUILD),signoff_top,signoff/cem_top.toml --only $(CI_CHECKS),$(CI_CORES))
	$(call check_step,$(CI_BUILD),pytest,$(PYTHON) -m pytest -q tests)
	$(call check_step,$(CI_BUILD),flow_slice,$(MAKE) --no-print-directory slice)
	$(call check_step,$(CI_BUILD),flow_top,$(MAKE) --no-print-directory top)
	$(call check_step,$(CI_BUILD),slice-slack,$(MAKE) --no-print-directory slice-slack)
	$(call check_step,$(CI_BUILD),top-slack,$(MAKE) --no-print-directory top-slack)
	$(call check_step,$(CI_BUILD),equiv,$(MAKE) --no-print-directory equiv)
	$(call check_step,$(CI_BUILD),early_slice,signoff run signoff/cem_slice.toml --early $(SLICE_BUILD)/place.def --out $(CI_BUILD)/early_slice)
	$(call check_step,$(CI_BUILD),early_top,signoff run signoff/cem_top.toml --early $(TOP_BUILD)/place.def --out $(CI_BUILD)/early_top)
	$(call check_step,$(CI_BUILD),slice-check-floorplan,$(MAKE) --no-print-directory slice-check-floorplan)
	$(call check_step,$(CI_BUILD),top-check-floorplan,$(MAKE) --no-print-directory top-check-floorplan)
	$(call check_step,$(CI_BUILD),top-tracks,$(MAKE) --no-print-directory top-tracks)
	$(call check_step,$(CI_BUILD),top-pin-order,$(MAKE) --no-print-directory top-pin-order)
	$(call steps_verdict,$(CI_BUILD))

# Sign-off
# Every level from the sources to GDS, the sign-off command on each, slices
# first, and the project's own checks on the routed netlists and layouts.
# The levels' runs go one at a time, as their heaviest checks need much
# memory. Each writes into build/signoff/LEVEL, where the top's run finds
# the slice's verdict on the same GDS and RTL.
SIGNOFF_BUILD ?= build/release
SIGNOFF_CORES ?= 8
# --record writes each level's figures to runs/signoff.csv, for a release
SIGNOFF_FLAGS ?=

# The project's own checks, each a make target and a step of its own
SIGNOFF_OWN_STEPS = slice-slack top-slack slice-check-floorplan top-check-floorplan top-tracks top-pin-order equiv equiv-fault \
	xcheck scan-shift-slice scan-shift-top mbist-netlist-slice mbist-netlist-top \
	mbist-netlist-slice-faults mbist-netlist-top-faults merge-latency \
	flat-timing port-budgets clock-report-slice clock-report-top \
	ir-mbist-slice em-slice ir-mbist-top em-top liberty-check-fault liberty-check-slice-fault antenna-strict-fault

signoff:
	rm -rf $(SIGNOFF_BUILD)
	mkdir -p $(SIGNOFF_BUILD)
	$(call check_step,$(SIGNOFF_BUILD),flow_slice,$(MAKE) --no-print-directory slice slice-images)
	$(call check_step,$(SIGNOFF_BUILD),flow_top,$(MAKE) --no-print-directory top top-images)
	$(call signoff_step,$(SIGNOFF_BUILD),cem_slice,signoff/cem_slice.toml $(SIGNOFF_FLAGS),$(SIGNOFF_CORES),build/signoff/cem_slice)
	$(call signoff_step,$(SIGNOFF_BUILD),cem_top,signoff/cem_top.toml $(SIGNOFF_FLAGS),$(SIGNOFF_CORES),build/signoff/cem_top)
	$(foreach step,$(SIGNOFF_OWN_STEPS),$(call check_step,$(SIGNOFF_BUILD),$(step),$(MAKE) --no-print-directory $(step)))
	$(call check_step,$(SIGNOFF_BUILD),liberty-check,$(MAKE) --no-print-directory -j4 liberty-check)
	$(call check_step,$(SIGNOFF_BUILD),antenna-strict,$(MAKE) --no-print-directory -j2 antenna-strict)
	$(call steps_verdict,$(SIGNOFF_BUILD))
