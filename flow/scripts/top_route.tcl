# Top detailed route on M2 to M7 and fill
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_top_stage grt
source flow/$::env(BLOCK)/repeaters.tcl

# detailed route
# The global route's guides and the blockages over the partitions come with the database.
# A pass over the column took 39 minutes at six threads, and T17 still had 5,764
# violations after its second pass (20,310 after the first), so the router now stops
# after its fourth. What is left is reported and listed by the sign-off run.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::build/reports/route_drc.rpt -droute_end_iter 3 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# fill
set fill_cells {}
foreach vt $place_vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fill_cells
check_placement
connect_supplies

check_names
save_stage route
