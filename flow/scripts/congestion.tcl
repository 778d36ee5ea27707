source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

# trial global route on the placed database
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file [file normalize $::build/reports/place_congestion.rpt]
