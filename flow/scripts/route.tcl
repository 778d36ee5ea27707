# Detailed route on the global route's guides, and fill
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_stage grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
detailed_route -output_drc $::build/reports/route_drc.rpt -drc_report_iter_step 5 \
  -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
check_antennas -report_file $::build/reports/route_antennas.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement

save_stage route
