# sf_top stages on the partition's views: make -f flow/sf_top/top.mk snapshot|synth|floorplan|place|scan_chains|congestion|cts|congestion_cts|grt|route|eco|final|gds|bumps|pin_orders|modes|views

TOP := sf_top
PARTITION := sf_bank
NUM_THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PARTITION_VIEWS ?= build
# From the clock tree on, the top reads views written after the partition's own
# tree, whose arcs carry its insertion delay. Placement keeps the placed views,
# because the top's clocks are ideal there.
TREE_VIEWS ?= $(PARTITION_VIEWS)
YOSYS ?= yosys
OPENROAD ?= openroad

TOP_BUILD = build/$(TOP)
top_env = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) NUM_THREADS=$(NUM_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS)
tree_env = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) NUM_THREADS=$(NUM_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_VIEWS=$(TREE_VIEWS)
# Extraction, the ECO and the final stage may read the routed partition's views while the
# tree and routes were built on views of the partition's own tree.
FINAL_VIEWS ?= $(TREE_VIEWS)
final_env = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) NUM_THREADS=$(NUM_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_VIEWS=$(FINAL_VIEWS)
final_views = $(FINAL_VIEWS)/$(PARTITION)/$(PARTITION).lef $(FINAL_VIEWS)/$(PARTITION)/clock_latency.txt \
  $(foreach corner,slow fast,$(FINAL_VIEWS)/$(PARTITION)/$(PARTITION)_$(corner).lib)
partition_views = $(PARTITION_VIEWS)/$(PARTITION)/$(PARTITION).lef \
  $(foreach corner,slow fast,$(PARTITION_VIEWS)/$(PARTITION)/$(PARTITION)_$(corner).lib)
tree_views = $(TREE_VIEWS)/$(PARTITION)/$(PARTITION).lef $(TREE_VIEWS)/$(PARTITION)/clock_latency.txt \
  $(foreach corner,slow fast,$(TREE_VIEWS)/$(PARTITION)/$(PARTITION)_$(corner).lib)
top_rtl = $(shell echo 'source flow/$(TOP)/setup.tcl; puts $$rtl_files' | tclsh)
partition_chains = $(PARTITION_VIEWS)/$(PARTITION)/scan_chains.txt
top_libs = flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/channels.tcl flow/lib/scan.tcl flow/lib/top_scan.tcl flow/lib/top_views.tcl
# Block files by the stages that source them
top_files = flow/$(TOP)/setup.tcl flow/$(TOP)/repeaters.tcl
floorplan_files = $(addprefix flow/$(TOP)/,floorplan.tcl channels.tcl pdn.tcl bumps.tcl)
top_sdc = $(sort $(wildcard constraints/$(TOP)/*.sdc))

# A failed stage leaves no output, so the next make runs it again.
define top_stage
@mkdir -p $(TOP_BUILD)/logs
@echo "$(TOP) $(1)"
@start=$$(date +%s); \
  $(if $(3),$(3),$(top_env)) $(2) > $(TOP_BUILD)/logs/$(1).out 2>&1 \
  || { rm -f $@; grep -E '^(\[ERROR|Error|ERROR)' $(TOP_BUILD)/logs/$(1).out | head -20; tail -20 $(TOP_BUILD)/logs/$(1).out; exit 1; }; \
  echo "$(TOP) $(1) done in $$(( $$(date +%s) - start )) s"
endef

# synthesis
$(TOP_BUILD)/synth.v: $(top_rtl) $(partition_views) flow/scripts/synth.tcl flow/scripts/top_synth.tcl $(top_libs) flow/$(TOP)/setup.tcl
	$(call top_stage,synth,$(YOSYS) -c flow/scripts/top_synth.tcl -l $(TOP_BUILD)/logs/synth.log)
	@cat $(TOP_BUILD)/reports/synth_summary.txt

# floorplan, channel repeaters and power grid
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(partition_views) flow/scripts/top_floorplan.tcl $(top_libs) $(top_files) $(floorplan_files) $(top_sdc)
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
	$(call top_stage,congestion_cts,TRIAL_STAGE=cts $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_congestion.tcl,$(tree_env))
	@grep -A9 'Final congestion report' $(TOP_BUILD)/logs/congestion_cts.out
	@cat $(TOP_BUILD)/reports/cts_global_route.summary

# scan chain description of the placed top, traced from its database
$(TOP_BUILD)/reports/scan_chains.txt: $(TOP_BUILD)/place.odb $(partition_chains) flow/scripts/top_scan_chains.tcl flow/lib/top_scan.tcl flow/lib/scan.tcl
	$(call top_stage,scan_chains,SCAN_DB=$(TOP_BUILD)/place.odb SCAN_REPORT=$@ SCAN_PARTITION_CHAINS=$(partition_chains) \
	  $(OPENROAD) -no_init -exit flow/scripts/top_scan_chains.tcl)
	@grep '^# ' $@ | head -2

# clock trunk and trees, then timing repair in a session of its own
$(TOP_BUILD)/cts_tree.odb: $(TOP_BUILD)/place.odb $(tree_views) flow/scripts/top_cts.tcl $(top_libs) $(top_files) flow/$(TOP)/clock.tcl
	$(call top_stage,cts_tree,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_cts.tcl,$(tree_env))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts_tree.odb flow/scripts/top_cts_repair.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,cts,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_cts_repair.tcl,$(tree_env))
	@cat $(TOP_BUILD)/reports/cts.summary

# global route and repair on its parasitics
$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb flow/scripts/top_global_route.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,grt,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_global_route.tcl,$(tree_env))
	@cat $(TOP_BUILD)/reports/global_route.summary $(TOP_BUILD)/reports/global_route_repaired.summary

# detailed route and fill
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/grt.odb flow/scripts/top_route.tcl $(top_libs) $(top_files)
	$(call top_stage,route,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_route.tcl,$(tree_env))

# timing ECO on the routed top: extraction in a session of its own, then repair and routing
$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb $(final_views) flow/scripts/top_extract.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,extract,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_extract.tcl,$(final_env))
	@cat $(TOP_BUILD)/reports/route.summary

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.spef flow/scripts/top_eco.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,eco,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_eco.tcl,$(final_env))
	@cat $(TOP_BUILD)/reports/eco.summary

# extraction, final timing, netlist and clock latency, from the database that the top's
# settings name
top_final_source = $(shell echo 'source flow/$(TOP)/setup.tcl; puts $$final_source' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(top_final_source).odb $(final_views) flow/scripts/top_final.tcl $(top_libs) $(top_files) $(top_sdc)
	$(call top_stage,final,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_final.tcl,$(final_env))
	@cat $(TOP_BUILD)/reports/final.summary

# GDS: the top's DEF merged with the kit's cells and the partition's own layout.
# The kit's register files have no layout, so their cells stay empty.
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
PARTITION_GDS ?= build/$(PARTITION)/final.gds
gds_cells = $(foreach vt,L R SL SRAM,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs = $(shell echo 'source flow/lib/platform.tcl; source flow/$(TOP)/setup.tcl; puts [concat [cell_lefs $$place_vts] [macro_lefs $$macros]]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh) \
  $(abspath $(FINAL_VIEWS)/$(PARTITION)/$(PARTITION).lef)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(PARTITION_GDS)
	@mkdir -p $(TOP_BUILD)/gds $(TOP_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/gds/klayout.lyt --lef-files $(gds_lefs) --reference-dir $(TOP_BUILD) \
	  > $(TOP_BUILD)/logs/gds_tech.out 2>&1
	$(call top_stage,gds,GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(gds_cells) $(PARTITION_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/gds/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# picture of the final top
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/scripts/image.py
	$(PYTHON_EXE) flow/scripts/image.py $(TOP_BUILD)/final.def $@ $(gds_lefs) > $(TOP_BUILD)/logs/image_final.out 2>&1

# names that write_verilog cannot turn into a legal netlist, in any top database
NAMES_DB ?= $(TOP_BUILD)/place.odb
check_names:
	$(top_env) NAMES_DB=$(NAMES_DB) $(OPENROAD) -no_init -exit flow/scripts/top_check_names.tcl

# bump list for sign-off's power sources (copied to signoff/, which the top's configuration
# includes) and pin orders for the mesh stop (north) and the home tracker (south), from the
# final database
HANDOFF_STAGE ?= final
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/$(HANDOFF_STAGE).odb flow/$(TOP)/write_bumps.tcl flow/$(TOP)/bumps.tcl flow/$(TOP)/setup.tcl
	$(call top_stage,bumps,HANDOFF_STAGE=$(HANDOFF_STAGE) $(OPENROAD) -no_init -exit flow/$(TOP)/write_bumps.tcl)
	cp $@ signoff/$(TOP).bumps.toml

$(TOP_BUILD)/pin_order_mesh_stop.txt: $(TOP_BUILD)/$(HANDOFF_STAGE).odb flow/$(TOP)/pin_order.tcl
	$(call top_stage,pin_order,HANDOFF_STAGE=$(HANDOFF_STAGE) $(OPENROAD) -no_init -exit flow/$(TOP)/pin_order.tcl)

# every mode's constraints on the synthesized netlist, one session a mode
top_modes = flow func mbist shift capture
$(TOP_BUILD)/reports/mode_%.txt: $(TOP_BUILD)/synth.v $(partition_views) flow/$(TOP)/read_mode.tcl $(top_sdc)
	$(call top_stage,mode_$*,MODE=$* $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/$(TOP)/read_mode.tcl)

$(TOP_BUILD)/reports/modes.txt: $(foreach mode,$(top_modes),$(TOP_BUILD)/reports/mode_$(mode).txt)
	cat $^ > $@

# hand-off views of the final top, each corner's Liberty and each mode's SDC in a session
# of its own. Another VIEW_STAGE writes them from that database with estimated wires.
VIEW_STAGE ?= final
view_corners = slow typical fast
view_modes = func mbist shift capture
view_partitions = $(if $(filter place,$(VIEW_STAGE)),$(PARTITION_VIEWS),$(FINAL_VIEWS))
view_env = $(if $(filter place,$(VIEW_STAGE)),$(top_env),$(final_env)) VIEW_STAGE=$(VIEW_STAGE)
view_files = $(TOP_BUILD)/$(VIEW_STAGE).odb flow/scripts/top_views.tcl $(top_libs) flow/$(TOP)/setup.tcl

$(TOP_BUILD)/$(TOP).lef: $(view_files)
	$(call top_stage,views_abstract,VIEW=abstract $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_views.tcl,$(view_env))

$(TOP_BUILD)/$(TOP)_%.lib: $(view_files) $(view_partitions)/$(PARTITION)/$(PARTITION)_%.lib $(top_sdc)
	$(call top_stage,views_$*,VIEW=liberty VIEW_CORNER=$* $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_views.tcl,$(view_env))

# written on the database, then read back on the netlist in a fresh session
$(TOP_BUILD)/$(TOP)_%.sdc: $(view_files) $(foreach corner,$(view_corners),$(view_partitions)/$(PARTITION)/$(PARTITION)_$(corner).lib) $(top_sdc)
	$(call top_stage,views_sdc_$*,VIEW=sdc VIEW_MODE=$* $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_views.tcl,$(view_env))
	$(call top_stage,views_sdc_$*_check,VIEW=sdc_check VIEW_MODE=$* $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/scripts/top_views.tcl,$(view_env))

views: $(TOP_BUILD)/$(TOP).lef $(foreach corner,$(view_corners),$(TOP_BUILD)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(view_modes),$(TOP_BUILD)/$(TOP)_$(mode).sdc)

.PHONY: views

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
grt: $(TOP_BUILD)/grt.odb
route: $(TOP_BUILD)/route.odb
eco: $(TOP_BUILD)/eco.odb
final: $(TOP_BUILD)/final.odb
gds: $(TOP_BUILD)/final.gds
final_image: $(TOP_BUILD)/final.png
bumps: $(TOP_BUILD)/bumps.toml
pin_orders: $(TOP_BUILD)/pin_order_mesh_stop.txt
modes: $(TOP_BUILD)/reports/modes.txt
scan_chains: $(TOP_BUILD)/reports/scan_chains.txt
congestion: $(TOP_BUILD)/reports/place_congestion.rpt
congestion_cts: $(TOP_BUILD)/reports/cts_congestion.rpt

.PHONY: synth floorplan place cts grt route eco final gds final_image check_names bumps pin_orders modes scan_chains congestion congestion_cts snapshot
