# Top clock tree: the block's trunk plan, then timing repair against the propagated clocks
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

load_top_stage place
set_dont_use_cells $place_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers

# trunk, trees and balance
source flow/$::env(BLOCK)/clock.tcl
detailed_placement -max_displacement {200 30}

# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_mode $flow_mode
estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement -max_displacement {200 30}
check_placement

save_stage cts
estimate_parasitics -placement
report_stage cts
