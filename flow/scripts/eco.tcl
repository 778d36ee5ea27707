# Timing ECO on the routed block: repair on the extracted wires, then route what changed
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/eco.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_stage route
set_dont_use_cells $tree_dont_use
set_wire_parasitics [lindex [split $clock_layers -] end] $routed_wire_rc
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
# The extracted wires stand for every net that the repair leaves alone; new and changed nets
# are estimated from the global route. Unchanged cells are locked while new and resized ones
# are legalized, so that the routed wires of every other net stay where they are.
remove_fillers
global_route -start_incremental -allow_congestion
set_repair_limits
repair_design
# Setup is repaired by sizing and threshold voltage only. A buffer or clone makes nets that
# the extracted wires don't cover, timed without any wire (EST-0027): on R13 one clone read
# as met here drove 16 loads in 134.8 ps once routed, and the block went from -36.0 to
# -101.9 ps.
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_stage eco_repair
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
global_connect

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
  -congestion_report_file $::build/reports/eco_congestion.rpt

# route and fill
# The router's first passes sweep the whole block again, and work on what the route stage left
# as well as on the nets that the repair changed.
detailed_route -output_drc $::build/reports/eco_drc.rpt -droute_end_iter [expr {$eco_route_passes - 1}] \
  -save_guide_updates -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
check_antennas -report_file $::build/reports/eco_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement

save_stage eco
