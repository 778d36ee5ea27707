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
	@echo "make flat-timing, flat-timing-bad   flat timing across both levels (flow/flat.mk)"
	@echo "make signoff    both levels from a clean checkout to GDS, sign-off and our own checks (hours)"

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

# flat timing of the whole block across both levels
include flow/flat.mk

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

# Sign-off: both levels from a clean checkout to GDS, then the sign-off command and our own
# checks on the final databases and netlists. The top is placed on the partition's placed
# views, and its tree and routes are built on the views written after the partition's own
# tree. Extraction and the final stage read the routed partition's views. The top reads the
# placed partition's abstract from the floorplan on, so the routed abstract must equal it,
# because sign-off compares the database's abstract with the routed one. The views write
# obstructions over the whole outline, so every stage gives the same abstract. Every
# check runs, and the target fails if any of them failed. The thread counts are those of
# the recorded runs, since a stage repeats exactly only at the same count.
SIGNOFF_THREADS ?= 14
TOP_PLACE_THREADS ?= 6
TOP_THREADS ?= 8
PLACE_VIEWS := $(BUILD)/top_views
TREE_VIEWS := $(BUILD)/top_tree_views
FINAL_VIEWS := $(BUILD)/top_final_views
BANK_FINAL := $(BUILD)/sf_bank/final_netlist.v
TOP_FINAL := $(BUILD)/sf_top/final_netlist.v

signoff:
	$(MAKE) signoff-layout
	$(MAKE) -k signoff-checks

signoff-layout:
	$(MAKE) -f flow/flow.mk place BLOCK=sf_bank NUM_THREADS=$(SIGNOFF_THREADS)
	rm -f $(BUILD)/sf_bank/sf_bank_*.lib
	$(MAKE) -f flow/flow.mk views BLOCK=sf_bank VIEW_STAGE=place NUM_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) -f flow/sf_top/top.mk snapshot PARTITION_VIEWS=$(PLACE_VIEWS) PARTITION_STAGE=place
	$(MAKE) -f flow/flow.mk cts BLOCK=sf_bank NUM_THREADS=$(SIGNOFF_THREADS)
	rm -f $(BUILD)/sf_bank/sf_bank_*.lib
	$(MAKE) -f flow/flow.mk views BLOCK=sf_bank VIEW_STAGE=cts NUM_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) -f flow/sf_top/top.mk snapshot PARTITION_VIEWS=$(TREE_VIEWS) PARTITION_STAGE=cts
	$(MAKE) -f flow/sf_top/top.mk place scan_chains PARTITION_VIEWS=$(PLACE_VIEWS) NUM_THREADS=$(TOP_PLACE_THREADS)
	$(MAKE) -f flow/sf_top/top.mk route PARTITION_VIEWS=$(PLACE_VIEWS) TREE_VIEWS=$(TREE_VIEWS) NUM_THREADS=$(TOP_THREADS)
	$(MAKE) -f flow/flow.mk final gds BLOCK=sf_bank NUM_THREADS=$(SIGNOFF_THREADS)
	rm -f $(BUILD)/sf_bank/sf_bank_*.lib
	$(MAKE) -f flow/flow.mk views BLOCK=sf_bank VIEW_STAGE=final NUM_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) -f flow/sf_top/top.mk snapshot PARTITION_VIEWS=$(FINAL_VIEWS) PARTITION_STAGE=final
	cmp $(PLACE_VIEWS)/sf_bank/sf_bank.lef $(FINAL_VIEWS)/sf_bank/sf_bank.lef
	$(MAKE) -f flow/sf_top/top.mk final gds bumps pin_orders views \
	  PARTITION_VIEWS=$(PLACE_VIEWS) TREE_VIEWS=$(TREE_VIEWS) FINAL_VIEWS=$(FINAL_VIEWS) NUM_THREADS=$(TOP_THREADS)

signoff-checks: signoff-bank signoff-top signoff-netlists signoff-flat signoff-floorplan

signoff-bank:
	signoff run signoff/sf_bank.toml -j $(TOP_THREADS)

# The top's check of its levels reads the partition's run, so the partition goes first.
signoff-top: signoff-bank
	signoff run signoff/sf_top.toml -j $(TOP_THREADS)

signoff-netlists:
	$(MAKE) scan-shift LEVEL=sf_bank NETLIST=$(BANK_FINAL)
	$(MAKE) scan-shift LEVEL=sf_top NETLIST=$(TOP_FINAL) PARTITION_NETLISTS=$(BANK_FINAL)
	$(MAKE) reset-xcheck LEVEL=sf_bank NETLIST=$(BANK_FINAL)
	$(MAKE) reset-xcheck LEVEL=sf_top NETLIST=$(TOP_FINAL) PARTITION_NETLISTS=$(BANK_FINAL)
	$(MAKE) mbist-flat TOP_NETLIST=$(TOP_FINAL) BANK_NETLIST=$(BANK_FINAL)
	$(MAKE) checks-bad

signoff-flat:
	$(MAKE) flat-timing
	$(MAKE) flat-timing-bad

signoff-floorplan:
	CHECK_DB=$(BUILD)/sf_bank/final.odb openroad -no_init -exit scripts/check_floorplan.tcl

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

.PHONY: help sim model model-test model-throughput bank top ci ci-function ci-flow signoff signoff-layout \
  signoff-checks signoff-bank signoff-top signoff-netlists signoff-flat signoff-floorplan
