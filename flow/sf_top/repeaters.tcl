# sf_top repeater stations and crossing nets

# A net that crosses a partition runs between two repeaters that stand in the
# channels or at the column's edges. The wire between them has no row along
# it, so it is dont_touch, and so are the repeaters in the channels, which are
# fixed. Placement, repair and rebuffering then work only on the nets inside
# the column, and the crossings keep the delay that the floorplan gives them.
#
# Zones west to east: 0 west edge (ports), 1 u_bank0's pins in the west gap,
# 2 the column with u_bank1 and u_bank2, 3 u_bank3's pins in the east gap.
# Stations: west channel, west gap, column west edge, column east edge, east gap.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $channel_buffer]
set repeater_width [$repeater_master getWidth]

# partitions west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partitions} {
    lappend banks [list $inst [[$inst getBBox] xMin]]
  }
}
set banks [lmap bank [lsort -integer -index 1 $banks] { lindex $bank 0 }]
lassign $banks west_bank west_inner east_inner east_bank

set core [$block getCoreArea]
set edge_depth [expr {round($column_edge_depth * $dbu)}]
set column_left [[$west_inner getBBox] xMax]
set column_right [[$east_inner getBBox] xMin]
# station: {left right fill_from_right}
set stations [dict create \
  west_channel [list [$core xMin] [[$west_bank getBBox] xMin] 0] \
  west_gap [list [[$west_bank getBBox] xMax] [[$west_inner getBBox] xMin] 0] \
  column_west [list $column_left [expr {$column_left + $edge_depth}] 0] \
  column_east [list [expr {$column_right - $edge_depth}] $column_right 1] \
  east_gap [list [[$east_inner getBBox] xMax] [[$east_bank getBBox] xMin] 1]]

# Free row space at each station, filled one site at a time from the side
# nearest the crossing.
set used {}

# Row pieces inside one station, cut to whole sites.
proc row_spans {left right} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set origin [$box xMin]
    set step [[$row getSite] getWidth]
    set lo [expr {$origin + int(ceil(double(max($origin, $left) - $origin) / $step)) * $step}]
    set hi [expr {$origin + ((min([$box xMax], $right) - $origin) / $step) * $step}]
    lappend spans [list [$box yMin] $lo $hi [$row getOrient]]
  }
  return $spans
}

proc occupied {x y width} {
  global used
  foreach span [dict get $used $y] {
    lassign $span lo hi
    if {$x < $hi && $x + $width > $lo} {
      return $hi
    }
  }
  return ""
}

# Marks the fixed cells at the stations (taps, endcaps, repeaters, ties) as
# used. Movable cells make room for them in the next placement.
proc mark_existing {} {
  global used stations
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partitions || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict for {name station} $stations {
      lassign $station left right
      if {[$box xMax] > $left && [$box xMin] < $right} {
        if {![[$inst getMaster] isBlock]} {
          dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
          break
        }
        # a macro covers every row across its height
        foreach span [row_spans [$box xMin] [$box xMax]] {
          set row_y [lindex $span 0]
          if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
            dict lappend used $row_y [list [$box xMin] [$box xMax]]
          }
        }
        break
      }
    }
  }
}

# A legal spot for one cell at a station, in the row nearest y.
proc station_spot {station y width} {
  global used stations
  lassign [dict get $stations $station] left right from_right
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [$site getWidth]
  set rows [lsort -real -index 0 [lmap span [row_spans $left $right] { list [expr {abs([lindex $span 0] - $y)}] {*}$span }]]
  foreach row $rows {
    lassign $row distance row_y lo hi orient
    if {![dict exists $used $row_y]} {
      dict set used $row_y {}
    }
    if {$from_right} {
      set x [expr {$hi - $width}]
      while {$x >= $lo} {
        if {[occupied $x $row_y $width] eq ""} break
        set x [expr {$x - $step}]
      }
      if {$x < $lo} continue
    } else {
      set x $lo
      while {$x + $width <= $hi} {
        set next [occupied $x $row_y $width]
        if {$next eq ""} break
        set x [expr {$lo + int(ceil(double($next - $lo) / $step)) * $step}]
      }
      if {$x + $width > $hi} continue
    }
    dict lappend used $row_y [list $x [expr {$x + $width}]]
    return [list $x $row_y $orient]
  }
  error "station $station is full"
}

proc fix_at {inst spot} {
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Verilog keeps instances, nets and ports in one name space, so a new cell is
# named clear of all three, and its output net takes the cell's name with _net.
proc unique_name {name} {
  set block [ord::get_db_block]
  regsub -all {[\[\]\.]} $name _ name
  set candidate $name
  set count 1
  while {[name_taken $candidate] || [name_taken ${candidate}_net]} {
    set candidate ${name}_$count
    incr count
  }
  return $candidate
}

proc name_taken {name} {
  set block [ord::get_db_block]
  return [expr {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" || [$block findBTerm $name] ne "NULL"}]
}

# A net that loses its port to a repeater keeps the port's name, which write_verilog
# then gives to two drivers. The port's name moves with the port.
proc follow_port {from to loads} {
  foreach load $loads {
    if {[string match *dbBTerm* $load] && [$load getName] eq [$from getName]} {
      set spare [$to getName]
      if {![$to rename ${spare}_swap] || ![$from rename $spare] || ![$to rename [$load getName]]} {
        error "cannot move the name [$load getName] to its repeater's net"
      }
      return
    }
  }
}

# One repeater at a station: the net drives it, and it drives the given loads
# (iterms and bterms) on a new net. Returns the new net.
proc add_repeater {net loads station y name} {
  global repeater_master repeater_width
  set block [ord::get_db_block]
  set name [unique_name ${name}_$station]
  set inst [odb::dbInst_create $block $repeater_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType SIGNAL
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  follow_port $net $output $loads
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set spot [station_spot $station $y $repeater_width]
  # A repeater at the column's edge stays where its crossing lands. Movable,
  # it was pulled over the partition by the crossing and took its loads along.
  # Repair may buffer its loads, so it is not dont_touch.
  if {[string match column_* $station]} {
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  } else {
    fix_at $inst $spot
    lappend ::held_nets $output
  }
  return $output
}

# Zone of one pin of a net.
proc pin_zone {pin} {
  global west_bank east_bank
  if {[string match *dbBTerm* $pin]} {
    lassign [$pin getFirstPinLocation] found x y
    return [expr {$x <= [[$west_bank getBBox] xMin] ? 0 : 2}]
  }
  set inst [$pin getInst]
  if {$inst eq $west_bank} { return 1 }
  if {$inst eq $east_bank} { return 3 }
  return 2
}

proc pin_y {pin} {
  if {[string match *dbBTerm* $pin]} {
    lassign [$pin getFirstPinLocation] found x y
    return $y
  }
  lassign [$pin getAvgXY] found x y
  return $y
}

proc pin_label {pin} {
  if {[string match *dbBTerm* $pin]} {
    return [$pin getName]
  }
  return [[$pin getInst] getName]_[[$pin getMTerm] getName]
}

# The station on one side of the crossing between zone and zone + step
proc near_station {zone step} {
  return [dict get {0,1 west_channel 1,-1 west_gap 1,1 west_gap 2,-1 column_west 2,1 column_east 3,-1 east_gap} $zone,$step]
}

proc far_station {zone step} {
  return [near_station [expr {$zone + $step}] [expr {-$step}]]
}

proc is_repeater {iterm} {
  return [expr {$iterm ne "" && [$iterm getInst] ne "NULL" && [[$iterm getInst] isDoNotTouch] \
    && [[[$iterm getInst] getMaster] getName] eq $::channel_buffer}]
}

# Carries the loads beyond one zone across the partitions in one direction,
# a repeater pair at each crossing. Both repeaters of a crossing stand at its
# height, so that the wire between them is one straight run over the
# partition. Where the pin at the end stands farther from that height than
# jog_limit, a second repeater beside it takes the vertical run through the
# channel on a net of its own: on T18 a crossing with an 82 um jog on M3 came
# to 5.8 kOhm and 73 fF, and a slew of 0.60 ns at the slow corner against 0.32.
proc carry {net zone step loads name outer} {
  while {[llength $loads]} {
    set next [expr {$zone + $step}]
    set height [crossing_y $outer]
    set all [lmap load $loads { lindex $load 0 }]
    # A net that a repeater in a channel drives starts the next crossing
    # itself. In the column a repeater at the edge starts it.
    if {$zone == 2 || ![is_repeater [net_driver $net]]} {
      set net [add_repeater $net $all [near_station $zone $step] [station_y $outer $zone] $name]
    } elseif {[jog [driver_y $net] $height]} {
      lappend ::held_nets $net
      set net [add_repeater $net $all [near_station $zone $step] $height $name]
    }
    lappend ::held_nets $net
    set farther [lsearch -all -inline -not -index 1 $loads $next]
    set net [add_repeater $net $all [far_station $zone $step] $height $name]
    if {![llength $farther] && $next == [pin_zone $outer] && [jog $height [pin_y $outer]]} {
      lappend ::held_nets $net
      set net [add_repeater $net $all [far_station $zone $step] [pin_y $outer] $name]
    }
    set loads $farther
    set zone $next
  }
}

proc jog {from to} {
  return [expr {abs($from - $to) > round($::jog_limit * $::dbu)}]
}

proc driver_y {net} {
  return [lindex [[[net_driver $net] getInst] getLocation] 1]
}

# Height of a repeater for the crossing of one outer pin: beside the pin in
# its own zone, elsewhere at the crossing's height. The pins of a partition
# lie within 55 um and the west-edge ports within 75 um, so crossings at the
# pins' own heights crowded M6 over u_bank1 (an overflow of 1,039 in a trial
# route of T8). The crossings are spread over the core's height instead.
proc station_y {pin zone} {
  if {$zone == [pin_zone $pin]} {
    return [pin_y $pin]
  }
  return [crossing_y $pin]
}

# The pins of one kind (partition pins, west-edge ports) take the crossing
# heights in the order of their own heights, evenly spaced over the core. T21
# spread them in proportion to their heights, and the partition's 112 response
# data pins, packed into 11 um of its height, came to 29 um of M6 over the
# inner partition beside the ports' crossings; the global route took 43
# crossings up to 94 um away and back, with up to 0.79 ns of slew at their far
# repeaters.
proc crossing_y {pin} {
  global crossing_heights
  if {[string match *dbBTerm* $pin]} {
    return [dict get $crossing_heights port [$pin getName]]
  }
  return [dict get $crossing_heights bank [[$pin getMTerm] getName]]
}

proc spread_heights {pins} {
  global core
  set bottom [$core yMin]
  set height [expr {[$core yMax] - $bottom}]
  set ranked [lsort -integer -index 1 $pins]
  set count [llength $ranked]
  set heights [dict create]
  set rank 0
  foreach pin $ranked {
    dict set heights [lindex $pin 0] [expr {$bottom + round(($rank + 0.5) * $height / $count)}]
    incr rank
  }
  return $heights
}

set crossing_heights [dict create]
set pins {}
foreach iterm [$west_bank getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
    lappend pins [list [[$iterm getMTerm] getName] [pin_y $iterm]]
  }
}
dict set crossing_heights bank [spread_heights $pins]
set pins {}
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] found x y
  if {$found && $x <= [[$west_bank getBBox] xMin]} {
    lappend pins [list [$bterm getName] $y]
  }
}
dict set crossing_heights port [spread_heights $pins]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Puts repeaters on every crossing of one net. The repeaters are named after
# the pin at the far end, or after the driver when that is outside the column.
proc route_crossings {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list $iterm [pin_zone $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads [list $bterm [pin_zone $bterm]]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  set zone [pin_zone $driver]
  set west [lsort -integer -decreasing -index 1 [lmap load $loads { expr {[lindex $load 1] < $zone ? $load : [continue]} }]]
  set east [lsort -integer -index 1 [lmap load $loads { expr {[lindex $load 1] > $zone ? $load : [continue]} }]]
  if {![llength $west] && ![llength $east]} {
    return 0
  }

  # A driver outside the column gets a repeater beside it, which drives every load.
  set ::held_nets {}
  if {$zone != 2} {
    set name [pin_label $driver]
    set all [lmap load $loads { lindex $load 0 }]
    lappend ::held_nets $net
    set net [add_repeater $net $all [near_station $zone [expr {$zone < 2 ? 1 : -1}]] [pin_y $driver] $name]
  }
  foreach side [list $west $east] step {-1 1} {
    if {![llength $side]} continue
    set outer [expr {$zone != 2 ? $driver : [lindex $side end 0]}]
    carry $net $zone $step $side [pin_label $outer] $outer
  }
  foreach held $::held_nets {
    $held setDoNotTouch 1
  }
  return 1
}

# global_connect skips dont_touch instances (ODB-0383), which would leave the
# channel repeaters and ties without supplies, so their hold is lifted for it.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# The global router does not take the partitions' obstructions from their
# abstract (the resources of M2 to M5 fell by the layer adjustment alone, and
# crossings were routed on M2 over the partitions). Routing blockages on the
# partitions' own layers keep the top's wires on M6 and M7 there. They run to
# the die's edges, or the router takes the core margins beside the partitions
# on M2, and they stop short of the partitions' sides, where the pins are.
proc block_partition_layers {layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set margin [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partitions} continue
    set box [$inst getBBox]
    foreach layer $layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] + $margin}] [$die yMin] [expr {[$box xMax] - $margin}] [$die yMax]
      incr count
    }
  }
  return $count
}

# Every movable cell must end in the column.
proc check_column {} {
  global column_left column_right
  set strays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$x < $column_left || $x > $column_right} {
      incr strays
    }
  }
  if {$strays} {
    error "$strays movable cells placed outside the column"
  }
}

proc check_supplies {} {
  set unpowered 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  if {$unpowered} {
    error "$unpowered supply pins left open"
  }
}

# Names that write_verilog cannot give a legal netlist: an instance and a net of
# one name, and a net with a port's name that is not the port's own net (a second
# driver of the port once the netlist is read back).
proc check_names {} {
  set block [ord::get_db_block]
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getNet]
    regsub {\[\d+\]$} [$bterm getName] {} bus
    if {$bus ne [$bterm getName]} {
      dict set ports $bus bus
    }
  }
  set nets [dict create]
  set clashes {}
  foreach net [$block getNets] {
    set name [$net getName]
    dict set nets $name 1
    if {[dict exists $ports $name] && [dict get $ports $name] ne $net} {
      lappend clashes "net $name is not the port $name"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $nets $name] || [dict exists $ports $name]} {
      lappend clashes "instance $name shares its name with a net or port"
    }
  }
  if {[llength $clashes]} {
    set port_clashes [llength [lsearch -all $clashes net*]]
    error "names clash in the netlist: $port_clashes nets with a port's name,\
      [expr {[llength $clashes] - $port_clashes}] instances with a net's or port's name,\
      first: [join [lrange $clashes 0 2] {; }]"
  }
  puts "names: [llength [$block getInsts]] instances, [dict size $nets] nets, [dict size $ports] ports, no clash"
}

# Timing repair after the tree
# With clock reconvergence pessimism removal, the 5% derates give every
# register's clock path tags of its own: 10.8 million paths against 1.2
# million without it, and neither setup nor hold repair finished its first
# endpoint in ten minutes. Without it, the derates on the common clock path
# read up to 60 ps of skew that is not there. Repair therefore runs with no
# derate on the clock paths and the removal off, and covers the derate on the
# branches below the common path by clock_derate_margin. The data paths keep
# their derates, and the constraints' derates come back for the report.
#
# clk and axi_clk enter at ports of their own and share no clock path, so
# between them the whole of both trees is derated. There the repair takes the
# constraints' 5% of both mean arrivals as extra uncertainty.
proc repair_with_ideal_clock_derates {{hold_parasitics {}}} {
  global setup_margin hold_margin clock_derate_margin
  foreach {side factor} {-early 1.0 -late 1.0} {
    set_timing_derate $side $factor -clock -cell_delay
    set_timing_derate $side $factor -clock -net_delay
  }
  sta::set_crpr_enabled 0

  set derate 0.05
  set setup_skew [expr {$derate * ([mean_clock_arrival clk slow] + [mean_clock_arrival axi_clk slow])}]
  set hold_skew [expr {$derate * ([mean_clock_arrival clk fast] + [mean_clock_arrival axi_clk fast])}]
  foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {35 + $setup_skew}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $hold_skew}]
  }
  puts [format "repair: %.1f ps setup and %.1f ps hold added between clk and axi_clk" $setup_skew $hold_skew]

  repair_timing -setup -setup_margin [expr {$setup_margin + $clock_derate_margin}]
  if {$hold_parasitics ne ""} {
    estimate_parasitics -$hold_parasitics
  }
  # A port's delay counts from a reference register's clock pin, and the
  # constraints derate that clock path early and the capturing one late, with
  # no common path to credit. Without the derates, hold repair takes that
  # difference as an earlier input and a later output requirement.
  set port_groups {}
  foreach clock {clk axi_clk} {
    set outside [at_mean_arrival $clock]
    set skew [expr {2 * $derate * [mean_clock_arrival $clock fast]}]
    if {$clock eq "clk"} {
      set inputs [get_ports {req0_valid req1_valid req0_data* req1_data* rsp0_credit rsp1_credit scan_mode scan_en scan_in*}]
      set outputs [get_ports {req0_ready req1_ready rsp0_valid rsp1_valid rsp0_data* rsp1_data* scan_out*}]
    } else {
      set inputs [lsearch -all -inline -not -exact [get_ports s_axi_* -filter "direction == input"] [get_ports s_axi_aresetn]]
      set outputs [get_ports s_axi_* -filter "direction == output"]
    }
    set_input_delay {*}$outside -min [expr {-$skew}] $inputs
    set_output_delay {*}$outside -min $skew $outputs
    lappend port_groups [list $outside $inputs $outputs]
    puts [format "repair: %.1f ps hold added at the %s ports" $skew $clock]
  }

  set partitions [get_cells -filter "ref_name == $::partitions" *]
  set_timing_derate -early $::partition_hold_derate -cell_delay $partitions
  # The tree stage of T20 needed 9,113 hold buffers, one for every five cells, and the
  # repair's default cap (20%) stopped it with RSZ-0060 after its last endpoint.
  repair_timing -hold -hold_margin [expr {$hold_margin + $clock_derate_margin}] -max_buffer_percent 40
  set_timing_derate -early 0.95 -cell_delay $partitions
  foreach group $port_groups {
    lassign $group outside inputs outputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -min 0 $outputs
  }

  foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 35
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 8
  }
  foreach {side factor} {-early 0.95 -late 1.05} {
    set_timing_derate $side $factor -clock -cell_delay
    set_timing_derate $side $factor -clock -net_delay
  }
  sta::set_crpr_enabled 1
}
