# Global route with repair on its parasitics, then antenna repair
source flow/lib/stage.tcl
source flow/lib/channels.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_stage cts
set_dont_use_cells $tree_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end] $routed_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments

# global route
# The overflow left after a few rounds lies in gcells over the macros' pin edges, whose M4 capacity
# is 0 although the detailed router reaches the pins from the column. Further rounds cannot remove
# it, so routing goes on and the detailed router's DRC count decides.
global_route -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $::build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on global-route parasitics, then a second global route
# Incremental global routing stops on the pin-edge overflow (GRT-0232) where the full route goes
# on, so the nets are routed again whole after the repair.
move_channel_buffers grt
set_repair_limits
# The scan enable is buffered here too, with its case analysis lifted as in placement: a fanout
# buffer that placement left with 32 loads over 77 by 92 um gave 516 ps slews on R21.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
move_channel_buffers grt_repaired
detailed_placement
global_route -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $::build/reports/route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_stage grt

# antennas ahead of detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement

save_stage grt
