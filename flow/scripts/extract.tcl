# Parasitics of the routed block for its ECO, in a session of its own
# Extraction drops the router's patches from the database in memory, so this session
# writes only the SPEF.
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_stage route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::build/route.spef
}
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, so they are read again on the extracted wires as sign-off reads them.
read_mode $flow_mode
report_stage route
