# Extraction, final timing in every corner, and the block's netlist and parasitics
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
# A block's ECO settings may start the final stage from another stage's database.
source flow/$::env(BLOCK)/eco.tcl
if {![info exists final_source]} {
  set final_source eco
}
load_stage $final_source

# Extraction drops the router's patches, so the database and the DEF are written first.
save_stage final

# parasitics
# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::build/final.spef
}
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, so they are read again on the extracted wires as sign-off reads them.
read_mode $flow_mode

report_stage final

# insertion delay for the level above, extracted parasitics
write_clock_latency $::build/clock_latency.txt
write_verilog -remove_cells $physical_cells $::build/final_netlist.v
