source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

# netlist
read_physical $place_vts $macros
read_corners $place_vts $macros
read_verilog $::build/synth.v
link_design $design
read_mode $flow_mode

# outline, macros, regions, pins
source flow/$::env(BLOCK)/floorplan.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$::env(BLOCK)/pdn.tcl

report_design_area
save_stage floorplan
