# Placement-estimated SPEF of one stage database, a stand-in for testing the flat run's SPEF path
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

if {$::env(BLOCK) eq "sf_top"} {
  source flow/lib/top_views.tcl
  read_top_corners $place_vts $macros $partitions
} else {
  read_corners $place_vts $macros
}
read_db $::env(ESTIMATE_DB)

set_wire_parasitics [lindex [split $clock_layers -] end]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
