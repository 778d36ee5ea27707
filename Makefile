# Timberline-SF build: simulation, models, flow, sign-off and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help
NUM_THREADS ?= 4
export NUM_THREADS

BUILD := build
CI_OUT := $(BUILD)/ci

help:
	@echo "make sim        testbench runs on the RTL (Verilator)"
	@echo "make model      Murphi models (rumur), outside CI"
	@echo "make model-test reference model tests"
	@echo "make bank       sf_bank through placement"
	@echo "make top        sf_top through placement and scan stitching, on the partition's views"
	@echo "make ci         what CI runs on every landing"
	@echo "make scan-shift, reset-xcheck, mbist-flat, checks-bad   netlist checks (sim/checks.mk)"

# testbench on RTL
BENCH_TOP   := sf_top_tb
RTL_FILES    = rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS   = $(sort $(wildcard sim/models/*.v)) $(sort $(wildcard sim/cells/*.v))
BENCH_FILES  = tb/sf_ref_pkg.sv tb/sf_top_tb.sv
SIM_DIR     := $(BUILD)/sim

$(SIM_DIR)/V$(BENCH_TOP): $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(NUM_THREADS) -Mdir $(SIM_DIR) \
	  --top-module $(BENCH_TOP) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) >$(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/V$(BENCH_TOP)
	scripts/run_bench.sh $(SIM_DIR)/V$(BENCH_TOP) tb/runs.txt $(SIM_DIR)

# netlist checks: scan shift, four-state reset, MBIST on the flat netlist
include sim/checks.mk

# models
model model-test model-throughput:
	$(MAKE) -f model/model.mk $@

# flow, one block at a time
bank:
	$(MAKE) -f flow/flow.mk place BLOCK=sf_bank

# The top is placed on a snapshot of the partition's placed views.
top:
	$(MAKE) -f flow/flow.mk views BLOCK=sf_bank VIEW_STAGE=place
	$(MAKE) -f flow/sf_top/top.mk snapshot place scan_chains PARTITION_VIEWS=build/top_views PARTITION_STAGE=place

# CI: function checks with coverage and mutants beside the partition's flow through global
# placement, early sign-off on every level, and our own floorplan check
FUNCTION_THREADS ?= 4

ci:
	rm -rf $(CI_OUT)
	$(MAKE) -j2 ci-function ci-flow
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/sf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sf_top_function -j $(FUNCTION_THREADS)
	signoff run signoff/sf_bank.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sf_bank_function -j $(FUNCTION_THREADS)
	$(MAKE) model-test

ci-flow:
	$(MAKE) -f flow/flow.mk place BLOCK=sf_bank
	$(MAKE) -f flow/flow.mk check_floorplan BLOCK=sf_bank
	! CHECK_SETUP=tests/cases/check_floorplan_wrong_layer.tcl openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1
	grep -q "^FAIL routing_layers" $(BUILD)/check_floorplan_bad.log
	! CHECK_EDIT=tests/cases/check_floorplan_all_slvt.tcl openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_slvt.log 2>&1
	grep -q "^FAIL slvt_share" $(BUILD)/check_floorplan_slvt.log
	signoff run signoff/sf_bank.toml --early build/sf_bank/place.odb --out $(CI_OUT)/sf_bank_early -j $(NUM_THREADS)
	$(MAKE) scan-shift LEVEL=sf_bank
	$(MAKE) reset-xcheck LEVEL=sf_bank
	! $(MAKE) scan-shift-bad > $(BUILD)/scan_shift_bad.log 2>&1
	grep -q "forks at net" $(CHECKS_BUILD)/scan_shift_bad/report.txt
	! $(MAKE) reset-xcheck-bad > $(BUILD)/reset_xcheck_bad.log 2>&1
	grep -q "^  bist_fail .* X or Z" $(CHECKS_BUILD)/reset_xcheck_bad/report.txt
	$(MAKE) -f flow/flow.mk views BLOCK=sf_bank
	$(MAKE) -f flow/sf_top/top.mk synth
	signoff run signoff/sf_top.toml --early build/sf_top/synth.v --out $(CI_OUT)/sf_top_early -j $(NUM_THREADS)

.PHONY: help sim model model-test model-throughput bank top ci ci-function ci-flow
