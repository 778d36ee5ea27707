# Top floorplan: the partitions are placed as macros from their abstracts
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

# netlist
read_top_physical $place_vts $macros $partitions
read_top_corners $place_vts $macros $partitions
read_verilog $::build/synth.v
link_design $design
read_mode $flow_mode

# outline, partitions, macros, pins, channels
source flow/$::env(BLOCK)/floorplan.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ties next to their loads
set tie_tag [vt_tag [lindex $synth_vts 0]]
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$tie_tag/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$tie_tag/H] 0]

# channel repeaters
source flow/$::env(BLOCK)/channels.tcl

# power grid
source flow/$::env(BLOCK)/pdn.tcl

report_design_area
check_names
save_stage floorplan
