# Flat timing of sf_top with its four sf_bank partitions: flat-timing, flat-timing-bad, flat-timing-dev

SHELL := /bin/bash
STA ?= sta
OPENROAD ?= openroad
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLAT_BUILD ?= build/flat
FLAT_MODES ?= func mbist shift capture
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 1
FLAT_JOBS ?= 2
FLAT_TIMEOUT ?= 3600

FLAT_TOP_NETLIST ?= build/sf_top/final_netlist.v
FLAT_PARTITION_NETLIST ?= build/sf_bank/final_netlist.v
FLAT_TOP_SPEF ?= build/sf_top/final.spef
FLAT_PARTITION_SPEF ?= build/sf_bank/final.spef

flat_sessions = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)

# One session, run by folder name (FOLDER/MODE_CORNER/status). A session that fails still
# writes its status, so that every other session runs and the table shows them all.
FLAT_RUN ?= $(FLAT_BUILD)
FLAT_NO_SPEF ?= 0

$(FLAT_RUN)/%/status: FORCE
	@mkdir -p $(@D)
	@echo "flat timing $*"
	@rm -f $@
	@set -- $(subst _, ,$*); \
	  env $(flat_inputs) FLAT_NO_SPEF=$(FLAT_NO_SPEF) FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_OUT=$(@D) \
	  FLAT_THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(FLAT_TIMEOUT) $(STA) -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	  > $(@D)/session.log 2>&1; echo $$? > $@

flat-sessions: $(foreach session,$(flat_sessions),$(FLAT_RUN)/$(session)/status)

# Table of the sessions' summary lines. A session without its line, or whose exit
# status disagrees with it, is a failure too.
define flat_table
{ printf '%-8s %-5s %-8s %9s %11s %6s %9s %11s %6s %9s %9s  %s\n' mode corner result setup_wns setup_tns setup \
    hold_wns hold_tns hold annotated clk_spread failed; \
  for session in $(flat_sessions); do \
    line=$$(cat $(1)/$$session/summary.txt 2>/dev/null); \
    status=$$(cat $(1)/$$session/status 2>/dev/null); \
    set -- $${session/_/ }; \
    case "$$line $$status" in \
      *" PASS "*" 0" | *" FAIL"*" 1" | *" NO-SPEF"*" 3") echo "$$line" ;; \
      *) echo "$$1 $$2 FAIL no summary line or exit status $${status:-none} (see $(1)/$$session/session.log)" ;; \
    esac; \
  done | awk 'function field(name) { return name in value ? value[name] : "-" } \
    { delete value; for (i = 4; i < NF; i += 2) value[$$i] = $$(i + 1); \
      if ($$3 != "PASS" && $$3 != "FAIL" && $$3 != "NO-SPEF") $$3 = "FAIL"; \
      if ($$4 == "no") { print $$0; next } \
      printf "%-8s %-5s %-8s %9s %11s %6s %9s %11s %6s %9s %9s  %s\n", $$1, $$2, $$3, field("setup_wns"), \
        field("setup_tns"), field("setup_violators"), field("hold_wns"), field("hold_tns"), \
        field("hold_violators"), field("annotated_min"), field("clk_spread"), field("failed") }'; } > $(1)/summary.txt
endef

# sign-off inputs: the final netlists and their extracted parasitics
flat-timing:
	@if [ "$(FLAT_NO_SPEF)" != 0 ] || [ -n "$(FLAT_DEV)" ]; then \
	  echo "flat-timing: wire parasitics are required here; FLAT_NO_SPEF and FLAT_DEV are for flat-timing-dev"; exit 1; fi
	rm -rf $(addprefix $(FLAT_BUILD)/,$(flat_sessions)) $(FLAT_BUILD)/summary.txt
	$(MAKE) -f flow/flat.mk -j$(FLAT_JOBS) flat-sessions FLAT_RUN=$(FLAT_BUILD) FLAT_NO_SPEF=0
	@$(call flat_table,$(FLAT_BUILD))
	@cat $(FLAT_BUILD)/summary.txt
	@awk 'NR > 1 && $$3 != "PASS" { failed++ } END { exit NR != $(words $(flat_sessions)) + 1 || failed > 0 }' \
	  $(FLAT_BUILD)/summary.txt

# Development inputs: the placed top and the partition after its tree, without their
# tap cells, which have no timing view (the final netlists are written without them)
FLAT_DEV_BUILD = $(FLAT_BUILD)/dev
FLAT_DEV_TOP ?= build/sf_top/place
FLAT_DEV_PARTITION ?= build/sf_bank/cts

$(FLAT_DEV_BUILD)/sf_top.v: $(FLAT_DEV_TOP).v
$(FLAT_DEV_BUILD)/sf_bank.v: $(FLAT_DEV_PARTITION).v
$(FLAT_DEV_BUILD)/sf_top.v $(FLAT_DEV_BUILD)/sf_bank.v:
	mkdir -p $(@D)
	sed -e '/^ *TAPCELL_ASAP7_75t_R .*();$$/d' $< > $@

# Placement estimates for testing the SPEF path, never for figures
$(FLAT_DEV_BUILD)/%_estimate_slow.spef: $(FLAT_DEV_BUILD)/%.v tests/cases/flat_timing_estimate_spef.tcl
	env BLOCK=$* BUILD_DIR=$(FLAT_DEV_BUILD)/estimate_$* PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(FLAT_THREADS) \
	  PARTITION_VIEWS=build/top_views ESTIMATE_DB=$(if $(filter sf_top,$*),$(FLAT_DEV_TOP),$(FLAT_DEV_PARTITION)).odb \
	  ESTIMATE_SPEF=$(FLAT_DEV_BUILD)/$*_estimate.spef \
	  $(OPENROAD) -no_init -exit -threads $(FLAT_THREADS) tests/cases/flat_timing_estimate_spef.tcl \
	  > $(FLAT_DEV_BUILD)/estimate_$*.log 2>&1

flat-dev-inputs: $(addprefix $(FLAT_DEV_BUILD)/,sf_top.v sf_bank.v sf_top_estimate_slow.spef sf_bank_estimate_slow.spef)

ifeq ($(FLAT_DEV),1)
FLAT_TOP_NETLIST = $(FLAT_DEV_BUILD)/sf_top.v
FLAT_PARTITION_NETLIST = $(FLAT_DEV_BUILD)/sf_bank.v
FLAT_TOP_SPEF = $(FLAT_DEV_BUILD)/sf_top_estimate_slow.spef
FLAT_PARTITION_SPEF = $(FLAT_DEV_BUILD)/sf_bank_estimate_slow.spef
endif

# Every mode and corner on the development netlists without parasitics
flat-timing-dev: $(FLAT_DEV_BUILD)/sf_top.v $(FLAT_DEV_BUILD)/sf_bank.v
	rm -rf $(addprefix $(FLAT_DEV_BUILD)/,$(flat_sessions)) $(FLAT_DEV_BUILD)/summary.txt
	$(MAKE) -f flow/flat.mk -j$(FLAT_JOBS) flat-sessions FLAT_RUN=$(FLAT_DEV_BUILD) FLAT_NO_SPEF=1 \
	  FLAT_TOP_NETLIST=$(FLAT_DEV_BUILD)/sf_top.v FLAT_PARTITION_NETLIST=$(FLAT_DEV_BUILD)/sf_bank.v
	@$(call flat_table,$(FLAT_DEV_BUILD))
	@cat $(FLAT_DEV_BUILD)/summary.txt
	@awk 'NR > 1 && $$3 == "FAIL" { failed++ } END { exit failed > 0 }' $(FLAT_DEV_BUILD)/summary.txt

# Bad inputs, each of which must fail for its own reason: a partition instance left
# unlinked, a net with a second driver, a partition SPEF written for another netlist
# and a missing SPEF. Old
# reports are removed first, so that a run that stops early cannot pass on a stale one.
FLAT_BAD_BUILD = $(FLAT_BUILD)/bad
flat_bad = FLAT_MODES=func FLAT_CORNERS=slow FLAT_NO_SPEF=0

flat-timing-bad:
	rm -rf $(FLAT_BAD_BUILD)
	mkdir -p $(FLAT_BAD_BUILD)
	sed -f tests/cases/flat_timing_unlinked.sed $(FLAT_TOP_NETLIST) > $(FLAT_BAD_BUILD)/sf_top_unlinked.v
	grep -q '^ *sf_bank_unbuilt u_bank2 (' $(FLAT_BAD_BUILD)/sf_top_unlinked.v
	$(MAKE) -f flow/flat.mk flat-sessions $(flat_bad) FLAT_RUN=$(FLAT_BAD_BUILD)/unlinked \
	  FLAT_TOP_NETLIST=$(FLAT_BAD_BUILD)/sf_top_unlinked.v
	grep -q '^1$$' $(FLAT_BAD_BUILD)/unlinked/func_slow/status
	grep -q '^FAIL link .*does not link' $(FLAT_BAD_BUILD)/unlinked/func_slow/report.txt
	sed -f tests/cases/flat_timing_shorted.sed $(FLAT_TOP_NETLIST) > $(FLAT_BAD_BUILD)/sf_top_shorted.v
	grep -q '^ *TIEHIx1_ASAP7_75t_R flat_timing_short ' $(FLAT_BAD_BUILD)/sf_top_shorted.v
	$(MAKE) -f flow/flat.mk flat-sessions $(flat_bad) FLAT_RUN=$(FLAT_BAD_BUILD)/shorted \
	  FLAT_TOP_NETLIST=$(FLAT_BAD_BUILD)/sf_top_shorted.v
	grep -q '^1$$' $(FLAT_BAD_BUILD)/shorted/func_slow/status
	grep -q '^FAIL drivers .*flat_timing_short/H' $(FLAT_BAD_BUILD)/shorted/func_slow/report.txt
	$(MAKE) -f flow/flat.mk flat-sessions $(flat_bad) FLAT_RUN=$(FLAT_BAD_BUILD)/foreign_spef \
	  FLAT_PARTITION_SPEF=$(FLAT_TOP_SPEF)
	grep -q '^1$$' $(FLAT_BAD_BUILD)/foreign_spef/func_slow/status
	grep -q '^FAIL spef .* is for sf_top, not sf_bank' $(FLAT_BAD_BUILD)/foreign_spef/func_slow/report.txt
	grep -q '^FAIL annotation u_bank0 ' $(FLAT_BAD_BUILD)/foreign_spef/func_slow/report.txt
	$(MAKE) -f flow/flat.mk flat-sessions $(flat_bad) FLAT_RUN=$(FLAT_BAD_BUILD)/missing_spef \
	  FLAT_PARTITION_SPEF=$(FLAT_BAD_BUILD)/sf_bank_not_extracted.spef
	grep -q '^1$$' $(FLAT_BAD_BUILD)/missing_spef/func_slow/status
	grep -q '^FAIL inputs .*missing: partition_spef' $(FLAT_BAD_BUILD)/missing_spef/func_slow/report.txt
	@echo "flat-timing-bad: every bad input failed as it must"

.PHONY: flat-timing flat-timing-dev flat-timing-bad flat-sessions flat-dev-inputs FORCE
FORCE:
