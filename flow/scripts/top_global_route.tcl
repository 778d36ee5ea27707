# Top global route on M2 to M7 (M8 and M9 carry power only), repair on its parasitics
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

# The constraints are read with the tree in place, before any parasitics.
set ::clock_tree_built 1
load_top_stage cts
source flow/$::env(BLOCK)/repeaters.tcl
set_dont_use_cells $place_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end]

# global route
# Without -allow_congestion an overflow stops the stage here, ahead of detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
block_partition_layers $partition_layers
set_routing_adjustments
global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file [file normalize $::build/reports/global_route_congestion.rpt]
estimate_parasitics -global_routing
report_stage global_route

# repair on the routed wires, then a second global route
# Inside an incremental route, hold repair routed again after every buffer and had not ended
# after 52 minutes at 8,226 endpoints (T15), so the nets are routed again whole afterwards.
# On global-route parasitics hold repair still routes each new buffer's nets, and had printed
# no progress after 30 minutes at 4,383 and 4,237 endpoints (T16, T17). Hold paths are short,
# so hold is repaired on the placement estimate, and the routed block's ECO checks it.
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin
repair_with_ideal_clock_derates placement
detailed_placement
check_placement
connect_supplies
global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file [file normalize $::build/reports/global_route_repaired_congestion.rpt]

estimate_parasitics -global_routing
report_stage global_route_repaired
check_names
save_stage grt
