# One mode's constraints on the synthesized top: read, check_setup, worst slack with ideal clocks
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set mode $::env(MODE)

read_top_physical $place_vts $macros $partitions
read_top_corners $place_vts $macros $partitions
read_verilog $::build/synth.v
link_design $design
read_sdc constraints/$design/$mode.sdc

sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  puts $problems
  error "$mode: check_setup is not clean"
}

set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
set handle [open $::build/reports/mode_$mode.txt w]
puts $handle [format "%-8s check_setup clean, setup_wns %.1f ps (slow), hold_wns %.1f ps (fast), ideal clocks, synthesized netlist" \
  $mode $setup $hold]
close $handle
