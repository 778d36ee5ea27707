# Netlist simulation checks, run as make -f sim/checks.mk TARGET [LEVEL=sf_bank|sf_top]

SHELL := /bin/bash
LEVEL ?= sf_bank
PARTITION ?= sf_bank
CHECKS_PYTHON ?= python3
CHECKS_JOBS ?= 3
CHECKS_BUILD ?= build/checks
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
MBIST_LIMIT ?= 40000
MBIST_OPT ?= -O1
MBIST_CFLAGS ?=
TOP_NETLIST ?= build/sf_top/synth.v
BANK_NETLIST ?= build/sf_bank/synth.v
BANK_SYNTH_NETLIST ?= build/sf_bank/synth.v
BANK_PLACE_NETLIST ?= build/sf_bank/place.v

# Scan shift runs on placed netlists and the reset check on synthesized ones. At sf_top the
# partition's netlist comes in beside the top's, which instantiates sf_bank as a cell.
scan-shift: NETLIST ?= build/$(LEVEL)/place.v
reset-xcheck: NETLIST ?= build/$(LEVEL)/synth.v
ifeq ($(LEVEL),sf_top)
scan-shift: PARTITION_NETLISTS ?= build/$(PARTITION)/place.v
reset-xcheck: PARTITION_NETLISTS ?= build/$(PARTITION)/synth.v
endif

checks_dir := scripts/netlist_sim
checks_cells := $(CHECKS_BUILD)/cells/asap7_cells.v
checks_models := $(sort $(wildcard sim/models/*.v))
checks_run = set -o pipefail; mkdir -p $(1); $(CHECKS_PYTHON) $(2) 2>&1 | tee $(1)/report.txt

# cell models, the kit's combinational Verilog and our sequential ones, at every threshold voltage
$(checks_cells): $(checks_dir)/cell_library.py tb/netlist/asap7_seq_cells.v
	$(CHECKS_PYTHON) $(checks_dir)/cell_library.py --platform $(PLATFORM_DIR) \
	  --sequential tb/netlist/asap7_seq_cells.v --out $@

checks-cells: $(checks_cells)

# our sequential models against the kit's UDP models
seq-cells:
	$(call checks_run,$(CHECKS_BUILD)/seq_cells,$(checks_dir)/compare_seq_cells.py --platform $(PLATFORM_DIR) \
	  --sequential tb/netlist/asap7_seq_cells.v --out $(CHECKS_BUILD)/seq_cells)

# A lockup latch model open on the wrong phase, which the comparison must reject
seq-cells-bad:
	mkdir -p $(CHECKS_BUILD)/seq_cells_bad
	$(CHECKS_PYTHON) tests/cases/seq_cells_latch_inverted.py tb/netlist/asap7_seq_cells.v \
	  $(CHECKS_BUILD)/seq_cells_bad/asap7_seq_cells.v
	$(call checks_run,$(CHECKS_BUILD)/seq_cells_bad,$(checks_dir)/compare_seq_cells.py --platform $(PLATFORM_DIR) \
	  --sequential $(CHECKS_BUILD)/seq_cells_bad/asap7_seq_cells.v --out $(CHECKS_BUILD)/seq_cells_bad)

# scan shift
scan_shift = $(checks_dir)/scan_shift.py --cells $(checks_cells) --models $(checks_models) \
  --harness tb/netlist/scan_shift_tb.v

scan-shift: $(checks_cells)
	$(call checks_run,$(CHECKS_BUILD)/scan_shift/$(LEVEL),$(scan_shift) --top $(LEVEL) \
	  --netlist $(NETLIST) $(PARTITION_NETLISTS) --out $(CHECKS_BUILD)/scan_shift/$(LEVEL))

# A chain with one SI pin moved two flip-flops up, which the trace must reject. The bad inputs
# are derived from the partition's netlists, which hold one module each.
scan-shift-bad: $(checks_cells)
	mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	$(CHECKS_PYTHON) tests/cases/scan_si_reconnected.py --top sf_bank --netlist $(BANK_PLACE_NETLIST) \
	  --cells $(checks_cells) $(checks_models) --out $(CHECKS_BUILD)/scan_shift_bad/si_reconnected.v
	$(call checks_run,$(CHECKS_BUILD)/scan_shift_bad,$(scan_shift) --top sf_bank \
	  --netlist $(CHECKS_BUILD)/scan_shift_bad/si_reconnected.v --out $(CHECKS_BUILD)/scan_shift_bad)

# A flip-flop with SE tied low. The trace passes it, and the shift must fail.
scan-shift-bad-se: $(checks_cells)
	mkdir -p $(CHECKS_BUILD)/scan_shift_bad_se
	$(CHECKS_PYTHON) tests/cases/scan_se_tied_low.py --top sf_bank --netlist $(BANK_PLACE_NETLIST) \
	  --cells $(checks_cells) $(checks_models) --out $(CHECKS_BUILD)/scan_shift_bad_se/se_tied_low.v
	$(call checks_run,$(CHECKS_BUILD)/scan_shift_bad_se,$(scan_shift) --top sf_bank \
	  --netlist $(CHECKS_BUILD)/scan_shift_bad_se/se_tied_low.v --out $(CHECKS_BUILD)/scan_shift_bad_se)

# four-state reset check
reset_xcheck = $(checks_dir)/reset_xcheck.py --top $(LEVEL) --cells $(checks_cells) --models $(checks_models) \
  --harness tb/netlist/reset_xcheck_tb.v

reset-xcheck: $(checks_cells)
	$(call checks_run,$(CHECKS_BUILD)/reset_xcheck/$(LEVEL),$(reset_xcheck) \
	  --netlist $(NETLIST) $(PARTITION_NETLISTS) --out $(CHECKS_BUILD)/reset_xcheck/$(LEVEL))

# The register behind bist_fail[0] without its reset, which the check must reject
reset-xcheck-bad: $(checks_cells)
	mkdir -p $(CHECKS_BUILD)/reset_xcheck_bad
	$(CHECKS_PYTHON) tests/cases/reset_removed.py --top sf_bank --netlist $(BANK_SYNTH_NETLIST) \
	  --output 'bist_fail[0]' --cells $(checks_cells) $(checks_models) \
	  --out $(CHECKS_BUILD)/reset_xcheck_bad/reset_removed.v
	$(call checks_run,$(CHECKS_BUILD)/reset_xcheck_bad,$(checks_dir)/reset_xcheck.py --top sf_bank \
	  --cells $(checks_cells) --models $(checks_models) --harness tb/netlist/reset_xcheck_tb.v \
	  --netlist $(CHECKS_BUILD)/reset_xcheck_bad/reset_removed.v --out $(CHECKS_BUILD)/reset_xcheck_bad)

# MBIST on the whole block's netlist
mbist_flat = $(checks_dir)/mbist_flat.py --top-netlist $(TOP_NETLIST) --bank-netlist $(BANK_NETLIST) \
  --cells $(checks_cells) --models $(checks_models) --bench tb/sf_ref_pkg.sv tb/sf_top_tb.sv \
  --runs tb/runs.txt --limit $(MBIST_LIMIT) --jobs $(CHECKS_JOBS) --optimize=$(MBIST_OPT) \
  --cflags=$(MBIST_CFLAGS) \
  --build $(CHECKS_BUILD)/mbist_flat/build

mbist-flat: $(checks_cells)
	$(call checks_run,$(CHECKS_BUILD)/mbist_flat,$(mbist_flat) --out $(CHECKS_BUILD)/mbist_flat)

# A stuck read bit in every entry macro, which the march must find
mbist-flat-bad: $(checks_cells)
	$(call checks_run,$(CHECKS_BUILD)/mbist_flat_bad,$(mbist_flat) --extra +stuck_entry_bit=77 \
	  --out $(CHECKS_BUILD)/mbist_flat_bad)

# Every bad input must fail, each for its own reason. Old reports are removed first, so that a
# run that stops before its report cannot pass on a stale one.
bad_reports = seq_cells_bad scan_shift_bad scan_shift_bad_se reset_xcheck_bad mbist_flat_bad

checks-bad:
	rm -f $(foreach report,$(bad_reports),$(CHECKS_BUILD)/$(report)/report.txt)
	! $(MAKE) -f sim/checks.mk seq-cells-bad > $(CHECKS_BUILD)/seq_cells_bad.log 2>&1
	grep -q "^FAIL DLLx1_ASAP7_75t_R" $(CHECKS_BUILD)/seq_cells_bad/report.txt
	! $(MAKE) -f sim/checks.mk scan-shift-bad > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1
	grep -q "forks at net" $(CHECKS_BUILD)/scan_shift_bad/report.txt
	! $(MAKE) -f sim/checks.mk scan-shift-bad-se > $(CHECKS_BUILD)/scan_shift_bad_se.log 2>&1
	grep -q "bits wrong at scan_out" $(CHECKS_BUILD)/scan_shift_bad_se/report.txt
	! $(MAKE) -f sim/checks.mk reset-xcheck-bad > $(CHECKS_BUILD)/reset_xcheck_bad.log 2>&1
	grep -q "^  bist_fail .* X or Z" $(CHECKS_BUILD)/reset_xcheck_bad/report.txt
	! $(MAKE) -f sim/checks.mk mbist-flat-bad > $(CHECKS_BUILD)/mbist_flat_bad.log 2>&1
	grep -q "^FAIL bench" $(CHECKS_BUILD)/mbist_flat_bad/report.txt
	@echo "checks-bad: every bad input failed as it must"

.PHONY: checks-cells seq-cells seq-cells-bad scan-shift scan-shift-bad scan-shift-bad-se reset-xcheck \
  reset-xcheck-bad mbist-flat mbist-flat-bad checks-bad
