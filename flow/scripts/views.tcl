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
# The abstract's obstructions cover the partition's whole outline. The writer ends them at
# the outermost shape, which moves with the routing (R10: 0.26 um above the south edge
# routed, 0.52 um placed; R27: 0.421 um from the west edge routed, 0.54 um placed), and the
# level above reads the abstract from its floorplan on, before the partition's last route
# is done.
proc full_outline_obstructions {file} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set width [format %.3f [expr {[[$block getDieArea] xMax] / $units}]]
  set height [format %.3f [expr {[[$block getDieArea] yMax] / $units}]]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set obstructions 0
  set changed 0
  set out {}
  foreach line $lines {
    switch -- [string trim $line] {
      OBS { set obstructions 1 }
      END { set obstructions 0 }
    }
    if {$obstructions && [regexp {^(\s*RECT\s+)(\S+)\s+\S+\s+(\S+)\s+\S+\s*;\s*$} $line -> lead left right]} {
      set line "${lead}0 0 $width $height ;"
      incr changed
    }
    lappend out $line
  }
  if {!$changed} {
    error "views: no obstruction found in $file"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::build/$design.lef
  full_outline_obstructions $::build/$design.lef
}
