# sf_top stages on the partition's views: make -f flow/sf_top/top.mk snapshot|synth|floorplan|place|scan_chains|congestion|cts|congestion_cts|route|bumps|pin_orders|modes

TOP := sf_top
PARTITION := sf_bank
NUM_THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PARTITION_VIEWS ?= build
YOSYS ?= yosys
OPENROAD ?= openroad

TOP_BUILD = build/$(TOP)
top_env = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) NUM_THREADS=$(NUM_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS)
partition_views = $(PARTITION_VIEWS)/$(PARTITION)/$(PARTITION).lef \
  $(foreach corner,slow fast,$(PARTITION_VIEWS)/$(PARTITION)/$(PARTITION)_$(corner).lib)
top_rtl = $(shell echo 'source flow/$(TOP)/setup.tcl; puts $$rtl_files' | tclsh)
partition_chains = $(PARTITION_VIEWS)/$(PARTITION)/scan_chains.txt
top_libs = flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/top_scan.tcl flow/lib/top_views.tcl
top_files = $(sort $(wildcard flow/$(TOP)/*.tcl))
top_sdc = $(sort $(wildcard constraints/$(TOP)/*.sdc))

# A failed stage leaves no output, so the next make runs it again.
define top_stage
@mkdir -p $(TOP_BUILD)/logs
@echo "$(TOP) $(1)"
@start=$$(date +%s); \
  $(top_env) $(2) > $(TOP_BUILD)/logs/$(1).out 2>&1 \
  || { rm -f $@; grep -E '^(\[ERROR|Error|ERROR)' $(TOP_BUILD)/logs/$(1).out | head -20; tail -20 $(TOP_BUILD)/logs/$(1).out; exit 1; }; \
  echo "$(TOP) $(1) done in $$(( $$(date +%s) - start )) s"
endef

# synthesis
$(TOP_BUILD)/synth.v: $(top_rtl) $(partition_views) flow/scripts/synth.tcl flow/scripts/top_synth.tcl $(top_libs) flow/$(TOP)/setup.tcl
	$(call top_stage,synth,$(YOSYS) -c flow/scripts/top_synth.tcl -l $(TOP_BUILD)/logs/synth.log)
	@cat $(TOP_BUILD)/reports/synth_summary.txt

# floorplan, channel repeaters and power grid
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(partition_views) flow/scripts/top_floorplan.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,floorplan,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_floorplan.tcl)

# placement with ideal clocks, scan chains stitched after a first placement
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb $(partition_chains) flow/scripts/top_place.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,place,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_place.tcl)
	@cat $(TOP_BUILD)/reports/place.summary

# trial global route of the placed top
$(TOP_BUILD)/reports/place_congestion.rpt: $(TOP_BUILD)/place.odb flow/scripts/top_congestion.tcl $(top_libs) $(top_files)
	$(call top_stage,congestion,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_congestion.tcl)
	@grep -A9 'Final congestion report' $(TOP_BUILD)/logs/congestion.out
	@cat $(TOP_BUILD)/reports/place_global_route.summary

# trial global route after the tree, with the clocks propagated
$(TOP_BUILD)/reports/cts_congestion.rpt: $(TOP_BUILD)/cts.odb flow/scripts/top_congestion.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,congestion_cts,TRIAL_STAGE=cts $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_congestion.tcl)
	@grep -A9 'Final congestion report' $(TOP_BUILD)/logs/congestion_cts.out
	@cat $(TOP_BUILD)/reports/cts_global_route.summary

# scan chain description of the placed top, traced from its database
$(TOP_BUILD)/reports/scan_chains.txt: $(TOP_BUILD)/place.odb $(partition_chains) flow/scripts/top_scan_chains.tcl flow/lib/top_scan.tcl flow/lib/scan.tcl
	$(call top_stage,scan_chains,SCAN_DB=$(TOP_BUILD)/place.odb SCAN_REPORT=$@ SCAN_PARTITION_CHAINS=$(partition_chains) \
	  $(OPENROAD) -no_init -exit flow/scripts/top_scan_chains.tcl)
	@grep '^# ' $@ | head -2

# clock trunk and trees, then timing repair in a session of its own
$(TOP_BUILD)/cts_tree.odb: $(TOP_BUILD)/place.odb $(PARTITION_VIEWS)/$(PARTITION)/clock_latency.txt flow/scripts/top_cts.tcl $(top_libs) $(top_files)
	$(call top_stage,cts_tree,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_cts.tcl)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts_tree.odb flow/scripts/top_cts_repair.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,cts,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_cts_repair.tcl)
	@cat $(TOP_BUILD)/reports/cts.summary

# global route, detailed route and fill
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb flow/scripts/top_route.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,route,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_route.tcl)
	@cat $(TOP_BUILD)/reports/global_route.summary

# bump list for sign-off's power sources
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/floorplan.odb flow/$(TOP)/write_bumps.tcl flow/$(TOP)/bumps.tcl flow/$(TOP)/setup.tcl
	$(call top_stage,bumps,$(OPENROAD) -no_init -exit flow/$(TOP)/write_bumps.tcl)

# pin orders for the mesh stop (north) and the home tracker (south)
$(TOP_BUILD)/pin_order_mesh_stop.txt: $(TOP_BUILD)/place.odb flow/$(TOP)/pin_order.tcl
	$(call top_stage,pin_order,$(OPENROAD) -no_init -exit flow/$(TOP)/pin_order.tcl)

# every mode's constraints on the synthesized netlist, one session a mode
top_modes = flow func mbist shift capture
$(TOP_BUILD)/reports/mode_%.txt: $(TOP_BUILD)/synth.v $(partition_views) flow/$(TOP)/read_mode.tcl $(top_sdc)
	$(call top_stage,mode_$*,MODE=$* $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/$(TOP)/read_mode.tcl)

$(TOP_BUILD)/reports/modes.txt: $(foreach mode,$(top_modes),$(TOP_BUILD)/reports/mode_$(mode).txt)
	cat $^ > $@

# A snapshot of the partition's views for the top, with the description of its
# chains traced from the database that the views were written from.
PARTITION_BUILD ?= build/$(PARTITION)
PARTITION_STAGE ?= place
snapshot:
	mkdir -p $(PARTITION_VIEWS)/$(PARTITION)
	cp $(PARTITION_BUILD)/$(PARTITION).lef $(PARTITION_BUILD)/$(PARTITION)_*.lib $(PARTITION_VIEWS)/$(PARTITION)/
	if [ -f $(PARTITION_BUILD)/clock_latency.txt ]; then cp $(PARTITION_BUILD)/clock_latency.txt $(PARTITION_VIEWS)/$(PARTITION)/; fi
	SCAN_DB=$(PARTITION_BUILD)/$(PARTITION_STAGE).odb SCAN_REPORT=$(partition_chains) \
	  $(OPENROAD) -no_init -exit flow/scripts/top_scan_chains.tcl

synth: $(TOP_BUILD)/synth.v
floorplan: $(TOP_BUILD)/floorplan.odb
place: $(TOP_BUILD)/place.odb
cts: $(TOP_BUILD)/cts.odb
route: $(TOP_BUILD)/route.odb
bumps: $(TOP_BUILD)/bumps.toml
pin_orders: $(TOP_BUILD)/pin_order_mesh_stop.txt
modes: $(TOP_BUILD)/reports/modes.txt
scan_chains: $(TOP_BUILD)/reports/scan_chains.txt
congestion: $(TOP_BUILD)/reports/place_congestion.rpt
congestion_cts: $(TOP_BUILD)/reports/cts_congestion.rpt

.PHONY: synth floorplan place cts route bumps pin_orders modes scan_chains congestion congestion_cts snapshot
