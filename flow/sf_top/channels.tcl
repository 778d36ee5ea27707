# sf_top channel repeaters, port buffers and the outer partitions' ties
source flow/$::env(BLOCK)/repeaters.tcl
mark_existing

proc is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each tied pin of an outer partition gets its own tie in the gap beside it,
# so that no movable cell is pulled across the inner partition.
set ties 0
foreach bank [list $west_bank $east_bank] station {west_gap east_gap} {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set tie [is_tie $net]
    if {$tie eq ""} continue
    set master [$tie getMaster]
    set name [unique_name [$bank getName]_[[$iterm getMTerm] getName]_tie]
    set gap_tie [odb::dbInst_create $block $master $name]
    set gap_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $gap_net
    [lindex [$gap_tie getITerms] [lsearch -exact [lmap term [$gap_tie getITerms] { $term isOutputSignal }] 1]] connect $gap_net
    fix_at $gap_tie [station_spot $station [pin_y $iterm] [$master getWidth]]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    incr ties
  }
}
puts "channels: $ties ties beside the outer partitions"

# outer partitions
# The partitions' scan pins are tied or open until the chains are stitched,
# and clk gets the clock trunk.
set count 0
foreach bank [list $west_bank $east_bank] {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[[$iterm getMTerm] getName] eq $clock_port || [is_tie $net] ne ""} continue
    incr count [route_crossings $net]
  }
}
puts "channels: $count nets of the outer partitions routed through repeaters"

# west-edge ports
# Clock ports get their own trunks, and the scan stitcher routes scan_in and
# scan_out. scan_en reaches every partition and, after the scan swap, the
# top's scan flip-flops from its column repeater.
set count 0
foreach bterm [$block getBTerms] {
  set pin_name [$bterm getName]
  if {$pin_name in $clock_ports || [$bterm getSigType] ne "SIGNAL"} continue
  if {[string match scan_in* $pin_name] || [string match scan_out* $pin_name]} continue
  if {[pin_zone $bterm] != 0} continue
  set net [$bterm getNet]
  if {[$net isDoNotTouch]} continue
  incr count [route_crossings $net]
}
puts "channels: $count west-edge ports routed through repeaters"

set repeaters 0
set fixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $channel_buffer} {
    incr repeaters
    incr fixed [$inst isDoNotTouch]
  }
}
puts "channels: $repeaters repeaters, $fixed of them fixed in the channels"

# column ports
# Inputs on the north and south edges stand over the column and drove its logic
# directly (T21: 63 of them with no buffer between). Each gets a buffer beside
# the port. The port's net is held, so that repair neither takes the buffer out
# again on a setup path nor buffers ahead of it; the buffer may be sized. Held
# as an instance, it stopped the tree stage's setup repair, which tried to
# buffer the port's net and found no load it could move (RSZ-3009).
set port_master [[ord::get_db] findMaster $port_buffer]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports || [pin_zone $bterm] != 2} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} continue
  set name [unique_name [$bterm getName]_port]
  set inst [odb::dbInst_create $block $port_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType SIGNAL
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [$bterm getFirstPinLocation] found x y
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr count
}
puts "channels: $count column inputs buffered at their ports"

