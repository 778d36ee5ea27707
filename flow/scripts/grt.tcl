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
# After five rounds R23 left 470 gcells of overflow, every one of them a net run straight across
# the macro row on M4 between two columns (the clock's delay buffers, repair buffers and scan
# links), and the detailed router left 84 M4 shorts there. Twelve more rounds took R23's
# repaired route to no overflow, the nets going down through the band instead.
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, so they are read again on the global route's wires. Chosen before
# the tree's wires, R23's reference made its port hold read 8 to 10 ps better than sign-off.
read_mode $flow_mode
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
repair_timing -hold -hold_margin $route_hold_margin
move_channel_buffers grt_repaired
detailed_placement
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::build/reports/route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_stage grt

# antennas ahead of detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement

save_stage grt
