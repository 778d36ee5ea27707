# Top routing: global route on M2 to M7 (M8 and M9 carry power only), detailed route and fill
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
# An overflow stops the stage here rather than in detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
block_partition_layers $partition_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file [file normalize $::build/reports/route_congestion.rpt]
estimate_parasitics -global_routing
report_stage global_route

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::build/reports/route_drc.rpt -verbose 1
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

save_stage route
if {$violations > 0} {
  error "$violations routing violations left, see $::build/reports/route_drc.rpt"
}
