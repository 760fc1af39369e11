# Testbench build and runs with the simulator

BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD ?= $(BENCH_ROOT)/build/tb
BENCH_THREADS ?= 4
BENCH_RTL ?= $(BENCH_ROOT)/rtl/cem_pkg.sv \
	$(filter-out $(BENCH_ROOT)/rtl/cem_pkg.sv,$(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv)))
BENCH_MODELS := $(BENCH_ROOT)/tb/models/sg13g2_slgcp_1.sv \
	$(BENCH_ROOT)/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
	$(BENCH_ROOT)/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
BENCH_FILES := $(BENCH_ROOT)/tb/cem_tb_path.sv $(BENCH_ROOT)/tb/cem_tb_egress.sv \
	$(BENCH_ROOT)/tb/cem_tb_frequency.sv $(BENCH_ROOT)/tb/cem_tb.sv
PLUSARGS ?= +test=workload
SEED ?= 1

# BENCH_TOOL=poppy builds with poppy verilate. BENCH_TOOL=verilator builds with Verilator as
# sign-off does, which runs about four times faster.
BENCH_TOOL ?= poppy
BENCH_DIR := $(BENCH_BUILD)/$(BENCH_TOOL)
BENCH_BINARY := $(BENCH_DIR)/cem_tb
BENCH_OPTIONS := --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--top-module cem_tb -Mdir $(BENCH_DIR) -o cem_tb -f $(BENCH_BUILD)/cem_tb.f

.PHONY: bench-files bench-build bench-one bench-run bench-sim

# file list of one build
$(BENCH_BUILD)/cem_tb.f: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@

bench-files: $(BENCH_BUILD)/cem_tb.f

$(BENCH_BINARY): $(BENCH_BUILD)/cem_tb.f
	mkdir -p $(BENCH_DIR)
ifeq ($(BENCH_TOOL),verilator)
	verilator $(BENCH_OPTIONS) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)
else
	poppy verilate --poppy-as-verilator $(BENCH_OPTIONS) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)
endif

bench-build: $(BENCH_BINARY)

# one run from the project root, with the period that sign-off adds
bench-one: $(BENCH_BINARY)
	cd $(BENCH_ROOT) && $(BENCH_BINARY) $(PLUSARGS) +period_ns=8

# every run
bench-run:
	cd $(BENCH_ROOT) && BENCH_TOOL=$(BENCH_TOOL) tests/run_bench.sh

# one run in the four-state simulator
bench-sim: $(BENCH_BUILD)/cem_tb.f
	cd $(BENCH_ROOT) && poppy sim -f $(BENCH_BUILD)/cem_tb.f --top cem_tb --seed $(SEED) $(PLUSARGS) +period_ns=8
