# Timberline-SF build: simulation, models, flow, sign-off and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help
NUM_THREADS ?= 4
export NUM_THREADS

BUILD := build

help:
	@echo "make sim        testbench runs on the RTL (Verilator)"
	@echo "make model      Murphi models and the reference model's tests"
	@echo "make place      sf_bank and sf_top through placement"
	@echo "make ci         what CI runs on every landing"
	@echo "make signoff    every level to GDS, then signoff and our own checks"

# testbench on RTL
BENCH_TOP   := sf_top_tb
RTL_FILES    = rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS   = $(sort $(wildcard sim/models/*.v)) $(sort $(wildcard sim/cells/*.v))
BENCH_FILES  = $(sort $(wildcard tb/*.sv))
SIM_DIR     := $(BUILD)/sim

$(SIM_DIR)/V$(BENCH_TOP): $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(NUM_THREADS) -Mdir $(SIM_DIR) \
	  --top-module $(BENCH_TOP) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) >$(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/V$(BENCH_TOP)
	scripts/run_bench.sh $(SIM_DIR)/V$(BENCH_TOP) tb/runs.txt $(SIM_DIR)

.PHONY: help sim
