# Top extraction, final timing, netlist, parasitics and clock latency
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_top_stage $final_source
source flow/$::env(BLOCK)/repeaters.tcl

# Extraction drops the router's patches, so the database and the DEF are written first.
check_names
save_stage final

# parasitics
# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::build/final.spef
}

report_stage final

# clock arrival for the bump and pin hand-off, netlist without physical cells
write_clock_latency $::build/clock_latency.txt
write_verilog -remove_cells $physical_cells $::build/final_netlist.v

# static drop estimate
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021), so they get the extraction rules' values. The bumps are taken as
# the analysis' own regular array, an estimate only.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx [expr {int($bump_pitch)}] -bump_dy [expr {int($bump_pitch)}] \
  -bump_size [expr {int($bump_pad)}]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS \
    -voltage_file $::build/reports/final_ir_$net.csv
}
