# Stages of one block: make synth|floorplan|place|cts|grt|route|final BLOCK=name

BLOCK ?= sf_bank
NUM_THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

FLOW_BUILD = build/$(BLOCK)
export BLOCK NUM_THREADS PLATFORM_DIR
export BUILD_DIR = $(FLOW_BUILD)

flow_libs = $(sort $(wildcard flow/lib/*.tcl))
# A stage reads the block's settings and its own block files.
stage_sources_floorplan = floorplan.tcl pdn.tcl
stage_sources_place = forwarding.tcl spread.tcl
stage_sources_cts = clock.tcl
stage_sources_eco = eco.tcl
stage_files = flow/$(BLOCK)/setup.tcl $(wildcard $(addprefix flow/$(BLOCK)/,$(stage_sources_$(1))))
block_sdc = $(sort $(wildcard constraints/$(BLOCK)/*.sdc))
block_rtl = $(shell echo 'source flow/$(BLOCK)/setup.tcl; puts $$rtl_files' | tclsh)
tool_settings = 'BLOCK=$(BLOCK)' 'NUM_THREADS=$(NUM_THREADS)' 'PLATFORM_DIR=$(PLATFORM_DIR)'

# A stage's input list is rewritten only when a hash or a setting in it changes, so a stage is
# redone for new content and never for a new date alone.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# A failed stage leaves no output, so the next make runs it again.
define run_stage
@mkdir -p $(FLOW_BUILD)/logs
@echo "$(BLOCK) $(1)"
@start=$$(date +%s); \
  $(2) > $(FLOW_BUILD)/logs/$(1).out 2>&1 \
  || { rm -f $@; grep -E '^(\[ERROR|Error|ERROR)' $(FLOW_BUILD)/logs/$(1).out | head -20; tail -20 $(FLOW_BUILD)/logs/$(1).out; exit 1; }; \
  echo "$(BLOCK) $(1) done in $$(( $$(date +%s) - start )) s"
endef

# synthesis
$(FLOW_BUILD)/synth.inputs: FORCE
	$(call stamp,$(block_rtl) flow/scripts/synth.tcl flow/lib/platform.tcl flow/$(BLOCK)/setup.tcl,$(tool_settings) '$(shell $(YOSYS) -V)')

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	$(call run_stage,synth,$(YOSYS) -c flow/scripts/synth.tcl -l $(FLOW_BUILD)/logs/synth.log)
	@cat $(FLOW_BUILD)/reports/synth_summary.txt

synth: $(FLOW_BUILD)/synth.v

# OpenROAD stages, each from the database of the one before
define openroad_stage
$(FLOW_BUILD)/$(1).inputs: FORCE $(FLOW_BUILD)/$(2)
	$$(call stamp,$(FLOW_BUILD)/$(2) flow/scripts/$(1).tcl $$(flow_libs) $$(call stage_files,$(1)) $$(block_sdc),$$(tool_settings) '$$(shell $(OPENROAD) -version)')

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) -log $(FLOW_BUILD)/logs/$(1).log flow/scripts/$(1).tcl)
	@cat $(FLOW_BUILD)/reports/$(1).summary 2>/dev/null || true

$(1): $(FLOW_BUILD)/$(1).odb
endef

$(eval $(call openroad_stage,floorplan,synth.v))
$(eval $(call openroad_stage,place,floorplan.odb))
$(eval $(call openroad_stage,cts,place.odb))
$(eval $(call openroad_stage,grt,cts.odb))
$(eval $(call openroad_stage,route,grt.odb))
# parasitics of the routed block in a session of its own, for the timing ECO
$(FLOW_BUILD)/extract.inputs: FORCE $(FLOW_BUILD)/route.odb
	$(call stamp,$(FLOW_BUILD)/route.odb flow/scripts/extract.tcl $(flow_libs) $(call stage_files,extract) $(block_sdc),$(tool_settings) '$(shell $(OPENROAD) -version)')

$(FLOW_BUILD)/route.spef: $(FLOW_BUILD)/extract.inputs
	$(call run_stage,extract,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) -log $(FLOW_BUILD)/logs/extract.log flow/scripts/extract.tcl)
	@cat $(FLOW_BUILD)/reports/route.summary

$(eval $(call openroad_stage,eco,route.spef))
# The block's ECO settings name the database that the final stage starts from.
final_source = $(shell echo 'source flow/$(BLOCK)/setup.tcl; if {[file exists flow/$(BLOCK)/eco.tcl]} {source flow/$(BLOCK)/eco.tcl}; puts [expr {[info exists final_source] ? $$final_source : "eco"}]' | tclsh)
stage_sources_final = eco.tcl
$(eval $(call openroad_stage,final,$(final_source).odb))

# trial global route and pictures of the placed block
image_lefs = $(shell echo 'source flow/lib/platform.tcl; source flow/$(BLOCK)/setup.tcl; puts [concat [cell_lefs $$place_vts] [macro_lefs $$macros]]' | tclsh)

$(FLOW_BUILD)/reports/place_congestion.rpt: $(FLOW_BUILD)/place.odb flow/scripts/congestion.tcl
	$(call run_stage,congestion,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) -log $(FLOW_BUILD)/logs/congestion.log flow/scripts/congestion.tcl)
	@grep -A9 'Final congestion report' $(FLOW_BUILD)/logs/congestion.out

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/scripts/image.py
	$(PYTHON_EXE) flow/scripts/image.py $(FLOW_BUILD)/place.def $@ $(image_lefs) > $(FLOW_BUILD)/logs/image.out 2>&1

$(FLOW_BUILD)/place_congestion.png: $(FLOW_BUILD)/reports/place_congestion.rpt flow/scripts/image.py
	$(PYTHON_EXE) flow/scripts/image.py $(FLOW_BUILD)/place.def $@ --congestion=$< $(image_lefs) > $(FLOW_BUILD)/logs/image.out 2>&1

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb flow/scripts/image.py
	$(PYTHON_EXE) flow/scripts/image.py $(FLOW_BUILD)/final.def $@ $(image_lefs) > $(FLOW_BUILD)/logs/image_final.out 2>&1

image: $(FLOW_BUILD)/place.png
final_image: $(FLOW_BUILD)/final.png
congestion: $(FLOW_BUILD)/place_congestion.png

# floorplan targets on the placed database
check_floorplan: $(FLOW_BUILD)/place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

.PHONY: synth floorplan place cts grt route eco final image final_image congestion check_floorplan FORCE
FORCE:

# partition views for the level above: LEF and one Liberty file a corner, each in its own session
VIEW_STAGE ?= place
view_corners = slow typical fast
$(FLOW_BUILD)/$(BLOCK)_%.lib: $(FLOW_BUILD)/$(VIEW_STAGE).odb flow/scripts/views.tcl $(block_sdc)
	$(call run_stage,views_$*,VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) -log $(FLOW_BUILD)/logs/views_$*.log flow/scripts/views.tcl)

views: $(foreach corner,$(view_corners),$(FLOW_BUILD)/$(BLOCK)_$(corner).lib)

.PHONY: views

# GDS: the kit's cell layouts merged into the final DEF by KLayout. The kit's SRAMs have no
# layout, so their cells stay empty. LEF paths in the technology file count from the DEF's folder.
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
gds_cells = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_parts ?=
gds_lefs = $(shell echo 'source flow/lib/platform.tcl; source flow/$(BLOCK)/setup.tcl; puts [concat [cell_lefs $$place_vts] [macro_lefs $$macros]]' | tclsh)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/gds/klayout.lyt --lef-files $(gds_lefs) $(gds_part_lefs) --reference-dir $(FLOW_BUILD) \
	  > $(FLOW_BUILD)/logs/gds.out 2>&1
	$(call run_stage,gds,GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(BLOCK) -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(gds_cells) $(gds_parts)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/gds/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

gds: $(FLOW_BUILD)/final.gds

.PHONY: gds
