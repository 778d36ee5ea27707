# Pin orders for the neighbours: the mesh stop on the north edge, the home tracker on the south edge
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "final"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc pin_edge {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# pins by edge
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box $die]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend edges($edge) [list [$bterm getName] [[$box getTechLayer] getName] $centre]
    }
  }
}

foreach {edge neighbour patterns} {north mesh_stop {req* clk rst_n} south home_tracker {rsp*}} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted 1 }
    }
    set on_edge [expr {[lsearch -index 0 -exact $edges($edge) $name] >= 0}]
    if {$wanted != $on_edge} {
      error "$name is [expr {$on_edge ? "" : "not "}]on the $edge edge"
    }
  }
  set handle [open $build/pin_order_$neighbour.txt w]
  puts $handle "# sf_top $edge edge from $stage.odb, west to east: position, port, layer, centre x (um) from the die's west edge"
  set position 0
  foreach pin [lsort -real -index 2 $edges($edge)] {
    lassign $pin name layer centre
    puts $handle [format "%3d %-16s %s %9.3f" $position $name $layer $centre]
    incr position
  }
  close $handle
  puts "pin order: $position pins on the $edge edge for the $neighbour"
}
