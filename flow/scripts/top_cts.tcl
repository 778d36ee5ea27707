# Top clock tree: the block's trunk plan and the trees below it
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

load_top_stage place
source flow/$::env(BLOCK)/repeaters.tcl
set_dont_use_cells $place_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers

# trunk, trees and balance
source flow/$::env(BLOCK)/clock.tcl
detailed_placement -max_displacement {200 30}
connect_supplies
check_names

# Reading the constraints again in this session, with the parasitics
# estimated, crashed OpenSTA (signal 11 in delaysInvalidFromFanin), so timing
# repair runs in a session of its own that reads them first.
write_db $::build/cts_tree.odb
