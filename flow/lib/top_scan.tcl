# Scan chains of a level that holds hardened partitions, by odb

# scan_en reaches the top's flip-flops from the repeater at the column's edge.
# The scan swap hangs every SE pin on the port's net, so they are moved to the
# net behind the port's repeaters here.
proc scan_enable_to_column {enable_port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $enable_port] getNet]
  set net $port_net
  while {$net eq $port_net || [$net isDoNotTouch]} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst findITerm Y] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      error "no repeater path from $enable_port into the column"
    }
    set net $next
  }
  set moved 0
  $port_net setDoNotTouch 0
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  $port_net setDoNotTouch 1
  puts "scan: $moved SE pins moved from $enable_port to [$net getName]"
}

# Chain lengths of a partition from its scan chain description: {index length ...}
proc partition_chain_lengths {file} {
  set handle [open $file]
  set lengths {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+(\d+)\s} $line -> index length]} {
      lappend lengths $index $length
    }
  }
  close $handle
  if {![llength $lengths]} {
    error "$file lists no chains"
  }
  return $lengths
}

# Top flip-flop counts for chains that already hold the given lengths, at
# least the given minimum each, so that all end as even as the counts allow:
# the shortest are filled first.
proc balance_counts {bases minimums total} {
  set level 0
  while {1} {
    set sum 0
    foreach base $bases minimum $minimums {
      incr sum [expr {max($minimum, $level + 1 - $base)}]
    }
    if {$sum > $total} break
    incr level
  }
  set counts [lmap base $bases minimum $minimums { expr {max($minimum, $level - $base)} }]
  set left [expr {$total - [tcl::mathop::+ {*}$counts]}]
  if {$left < 0} {
    error "$total flip-flops do not cover the minimum counts"
  }
  set result {}
  foreach base $bases count $counts {
    if {$left > 0 && $base + $count <= $level} {
      incr count
      incr left -1
    }
    lappend result $count
  }
  return $result
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  return [odb::dbNet_create $block $name]
}

proc iterm_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# Frees a partition pin or port from the tie that the RTL gives it.
proc free_from_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
      $tie setDoNotTouch 0
      $iterm disconnect
      remove_if_floating $tie
    }
  }
}

# Removes a net that drives nothing, with the ties and buffers that drove only
# it. Synthesis may put a buffer between a port and its tie, and the net left
# behind would keep the port's name.
proc remove_constant_cone {net} {
  if {[llength [$net getBTerms]] || [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![string match TIE* [[$inst getMaster] getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
      error "[$inst getName] drove a freed scan port and is no tie or buffer"
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_constant_cone $input
    }
  }
}

proc lockup_latch {name master data clock x y} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set output [new_net ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# Stitches the level's chains. Each partition chain takes a chain of the level
# and the top's flip-flops are spread so that every chain, counted from port to
# port, is as long as the counts allow. A chain into one of lead_partitions
# starts with at least one top flip-flop, which cuts the path from the port. A
# chain takes its flip-flops one clock after the other, with a lockup latch
# where it changes clock or enters a partition. Returns the nets that run to
# the ports and partitions, which still need their crossings.
proc top_scan_stitch {in_port out_port latch_master partition_master partition_lengths lead_partitions} {
  set block [ord::get_db_block]
  set latch_type [[ord::get_db] findMaster $latch_master]
  set chains [scan_port_width $in_port]

  # partition chains, west to east
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend banks [list $inst [[$inst getBBox] xMin]]
    }
  }
  set segments {}
  foreach bank [lsort -integer -index 1 $banks] {
    foreach {index length} $partition_lengths {
      lappend segments [list [lindex $bank 0] $index $length]
    }
  }
  if {[llength $segments] > $chains} {
    error "[llength $segments] partition chains for $chains scan ports"
  }

  # top flip-flops: {y x inst clock}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $y $x $inst [clock_root [$inst findITerm CLK]]]
  }
  set bases [lmap segment $segments { lindex $segment 2 }]
  set minimums [lmap segment $segments { expr {[[lindex $segment 0] getName] in $lead_partitions} }]
  while {[llength $bases] < $chains} {
    lappend bases 0
    lappend minimums 0
  }
  set counts [balance_counts $bases $minimums [llength $flops]]

  # Both ends of every chain lie at the column's west edge, nearest the scan
  # ports. The few flip-flops ahead of the partition chains are the westmost
  # ones. The others are cut into bands from south to north, one a chain, and
  # each band is walked east along its lower half and back west along its
  # upper half.
  set lead_count [tcl::mathop::+ 0 {*}[lrange $counts 0 [expr {[llength $segments] - 1}]]]
  set by_x [lsort -integer -index 1 $flops]
  set lead [lsort -integer -index 0 [lrange $by_x 0 [expr {$lead_count - 1}]]]
  set rest [lsort -integer -index 0 [lrange $by_x $lead_count end]]
  set patches {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set count [lindex $counts $chain]
    if {$chain < [llength $segments]} {
      lappend patches [lrange $lead 0 [expr {$count - 1}]]
      set lead [lrange $lead $count end]
      continue
    }
    set band [lrange $rest 0 [expr {$count - 1}]]
    set rest [lrange $rest $count end]
    set half [expr {($count + 1) / 2}]
    lappend patches [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  }

  set routed {}
  set latches 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set patch [lindex $patches $chain]

    # one clock after the other, the larger group first
    set roots [lsort -unique [lmap flop $patch { lindex $flop 3 }]]
    set groups [lmap root $roots { list $root [lsearch -all -inline -index 3 $patch $root] }]
    set groups [lsort -decreasing -command {apply {{a b} { expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]} }}} $groups]
    set order {}
    foreach group $groups {
      lappend order {*}[lindex $group 1]
    }
    # A chain must not end on a synchroniser's first stage.
    set last [expr {[llength $order] - 1}]
    if {$last > 0 && [string match *sync_meta* [[lindex $order $last 2] getName]]} {
      for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {[lindex $order $i 3] eq [lindex $order $last 3] && ![string match *sync_meta* [[lindex $order $i 2] getName]]} {
          set swap [lindex $order $i]
          lset order $i [lindex $order $last]
          lset order $last $swap
          break
        }
      }
    }

    set in_bterm [$block findBTerm "$in_port\[$chain\]"]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "$in_port\[$chain\]"]
      $in_bterm connect $previous
    }
    lappend routed $previous
    set previous_clock ""
    set previous_root ""
    set length 0
    foreach flop $order {
      lassign $flop y x inst root
      lassign [$inst getLocation] x y
      if {$previous_root ne "" && $root ne $previous_root} {
        set previous [lockup_latch scan_lockup_${chain}_$latches $latch_type $previous $previous_clock $x $y]
        incr latches
      }
      [$inst findITerm SI] connect $previous
      set previous [iterm_net [$inst findITerm QN] [$inst getName]_qn]
      set previous_clock [[$inst findITerm CLK] getNet]
      set previous_root $root
      incr length
    }

    # the partition's chain, behind a lockup latch when top flip-flops lead
    if {$chain < [llength $segments]} {
      lassign [lindex $segments $chain] bank index segment_length
      set scan_in [$bank findITerm "$in_port\[$index\]"]
      set scan_out [$bank findITerm "$out_port\[$index\]"]
      set bank_clock [[$bank findITerm clk] getNet]
      if {[$scan_in getNet] ne "NULL"} {
        set tied [$scan_in getNet]
        $scan_in disconnect
        if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
          free_from_tie $tied
        }
      }
      if {$previous_clock ne ""} {
        set previous [lockup_latch scan_lockup_${chain}_$latches $latch_type $previous $previous_clock $x $y]
        incr latches
        lappend routed $previous
      }
      $scan_in connect $previous
      set previous [iterm_net $scan_out [$bank getName]_scan_out_$index]
      set previous_clock $bank_clock
      incr length $segment_length
      # Top flip-flops after a partition chain would need a latch on the
      # partition's clock. balance_counts puts them ahead of it instead.
    }

    # The RTL ties the scan output low: the port moves from the tie to the chain.
    set out_bterm [$block findBTerm "$out_port\[$chain\]"]
    set port_net [$out_bterm getNet]
    if {$port_net ne "NULL"} {
      free_from_tie $port_net
      $out_bterm disconnect
      remove_constant_cone $port_net
    }
    $out_bterm connect $previous
    lappend routed $previous
    lappend lengths $length
  }
  puts "scan: $chains chains of [join $lengths {, }] flip-flops, $latches lockup latches"
  return [lsort -unique $routed]
}

# Trace of one chain from its input port: a list of {kind name detail}, where
# kind is flop, latch or partition. Buffers and repeaters are followed; any
# other load that is not a scan input is functional and ignored.
proc trace_scan_chain {in_bterm partition_lengths} {
  set block [ord::get_db_block]
  set elements {}
  set net [$in_bterm getNet]
  set seen 0
  while {1} {
    if {$net eq "NULL"} {
      error "[$in_bterm getName]: chain open after [llength $elements] elements"
    }
    set found [scan_successors $net]
    if {[llength $found] != 1} {
      error "[$in_bterm getName]: [llength $found] scan successors on net [$net getName] after [llength $elements] elements"
    }
    lassign [lindex $found 0] kind object
    switch $kind {
      port {
        return [list $elements [$object getName]]
      }
      flop {
        set inst [$object getInst]
        lappend elements [list flop [$inst getName] [clock_root [$inst findITerm CLK]]]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        set inst [$object getInst]
        lappend elements [list latch [$inst getName] [clock_root [$inst findITerm CLK]]]
        set net [[$inst findITerm Q] getNet]
      }
      partition {
        set inst [$object getInst]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
        if {![dict exists $partition_lengths $index]} {
          error "[$inst getName] chain $index has no length in the partition's description"
        }
        lappend elements [list partition "[$inst getName] chain $index" [dict get $partition_lengths $index]]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {[incr seen] > 100000} {
      error "[$in_bterm getName]: chain does not end"
    }
  }
}

# Scan inputs reached from a net through buffers: SI of a scan flip-flop, D of a
# lockup latch, a partition's scan input or an output port.
proc scan_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $iterm]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $iterm]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list partition $iterm]
    } elseif {[regexp {^BUFx} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output]
      }
    }
  }
  return $found
}

# The description of every chain: ports, length, flip-flops in shift order and
# lockup latches. Returns the lengths.
proc write_scan_chains {file in_port partition_lengths title} {
  set block [ord::get_db_block]
  set chains [scan_port_width $in_port]
  set traces {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "$in_port\[$chain\]"]
    lassign [trace_scan_chain $bterm $partition_lengths] elements out
    set length 0
    set flops 0
    set latches 0
    set parts {}
    foreach element $elements {
      switch [lindex $element 0] {
        flop { incr length; incr flops }
        latch { incr latches }
        partition { incr length [lindex $element 2]; lappend parts [lindex $element 1] }
      }
    }
    lappend traces [list $chain [$bterm getName] $out $length $flops $latches $parts $elements]
    lappend lengths $length
  }

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  set handle [open $file w]
  puts $handle "# $title"
  puts $handle [format "# %d chains, %d to %d flip-flops (%.2f%% apart), %d flip-flops in all" \
    $chains $shortest $longest $spread [tcl::mathop::+ {*}$lengths]]
  puts $handle "# chain  in  out  length  own_flops  lockup_latches  partition_chains"
  foreach trace $traces {
    lassign $trace chain in out length flops latches parts
    puts $handle [format "chain %2d %s %s %d %d %d %s" $chain $in $out $length $flops $latches \
      [expr {[llength $parts] ? [join [lmap part $parts { string map {" " :} $part }] ,] : "-"}]]
  }
  foreach trace $traces {
    lassign $trace chain in out length flops latches parts elements
    puts $handle "\n# chain $chain: $in to $out, $length flip-flops"
    set position 0
    foreach element $elements {
      lassign $element kind name detail
      switch $kind {
        flop { puts $handle [format "%5d %s %s" [incr position] $name $detail] }
        latch { puts $handle [format "  lockup %s %s" $name $detail] }
        partition {
          puts $handle [format "%5d-%d %s (%d flip-flops)" [expr {$position + 1}] [expr {$position + $detail}] $name $detail]
          incr position $detail
        }
      }
    }
  }
  close $handle
  return $lengths
}
