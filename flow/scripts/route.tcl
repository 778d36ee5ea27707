# Detailed route on the global route's guides, and fill
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_stage grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# The router stops after its third pass (B16: 22,221 violations after the first, 21 minutes a
# pass), and what is left is reported and listed by the sign-off run.
detailed_route -output_drc $::build/reports/route_drc.rpt -droute_end_iter 2 \
  -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
check_antennas -report_file $::build/reports/route_antennas.rpt
write_db $::build/route_unfilled.odb

# fill
filler_placement $fill_cells
global_connect
check_placement

save_stage route
