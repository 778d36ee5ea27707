# Abstract and timing views of a partition for the level above, one corner a session
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output.
read_physical $place_vts $macros
foreach lib [concat [cell_libs $corner $place_vts] [macro_libs $macros]] {
  read_liberty $lib
}
read_db $::build/$stage.odb
if {[file exists $::build/$stage.spef]} {
  read_spef $::build/$stage.spef
}

# The model would count the clock port's driving cell into every arc, so the
# constraints are read without port drivers here.
set ::partition_views 1
set ::clock_tree_built [expr {$stage ne "place"}]
read_mode $flow_mode
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
# A tree stage has no extraction: its wires are estimated from the placement with the
# block's per-micron figures for routed wires, as the tree and global route stages do.
if {$stage ne "place" && ![file exists $::build/$stage.spef]} {
  set_wire_parasitics [lindex [split $clock_layers -] end] $routed_wire_rc
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::build/$design.lef
}
