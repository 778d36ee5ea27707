# Timing ECO on the routed top: repair on the extracted wires, then route what changed
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_top_stage route
source flow/$::env(BLOCK)/repeaters.tcl
set_dont_use_cells $place_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments
foreach corner {slow fast} {
  read_spef -corner $corner $::build/route.spef
}

# cells before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair
# Unchanged cells are locked while new and resized ones are legalized, so that the routed
# wires of every other net stay where they are.
remove_fillers
global_route -start_incremental -allow_congestion
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin
repair_with_ideal_clock_derates
report_stage eco
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
connect_supplies

# The wires of every net on an added, resized or moved cell are destroyed, and the router
# connects those nets again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added or changed, wires of [dict size $touched] nets destroyed"
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file normalize $::build/reports/eco_congestion.rpt]

# route and fill
# The router sweeps the whole die in its first pass however few nets changed (T17's
# patch: 50% of the die in 33 minutes at three threads), and that pass and the next
# also work on what the route stage left. T21's ECO (1,077 cells added or changed) left
# 6,498 violations after its first pass where the route stage had left 371, so the ECO
# runs the route stage's four passes.
detailed_route -output_drc $::build/reports/eco_drc.rpt -droute_end_iter 3 -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
set fill_cells {}
foreach vt $place_vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fill_cells
check_placement
connect_supplies

check_names
save_stage eco
