# Top placement with the partitions fixed as macros
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/top_scan.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

load_top_stage floorplan

set_dont_use_cells $place_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

source flow/$::env(BLOCK)/repeaters.tcl

# scan flip-flops
# The swap hangs SE on the port's net, which is held as a crossing, so the
# hold is lifted while the swap runs.
[[$block findBTerm $scan_enable] getNet] setDoNotTouch 0
scan_swap_flops $scan_enable $scan_exclude
scan_enable_to_column $scan_enable

# column region
# Placed over the whole core, where the column is a tenth of the area and the
# rest is partitions and channels, global placement diverged at an
# overflow near 0.2 (GPL-0998) and left cells over the partitions. A region
# of the column's own gives it a bin grid of its own, and it converges.
set region [odb::dbRegion_create $block column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $column_left [$core yMin] $column_right [$core yMax]
set column_group [odb::dbGroup_create $region column]
proc join_column {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst getGroup] ne "NULL"} continue
    $::column_group addInst $inst
  }
}
join_column

# scan chains in the order of a first placement
# The chains are stitched ahead of the timing-driven placement, because odb
# edits after it crashed the next repair_design.
global_placement -density $place_density
set partition_lengths [partition_chain_lengths [file dirname [partition_lef $partitions]]/scan_chains.txt]
# The scan inputs of the east partition are four crossings from the west edge,
# too far for the port's budget, so its chains start with a top flip-flop.
set scan_nets [top_scan_stitch scan_in scan_out DLLx1_ASAP7_75t_R $partitions $partition_lengths \
  [list [$east_bank getName]]]

# Chain ends and partition scan pins reach the west edge through the channels.
mark_existing
set count 0
foreach net $scan_nets {
  incr count [route_crossings $net]
}
puts "scan: $count chain nets routed through repeaters"
join_column

# global placement
global_placement -timing_driven -density $place_density

# Repair's buffers stay beside their drivers in the column, so the region is
# not kept as a fence.
odb::dbGroup_destroy $column_group
odb::dbRegion_destroy $region

# The repeaters at the column's edges may now be sized, so legalization must
# be free to move them. Those in the channels stay fixed.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# electrical and timing repair
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max 0 -format summary > $::build/reports/place_unrepaired.rpt
repair_timing -setup -setup_margin $setup_margin

# legalization
detailed_placement
optimize_mirroring
check_placement

check_column

# supplies of the scan flip-flops and buffers added since the floorplan
connect_supplies
check_supplies

# timing with ideal clocks
estimate_parasitics -placement
report_stage place
check_names
save_stage place
