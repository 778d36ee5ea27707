# Clock tree, then timing repair against the propagated clocks
source flow/lib/stage.tcl
source flow/lib/channels.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

load_stage place
set_dont_use_cells $tree_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end] $routed_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments

# tree
source flow/$::env(BLOCK)/clock.tcl
move_channel_buffers cts_tree
detailed_placement

# Port budgets now count from the mean arrival at the registers, so the constraints
# are read again with the tree in place.
set ::clock_tree_built 1
read_mode $flow_mode
estimate_parasitics -placement
report_clock_skew -digits 1 > $::build/reports/cts_skew.rpt
set_repair_limits
# The scan enable is buffered here too, with its case analysis lifted as in placement: a fanout
# buffer that placement left with 32 loads over 77 by 92 um gave 516 ps slews on R21.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
move_channel_buffers cts
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage cts
save_stage cts

# insertion delay for the level above, placement parasitics
write_clock_latency $::build/clock_latency.txt
