# Trial global route of the placed top (or, with TRIAL_STAGE=cts, of the top
# after its tree), and its timing on the routed layers
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "place"}]
# After the tree the constraints are read with the clocks propagated, before any parasitics.
set ::clock_tree_built [expr {$stage ne "place"}]
load_top_stage $stage
source flow/$::env(BLOCK)/repeaters.tcl
set_wire_parasitics [lindex [split $clock_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers
block_partition_layers $partition_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file [file normalize $::build/reports/${stage}_congestion.rpt]

estimate_parasitics -global_routing
set clocks [expr {$stage eq "place" ? "ideal clocks" : "propagated clocks"}]
set handle [open $::build/reports/${stage}_global_route.summary w]
puts $handle [format "global route setup_wns %.1f setup_tns %.1f hold_wns %.1f (ps, %s, routed wires)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast] $clocks]
close $handle
sta::redirect_file_begin $::build/reports/${stage}_global_route.rpt
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
report_checks -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {cap slew fanout input_pin} -digits 1
sta::redirect_file_end
