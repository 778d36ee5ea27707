# Detailed route on the global route's guides, and fill
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_stage grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# The router stops after its 21st pass, and what is left is reported and listed by the
# sign-off run. R10 stopped after the fifth (22,601, 10,123, 9,845, 4,686 and 3,536
# violations, 20 to 28 minutes a pass): the passes from the fourth on raise the cost of each
# violation's place and leave the guides, and the fourth and fifth took 9,845 to 3,536.
# R24's eleven passes still fell from 367 to 174 in the last, a few minutes each.
detailed_route -output_drc $::build/reports/route_drc.rpt -droute_end_iter 20 \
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
