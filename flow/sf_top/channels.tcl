# sf_top channel repeaters
# A net to u_bank0 or u_bank3 crosses the inner partition on M6 and gets one
# repeater in the channel beside the outer partition's pins. A west-edge port
# gets a buffer in the channel at the pin and a repeater in the channel
# between u_bank0 and u_bank1. Repeaters are FIRM, so placement keeps them in
# their channels.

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

# Free row space in each channel, filled one site at a time from the side
# nearest the partition whose pins the repeaters serve.
set used {}

proc row_spans {left right} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    lappend spans [list [$box yMin] [expr {max([$box xMin], $left)}] [expr {min([$box xMax], $right)}] [$row getOrient]]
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

# Marks the cells already in the channels (taps and endcaps) as used.
proc mark_existing {left right} {
  global used
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [[$inst getMaster] isBlock]} continue
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A legal spot for one repeater in the channel, in the row nearest y.
proc channel_spot {left right y from_right} {
  global used repeater_width
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [$site getWidth]
  set rows [lsort -real -index 0 [lmap span [row_spans $left $right] { list [expr {abs([lindex $span 0] - $y)}] {*}$span }]]
  foreach row $rows {
    lassign $row distance row_y lo hi orient
    if {![dict exists $used $row_y]} {
      dict set used $row_y {}
    }
    if {$from_right} {
      set x [expr {$hi - $repeater_width}]
      while {$x >= $lo} {
        if {[occupied $x $row_y $repeater_width] eq ""} break
        set x [expr {$x - $step}]
      }
      if {$x < $lo} continue
    } else {
      set x $lo
      while {$x + $repeater_width <= $hi} {
        set next [occupied $x $row_y $repeater_width]
        if {$next eq ""} break
        set x [expr {$lo + int(ceil(double($next - $lo) / $step)) * $step}]
      }
      if {$x + $repeater_width > $hi} continue
    }
    dict lappend used $row_y [list $x [expr {$x + $repeater_width}]]
    return [list $x $row_y $orient]
  }
  error "channel [expr {$left / 1000.0}]-[expr {$right / 1000.0}] um is full"
}

proc place_repeater {buffer spot} {
  lassign $spot x y orient
  set inst [sta::sta_to_db_inst $buffer]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set west_channel [list [$core xMin] [[$west_bank getBBox] xMin]]
set west_gap [list [[$west_bank getBBox] xMax] [[$west_inner getBBox] xMin]]
set east_gap [list [[$east_inner getBBox] xMax] [[$east_bank getBBox] xMin]]
foreach channel [list $west_channel $west_gap $east_gap] {
  mark_existing {*}$channel
}

# outer partitions
set count 0
foreach bank [list $west_bank $east_bank] channel [list $west_gap $east_gap] from_right {0 1} {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [is_tie $net]} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq $clock_port} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set spot [channel_spot {*}$channel $pin_y $from_right]
    set name [$bank getName]_$pin_name
    regsub -all {[\[\]]} $name _ name
    if {[$iterm isInputSignal]} {
      set buffer [insert_buffer -buffer_cell $channel_buffer -load_pins [get_pins [$bank getName]/$pin_name] \
        -location [list [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]] \
        -buffer_name channel_$name -net_name channel_$name]
    } else {
      set buffer [insert_buffer -buffer_cell $channel_buffer -net [$net getName] \
        -location [list [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]] \
        -buffer_name channel_$name -net_name channel_$name]
    }
    place_repeater $buffer $spot
    incr count
  }
}
puts "channels: $count repeaters for the outer partitions"

# west-edge ports
# Clock ports get their own tree. The scan stitcher rewires and buffers scan_in
# and scan_out itself, and the scan swap hangs every flip-flop's SE on the
# scan_en port, which repair then buffers as one tree.
set count 0
foreach bterm [$block getBTerms] {
  set pin_name [$bterm getName]
  if {$pin_name in $clock_ports || [$bterm getSigType] ne "SIGNAL"} continue
  if {[string match scan_* $pin_name] && $pin_name ne "scan_mode"} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {$pin_x > [lindex $west_channel 1]} continue
  set net [$bterm getNet]
  if {[llength [$net getITerms]] == 0} continue
  regsub -all {[\[\]]} $pin_name _ name
  set edge_spot [channel_spot {*}$west_channel $pin_y 0]
  set gap_spot [channel_spot {*}$west_gap $pin_y 1]
  set edge_location [list [expr {[lindex $edge_spot 0] / double($dbu)}] [expr {[lindex $edge_spot 1] / double($dbu)}]]
  set gap_location [list [expr {[lindex $gap_spot 0] / double($dbu)}] [expr {[lindex $gap_spot 1] / double($dbu)}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set edge_buffer [insert_buffer -buffer_cell $channel_buffer -net $pin_name -location $edge_location \
      -buffer_name port_$name -net_name port_$name]
    set inner_net [[[sta::sta_to_db_inst $edge_buffer] findITerm Y] getNet]
    set gap_buffer [insert_buffer -buffer_cell $channel_buffer -net [$inner_net getName] -location $gap_location \
      -buffer_name channel_$name -net_name channel_$name]
  } else {
    set gap_buffer [insert_buffer -buffer_cell $channel_buffer -net $pin_name -location $gap_location \
      -buffer_name channel_$name -net_name channel_$name]
    set edge_buffer [insert_buffer -buffer_cell $channel_buffer -net $pin_name -location $edge_location \
      -buffer_name port_$name -net_name port_$name]
  }
  place_repeater $edge_buffer $edge_spot
  place_repeater $gap_buffer $gap_spot
  incr count
}
puts "channels: $count west-edge ports with a buffer at the pin and a repeater"
