# Floorplan and scan targets of a placed block and its flow settings (BLOCK, CHECK_DB, CHECK_SETUP,
# and CHECK_EDIT, a script that changes the loaded database before the checks)

set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "sf_bank"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$block_name/place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$block_name/setup.tcl"}]

# Targets of the plan: utilization in percent of the core (cells, taps and macros, no fill).
set targets {
  sf_bank {utilization 54.0 tolerance 2.0 placed_growth 2.4 tap_distance 30.0 chain_max 400 chain_spread 0.02 slvt_max 28.0}
}

set passed 0
set failed 0
proc result {ok item detail} {
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
  }
}
proc finish {} {
  puts "check_floorplan $::block_name: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# inputs
if {![dict exists $targets $block_name]} {
  result 0 targets "no floorplan targets for $block_name"
  finish
}
set target [dict get $targets $block_name]
if {[catch {source $settings} message]} {
  result 0 settings "$settings: $message"
  finish
}
set limits_file signoff/$block_name.limits.toml
if {[catch {open $limits_file} handle]} {
  result 0 limits "$limits_file: $handle"
  finish
}
set limits [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  result 0 limits "$limits_file gives no top_layer and top_supply_layer"
  finish
}
if {![file exists $database]} {
  result 0 database "$database does not exist"
  finish
}
read_db $database
if {[info exists ::env(CHECK_EDIT)] && [catch {source $::env(CHECK_EDIT)} message]} {
  result 0 edit "$::env(CHECK_EDIT): $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# instances by kind
set macro_insts {}
set taps {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macro_insts $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } else {
    lappend cells $inst
  }
  set cell_area [expr {$cell_area + $area}]
}

# utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set wanted [dict get $target utilization]
set tolerance [dict get $target tolerance]
# A placed block has no clock tree, hold or ECO buffers yet, which later add about 2.4 points
# on the same core (R13: 51.9% placed, 54.3% routed), so it is held to the target less that.
if {[file tail $database] eq "place.odb"} {
  set wanted [expr {$wanted - [dict get $target placed_growth]}]
}
result [expr {abs($utilization - $wanted) <= $tolerance}] utilization \
  [format "%.1f%% of %.0f um2 (target %.1f +/- %.0f)" $utilization $core_area $wanted $tolerance]
result [expr {abs(100.0 * $target_utilization - [dict get $target utilization]) < 0.01}] utilization_setting \
  "target_utilization $target_utilization"

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0 && [llength $cells] > 0}] placed "[llength $cells] cells, $unplaced instances unplaced"

# supplies
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply [$inst getName]
      break
    }
  }
}
result [expr {![llength $open_supply]}] supplies \
  [expr {[llength $open_supply] ? "[llength $open_supply] instances with a supply pin off its net, e.g. [lindex $open_supply 0]" : "every supply pin on a net of its kind"}]

# macros inside the core and on the grid
set grid [$tech getManufacturingGrid]
set outside {}
set off_grid {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set track_grid [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set tracks [$track_grid getGridY]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set tracks [$track_grid getGridX]
    }
    if {$centre ni $tracks} {
      lappend off_grid [$inst getName]
      break
    }
  }
}
result [expr {[llength $macro_insts] > 0 && ![llength $outside]}] macros_in_core \
  "[llength $macro_insts] macros[expr {[llength $outside] ? ", outside: [join $outside]" : ""}]"
result [expr {![llength $off_grid]}] macros_on_grid \
  [expr {[llength $off_grid] ? "off the grid or pins off track: [join $off_grid]" : "origins on the manufacturing grid, signal pins on track"}]

# facing pairs
# The side of a macro that holds its signal pins, after its orientation.
proc pin_side {inst} {
  set box [$inst getBBox]
  lassign {inf inf -inf -inf} x0 y0 x1 y1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  set distances [list east [expr {[$box xMax] - $x1}] west [expr {$x0 - [$box xMin]}] \
    north [expr {[$box yMax] - $y1}] south [expr {$y0 - [$box yMin]}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
proc check_pairs {kind pattern edge} {
  set pairs {}
  foreach inst $::macro_insts {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name -> first second]} continue
    if {$second eq ""} {
      set pair 0
      set sub $first
    } else {
      set pair $first
      set sub $second
    }
    dict set pairs $pair $sub $inst
  }
  set faults {}
  set gaps {}
  dict for {pair members} $pairs {
    if {[dict size $members] != 2} {
      lappend faults "pair $pair has [dict size $members] macros"
      continue
    }
    set west [dict get $members 0]
    set east [dict get $members 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west getOrient] ne "MY" || [pin_side $west] ne "east"} {
      lappend faults "[$west getName] is [$west getOrient] with pins [pin_side $west]"
    }
    if {[$east getOrient] ne "R0" || [pin_side $east] ne "west"} {
      lappend faults "[$east getName] is [$east getOrient] with pins [pin_side $east]"
    }
    if {[$west_box yMin] != [$east_box yMin]} {
      lappend faults "pair $pair is not level"
    }
    set gap [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
    lappend gaps [format %.2f $gap]
    set column [expr {round(($gap - 2 * $::macro_halo) * 1000) / 1000.0}]
    if {$column < 7.0 || $column > 14.0} {
      lappend faults "pair $pair leaves a column of [format %.2f $column] um inside its halos"
    }
    # Flush with the core edge to within one M4 track, where place_macro puts the pins on track.
    if {$edge eq "north" && [um [expr {[$::core yMax] - [$west_box yMax]}]] >= 0.048} {
      lappend faults "pair $pair is not on the north edge"
    }
    if {$edge eq "south" && [um [expr {[$west_box yMin] - [$::core yMin]}]] >= 0.048} {
      lappend faults "pair $pair is not on the south edge"
    }
  }
  result [expr {[dict size $pairs] > 0 && ![llength $faults]}] $kind \
    [expr {[llength $faults] ? [join $faults {; }] : "[dict size $pairs] facing pairs on the $edge edge, gaps [join $gaps] um"}]
}
check_pairs entry_pairs $entry_macro_name north
check_pairs plru_pair $plru_macro_name south

# keep-outs
set halo [expr {int(round($macro_halo * $dbu))}]
set crowded {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$keep_out xMin] && [$row_box xMin] < [$keep_out xMax]
        && [$row_box yMax] > [$keep_out yMin] && [$row_box yMin] < [$keep_out yMax]} {
      lappend crowded "row [$row getName] at [$inst getName]"
      break
    }
  }
}
foreach inst $cells {
  foreach macro $macro_insts {
    set box [$macro getBBox]
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend crowded "[$inst getName] at [$macro getName]"
    }
  }
}
result [expr {$macro_halo >= 1.0 && ![llength $crowded]}] keep_outs \
  [expr {[llength $crowded] ? "inside a macro halo: [join [lrange $crowded 0 4] {, }]" : "no row or cell within $macro_halo um of a macro"}]

# pins on the designed edge, at the band's height, in their groups
set band_top [$core yMax]
foreach inst $macro_insts {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - $halo)}]
  }
}
set stray {}
set heights {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set on_edge [dict get [list east [expr {[$box xMax] == [$die xMax]}] west [expr {[$box xMin] == [$die xMin]}]] $pin_edge]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {!$on_edge || [$box yMax] > $band_top || [$layer getName] ne $pin_layer} {
    lappend stray $name
  }
  dict set heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
set order_faults {}
set previous_low ""
foreach patterns $pin_groups {
  set ys {}
  dict for {name y} $heights {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend ys $y
        break
      }
    }
  }
  if {![llength $ys]} {
    lappend order_faults "no pin matches $patterns"
    continue
  }
  set high [tcl::mathfunc::max {*}$ys]
  if {$previous_low ne "" && $high >= $previous_low} {
    lappend order_faults "$patterns reaches above the group before it"
  }
  set previous_low [tcl::mathfunc::min {*}$ys]
}
result [expr {[dict size $heights] > 0 && ![llength $stray]}] pins_on_edge \
  [expr {[llength $stray] ? "off the $pin_edge edge, band or layer: [join [lrange $stray 0 9]]" : "[dict size $heights] pins on the $pin_edge edge on $pin_layer below [format %.2f [um $band_top]] um"}]
result [expr {![llength $order_faults]}] pin_groups \
  [expr {[llength $order_faults] ? [join $order_faults {; }] : "north to south: [join [lmap group $pin_groups {join $group ,}] { | }]"}]

# threshold voltage mix
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
result [expr {[llength $cells] > 0 && $share <= [dict get $target slvt_max]}] slvt_share \
  [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt [llength $cells] $share [dict get $target slvt_max]]

# routing layers
proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}
set layer_faults {}
set top_level [level $top_layer]
if {$top_routing_layer ne $top_layer} {
  lappend layer_faults "top_routing_layer $top_routing_layer"
}
foreach {setting range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $range -] low high
  if {[level $low] < 1 || [level $high] < [level $low] || [level $high] > $top_level} {
    lappend layer_faults "$setting $range"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? [level $top_supply_layer] : $top_level}]
      if {[[$box getTechLayer] getRoutingLevel] > $allowed} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set allowed [expr {[$net getSigType] in {POWER GROUND} ? [level $top_supply_layer] : $top_level}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $allowed} {
        lappend layer_faults "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result [expr {![llength $layer_faults]}] routing_layers \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 5] {; }] : "signals M1 to $top_layer (signal $signal_layers, clock $clock_layers), supplies up to $top_supply_layer"}]

# taps
set tap_rows {}
foreach tap $taps {
  lassign [$tap getLocation] x y
  dict lappend tap_rows $y [expr {$x + [[$tap getMaster] getWidth] / 2}]
}
set reach [expr {[dict get $target tap_distance] * $dbu}]
set far 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
  set nearest inf
  if {[dict exists $tap_rows $y]} {
    foreach tap_x [dict get $tap_rows $y] {
      set nearest [expr {min($nearest, abs($tap_x - $centre))}]
    }
  }
  if {$nearest > $reach} {
    incr far
  }
}
result [expr {[llength $taps] > 0 && $far == 0}] taps \
  "[llength $taps] taps, $far cells farther than [dict get $target tap_distance] um from a tap in their row"

# scan chains
proc scan_successor {net} {
  set seen {}
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match BUF* $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set scan_faults {}
set lengths {}
set latches 0
set on_chain {}
set scan_chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr scan_chains
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend scan_faults "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      lappend scan_faults "chain $chain breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend scan_faults "chain $chain ends on $item"
      }
      break
    }
    if {$kind eq "latch"} {
      incr latches
      set net [[$item findITerm Q] getNet]
      continue
    }
    incr length
    dict set on_chain [$item getName] 1
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst $cells {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  lappend scan_faults "$plain_flops flip-flops without scan"
}
if {[dict size $on_chain] != $scan_flops} {
  lappend scan_faults "[expr {$scan_flops - [dict size $on_chain]}] scan flip-flops on no chain"
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > [dict get $target chain_max]} {
    lappend scan_faults "a chain of $longest flops"
  }
  if {$longest - $shortest > [dict get $target chain_spread] * $longest} {
    lappend scan_faults "lengths $shortest to $longest"
  }
}
result [expr {$scan_chains > 0 && [llength $lengths] == $scan_chains && ![llength $scan_faults]}] scan_chains \
  [expr {[llength $scan_faults] ? [join $scan_faults {; }] : "$scan_chains chains of [join $lengths {, }] flops, $latches lockup latches"}]

finish
