source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/channels.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

load_stage floorplan
set_dont_use_cells $place_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments

# scan flip-flops
scan_swap_flops $scan_enable $scan_exclude

# scan chains in the order of a first placement
# The chains are stitched ahead of the timing-driven placement, because odb edits after it
# crashed the next repair_design.
global_placement -density $place_density
scan_stitch_chains scan_in scan_out $scan_row_pitch DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R

# global placement
global_placement -timing_driven -density $place_density

# Regions of the floorplan guide global placement only: kept as fences, they left no room for the
# buffers that repair puts on the nets leaving them, and legalization failed.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# block's own moves on the global placement
source flow/$::env(BLOCK)/forwarding.tcl
source flow/$::env(BLOCK)/spread.tcl

# electrical and timing repair
# The scan enable is a constant in every mode, which repair leaves alone, so its case analysis
# is lifted while repair buffers it. Unbuffered, its port loads the level above with 3.7 pF.
# The failing paths are listed before timing repair too: they show the logic that repair hides.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
set_repair_limits
repair_design
set_case_analysis 0 [get_ports $scan_enable]
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max 0 -format summary > $::build/reports/place_unrepaired.rpt
repair_timing -setup -setup_margin $setup_margin
move_channel_buffers place

# legalization
pad_band_cells
detailed_placement
optimize_mirroring
check_placement

# supplies of the scan flip-flops and buffers added since the floorplan
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing with ideal clocks
estimate_parasitics -placement
report_stage place
save_stage place
