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
# The first passes sweep the whole die (36 to 42 minutes each at six threads on T22), and
# the later ones only the few spots left, so the router runs 21 passes as the partition's
# does. T22 stopped after four with 561 violations in the column.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::build/reports/route_drc.rpt -droute_end_iter 20 -verbose 1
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
