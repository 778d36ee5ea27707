# Channels between macros

# macro outlines as {xMin yMin xMax yMax side}, side being the edge (west or east) nearer the
# mean of its signal pins
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
    set side [expr {$count && $sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
  }
  return $boxes
}

# The channel that holds a point between two macros, as the west macro's xMax, the east macro's
# xMin and the higher of their yMin, or an empty list in the open core. A point inside a macro,
# where global placement leaves cells, belongs to the channel that the macro's pins face.
proc macro_channel {boxes x y} {
  set west ""
  set east ""
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max side
    if {$y < $y_min || $y >= $y_max} continue
    if {$x > $x_min && $x < $x_max} {
      return [macro_channel $boxes [expr {$side eq "east" ? $x_max : $x_min}] $y]
    }
    if {$x_max <= $x && ($west eq "" || $x_max > [lindex $west 0])} {
      set west [list $x_max $y_min]
    }
    if {$x_min >= $x && ($east eq "" || $x_min < [lindex $east 0])} {
      set east [list $x_min $y_min]
    }
  }
  if {$west eq "" || $east eq ""} {
    return {}
  }
  return [list [lindex $west 0] [lindex $east 0] [expr {max([lindex $west 1], [lindex $east 1])}]]
}

proc inst_channel {boxes inst} {
  set box [$inst getBBox]
  return [macro_channel $boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers out of the channels
# A net with pins in two channels must leave them below the macros, because the macros take
# every horizontal track between the channels. Routed from a buffer inside a channel, such nets
# crossed the macros on M4 instead (R21: three nets of repair buffers held 44 of 143 routing
# violations). The buffer or inverter that drives such a net from a channel is moved just below
# the channel that holds most of the net's loads, and legalization follows. Nets driven from a
# channel by other cells are listed. Macro pins are reached from their own channel and are left
# out.
#
# Clock nets stay where the tree builder put them, although two of R21's delay buffer nets held
# another 46 violations. Moved after the tree's latency balancing (B33), the delay buffers
# between columns 2 and 3 made g_pair[3]'s macro clocks 98 ps later, and the tree stage read
# setup -37.0 ps out of the macros and hold -37.7 ps into them.
proc move_channel_buffers {stage} {
  set boxes [macro_boxes]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set channels [dict create]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set channel [inst_channel $boxes [$iterm getInst]]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_channel $channel
      } elseif {[llength $channel]} {
        dict incr channels $channel
      }
    }
    if {$driver eq "" || ![llength $driver_channel]} continue
    if {[dict size $channels] == 0 || [dict keys $channels] eq [list $driver_channel]} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      puts "$stage: [$net getName] leaves its channel from [$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    set target ""
    dict for {channel count} $channels {
      if {$target eq "" || $count > $most} {
        set target $channel
        set most $count
      }
    }
    # eight rows down, clear of the macros' halos
    lassign $target west east bottom
    set master [$inst getMaster]
    $inst setLocation [expr {($west + $east - [$master getWidth]) / 2}] [expr {$bottom - 8 * [$master getHeight]}]
    incr moved
  }
  puts "$stage: $moved buffers moved below the channels of their loads"
  return $moved
}
