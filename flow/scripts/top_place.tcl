# Top placement with the partitions fixed as macros
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

load_top_stage floorplan
set_dont_use_cells $place_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# scan flip-flops
scan_swap_flops $scan_enable $scan_exclude

# scan chains in the order of a first placement
# The chains are stitched ahead of the final placement, because odb edits after it
# crashed the next repair_design.
global_placement -density $place_density
scan_stitch_chains scan_in scan_out $scan_row_pitch DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R

# global placement
# Timing-driven placement stops in its trial repair on a wire that crosses a
# partition with no row along it (RSZ-2008), so the top is placed by wire
# length and timing is left to repair.
global_placement -density $place_density

# The channel repeaters stay FIRM through global placement. Repair may now size
# them, so legalization must be free to move them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# electrical and timing repair
estimate_parasitics -placement
repair_design
# Rebuffering meets the same wires (RSZ-2008), so timing repair here sizes,
# swaps and clones only. The channel repeaters and repair_design's buffers
# carry the long wires.
repair_timing -setup -setup_margin $setup_margin -skip_buffering

# legalization
# A few cells pulled toward the outer channels end up over u_bank1 or u_bank2,
# more than the default 27 um from a legal row, so they may move across the
# partition. The long wires that such a move leaves get a second repair.
detailed_placement -max_displacement {200 30}
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

# timing with ideal clocks
estimate_parasitics -placement
report_stage place
save_stage place
