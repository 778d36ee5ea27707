# sf_top clock trunk
# clk enters at the north middle of the column. A root buffer at the pin drives
# a spine down the column to the height of the partitions' clock pins, where a
# split buffer sends one trunk west and one east. Each trunk drives the inner
# partition's pin from a buffer beside it and the outer partition's pin from a
# repeater in the channel, so every partition pin is four buffers from the
# port. The top's own registers hang on a tap that the tree builder works
# below. Delay buffers ahead of the tap or ahead of the split then clock the
# top's registers when the partitions' registers are clocked: pin arrival plus
# the partition's insertion delay from its timing view. axi_clk gets a trunk of
# its own from its west-edge pin and is balanced to the clk registers.

# The clocks are propagated before the first timing update of the session. A
# register's arrival read later would otherwise mix in the ideal clock's
# arrival over the unbuffered net.
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx12f_ASAP7_75t_L
set branch_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# One clock buffer at a location, legalized later by detailed placement
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Moves one clock pin to another net.
proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Mean arrival of the clock at one pin at the slow corner, in ps.
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

# Whether a load reaches one of the named instances through the repeaters that
# the tree's net repair inserts on long trunk wires
proc leads_to {inst keep} {
  for {set depth 0} {$depth < 10} {incr depth} {
    if {[$inst getName] in $keep} {
      return 1
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    set next {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      return 0
    }
    set inst [lindex $next 0]
  }
  return 0
}

# Puts one more delay buffer between a net and all its loads but the named
# instances. The tree builder clones tap buffers, so a chain ahead of a tap
# must take the clones along. In T18 the net repair had put a repeater ahead of
# u_bank0's trunk buffer, so the chain meant for u_bank1 took both partitions
# and was placed beside u_bank0, 200 um from its driver and from u_bank1.
proc lengthen_chain {chain_name net keep} {
  global delay_buffer
  set block [ord::get_db_block]
  set count [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] ${chain_name}_*]]
  if {$count > 40} {
    error "$chain_name: forty delay buffers do not balance the clock"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![leads_to [$iterm getInst] $keep]} {
      lappend loads $iterm
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set output [clock_buffer ${chain_name}_$count $delay_buffer [expr {$x / double($dbu) - 0.5}] [expr {$y / double($dbu)}] $net]
  foreach iterm $loads {
    move_sink $iterm $output
  }
  return ${chain_name}_$count
}

# partitions west to east and their clock pins
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partitions} {
    lappend banks [list $inst [[$inst getBBox] xMin]]
  }
}
set banks [lmap bank [lsort -integer -index 1 $banks] { lindex $bank 0 }]
set split_y 0.0
foreach bank $banks {
  lassign [[$bank findITerm $clock_port] getAvgXY] found x y
  set split_y [expr {$split_y + $y / double($dbu) / 4}]
}
lassign $banks bank0 bank1 bank2 bank3
set column_left [expr {[[$bank1 getBBox] xMax] / double($dbu)}]
set column_right [expr {[[$bank2 getBBox] xMin] / double($dbu)}]
set column_middle [expr {($column_left + $column_right) / 2}]

# payload macro clocks wait for the register tree
set macro_clocks {}
set clock_net [[$block findBTerm $clock_port] getNet]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $macros} {
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# root, spine and split
lassign [[$block findBTerm $clock_port] getFirstPinLocation] found port_x port_y
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set sinks [$clock_net getITerms]
set spine [clock_buffer clock_root $trunk_buffer [expr {$port_x / double($dbu)}] [expr {$core_top - 1}] $clock_net]
set trunk [clock_buffer clock_split $trunk_buffer $column_middle $split_y $spine]

# west and east trunks
set west [clock_buffer clock_west $branch_buffer [expr {$column_left + 2}] $split_y $trunk]
set east [clock_buffer clock_east $branch_buffer [expr {$column_right - 3}] $split_y $trunk]
foreach bank [list $bank0 $bank1 $bank2 $bank3] side [list $west $west $east $east] {
  set pin [$bank findITerm $clock_port]
  lassign [$pin getAvgXY] found x y
  set x [expr {$x / double($dbu) + ([$bank getOrient] eq "MY" ? -2 : 1)}]
  set net [clock_buffer clock_[$bank getName] $branch_buffer $x [expr {$y / double($dbu)}] $side]
  move_sink $pin $net
}

# the top's registers, clock gates and lockup latches
set tap_net [clock_buffer clock_tap $trunk_buffer $column_middle [expr {$split_y + 10}] $spine]
foreach iterm $sinks {
  if {[$iterm getInst] eq [$block findInst clock_root]} continue
  if {[[[$iterm getInst] getMaster] getName] eq $partitions} continue
  move_sink $iterm $tap_net
}

# axi_clk: buffer in the west channel, repeater in the channel between u_bank0 and u_bank1
set axi_net [[$block findBTerm axi_clk] getNet]
lassign [[$block findBTerm axi_clk] getFirstPinLocation] found axi_x axi_y
set axi_sinks [$axi_net getITerms]
set axi_edge [clock_buffer axi_clock_edge $trunk_buffer [expr {[[$bank0 getBBox] xMin] / double($dbu) - 3}] [expr {$axi_y / double($dbu)}] $axi_net]
set axi_gap [clock_buffer axi_clock_gap $trunk_buffer [expr {[[$bank1 getBBox] xMin] / double($dbu) - 3}] [expr {$axi_y / double($dbu)}] $axi_edge]
set axi_tap_net [clock_buffer axi_clock_tap $branch_buffer [expr {$column_middle - 5}] [expr {$axi_y / double($dbu)}] $axi_gap]
foreach iterm $axi_sinks {
  if {[$iterm getInst] eq [$block findInst axi_clock_edge]} continue
  move_sink $iterm $axi_tap_net
}

# tap_tck: the same way in from its west-edge pin as axi_clk
set tck_net [[$block findBTerm tap_tck] getNet]
lassign [[$block findBTerm tap_tck] getFirstPinLocation] found tck_x tck_y
set tck_sinks [$tck_net getITerms]
set tck_edge [clock_buffer tck_clock_edge $trunk_buffer [expr {[[$bank0 getBBox] xMin] / double($dbu) - 3}] [expr {$tck_y / double($dbu)}] $tck_net]
set tck_gap [clock_buffer tck_clock_gap $trunk_buffer [expr {[[$bank1 getBBox] xMin] / double($dbu) - 3}] [expr {$tck_y / double($dbu)}] $tck_edge]
set tck_tap_net [clock_buffer tck_clock_tap $branch_buffer [expr {$column_middle - 5}] [expr {$tck_y / double($dbu)}] $tck_gap]
foreach iterm $tck_sinks {
  if {[$iterm getInst] eq [$block findInst tck_clock_edge]} continue
  move_sink $iterm $tck_tap_net
}

# trees below the taps, gated branches included
# The net names go in as one plain string: CTS splits it at spaces, and a Tcl
# list would brace the escaped brackets of the generated names.
set tree_nets [list [$tap_net getName] [$axi_tap_net getName] [$tck_tap_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set free_registers {}
foreach iterm [$tap_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_registers [$iterm getInst]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list [list $delay_buffer $branch_buffer $trunk_buffer] \
  -root_buf $trunk_buffer -sink_clustering_enable -apply_ndr none -repair_clock_nets

# payload macro on the register tree: the leaf net of the nearest register
# that no gate clocks
foreach iterm $macro_clocks {
  lassign [[$iterm getInst] getLocation] macro_x macro_y
  set best ""
  set best_distance 1e12
  foreach inst $free_registers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
}

# The payload macro's clock pins load 25 fF each in its view, against about 0.5 fF
# for a register's: on a leaf net of eight registers in T21 they took those
# registers' clock slew to 78.6 ps at TT, against 60. The macro gets a leaf
# buffer of its own, driven from the net ahead of that leaf, so that it is
# clocked when the registers are.
set macro_leaves [dict create]
foreach iterm $macro_clocks {
  dict lappend macro_leaves [[$iterm getNet] getName] $iterm
}
set count 0
dict for {leaf_name pins} $macro_leaves {
  set leaf_driver ""
  foreach iterm [[$block findNet $leaf_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver $iterm
    }
  }
  set parent [[[$leaf_driver getInst] findITerm A] getNet]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set net [clock_buffer macro_clock_leaf_$count $branch_buffer [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $parent]
  foreach iterm $pins {
    move_sink $iterm $net
  }
  puts "clock: [llength $pins] macro clock pins moved from $leaf_name to a leaf buffer on [$parent getName]"
  incr count
}

# balance
estimate_parasitics -placement
set partition_latency [dict create slow [partition_clock_latency $partitions slow] \
  fast [partition_clock_latency $partitions fast]]

# Each balance adds delay buffers in steps sized from the measured gap and the
# delay that the last step gave a buffer, and stops within 15 ps or after ten
# steps. The summary below gives what is left.
set buffer_delay 25.0
proc delay_steps {gap} {
  return [expr {max(1, int(abs($gap) / $::buffer_delay))}]
}

proc learn_delay {before after count} {
  if {abs($before - $after) > 5} {
    set ::buffer_delay [expr {abs($before - $after) / $count}]
  }
}

# The inner partitions are driven from buffers beside them and the outer ones
# through the channels. Delay buffers ahead of the inner ones even them out.
foreach near [list $bank1 $bank2] far [list $bank0 $bank3] side [list $west $east] {
  for {set step 0} {$step < 10} {incr step} {
    set gap [expr {[pin_arrival [$far getName]/$clock_port] - [pin_arrival [$near getName]/$clock_port]}]
    if {$gap < 15} break
    set count [delay_steps $gap]
    for {set i 0} {$i < $count} {incr i} {
      lengthen_chain clock_delay_[$near getName] $side [list clock_[$far getName]]
    }
    estimate_parasitics -placement
    learn_delay $gap [expr {[pin_arrival [$far getName]/$clock_port] - [pin_arrival [$near getName]/$clock_port]}] $count
  }
}

# The top's registers are clocked when the partitions' registers are: at the
# mean pin arrival plus the partition's insertion delay. Delay buffers go ahead
# of the tap or ahead of the split, whichever side is early.
proc partition_arrival {} {
  global banks clock_port partition_latency
  set sum 0.0
  foreach bank $banks {
    set sum [expr {$sum + [pin_arrival [$bank getName]/$clock_port]}]
  }
  return [expr {$sum / [llength $banks] + [dict get $partition_latency slow]}]
}

set split_head clock_split
for {set step 0} {$step < 10} {incr step} {
  set gap [expr {[mean_clock_arrival clk slow] - [partition_arrival]}]
  if {abs($gap) < 15} break
  set count [delay_steps $gap]
  for {set i 0} {$i < $count} {incr i} {
    if {$gap < 0} {
      lengthen_chain clk_tap_delay $spine [list $split_head]
    } else {
      set tap_side [lsearch -all -inline -not [lmap iterm [$spine getITerms] { [$iterm getInst] getName }] $split_head]
      set split_head [lengthen_chain clk_split_delay $spine $tap_side]
    }
  }
  estimate_parasitics -placement
  learn_delay $gap [expr {[mean_clock_arrival clk slow] - [partition_arrival]}] $count
}

# axi_clk follows the clk registers that it exchanges data with.
for {set step 0} {$step < 10} {incr step} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  if {$gap < 15} break
  set count [delay_steps $gap]
  for {set i 0} {$i < $count} {incr i} {
    lengthen_chain axi_clk_tap_delay $axi_gap {}
  }
  estimate_parasitics -placement
  learn_delay $gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}] $count
}
puts [format "clock: partition pins %s ps, partition registers %.1f ps, top registers clk %.1f ps, axi_clk %.1f ps (slow)" \
  [join [lmap bank $banks { format %.1f [pin_arrival [$bank getName]/$clock_port] }] /] \
  [partition_arrival] [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
