# Top timing repair on the clock tree, with the constraints read after the tree
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

# Port budgets count from the mean arrival at the registers, so the
# constraints are read with the tree in place and the clocks propagated. They
# are read ahead of the parasitics: set_load on the ports after
# estimate_parasitics crashed OpenSTA (signal 11).
read_top_corners $place_vts $macros $partitions
read_db $::build/cts_tree.odb
set ::clock_tree_built 1
read_mode $flow_mode

source flow/$::env(BLOCK)/repeaters.tcl
set_dont_use_cells $place_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
# repair, every violating endpoint
repair_with_ideal_clock_derates
detailed_placement -max_displacement {200 30}
check_placement
connect_supplies

check_names
save_stage cts
estimate_parasitics -placement
report_stage cts
