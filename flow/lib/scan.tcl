# Scan flip-flops and chains by odb

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage, SE on the enable port.
# SI stays open until the chains are stitched after global placement.
proc scan_swap_flops {enable_port exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[matches_any $name $exclude]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr count
  }
  puts "scan: $count flip-flops swapped for SDFH"
  return $count
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The port that a clock pin's net comes from, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

# The number of chains is the width of the scan input port.
proc scan_port_width {in_port} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$in_port\\\[*\\\]" [$bterm getName]]} {
      incr width
    }
  }
  return $width
}

# Stitch the scan flip-flops into chains by location: the core is cut into as many vertical slices
# of equal flop count as there are chains, and each slice is walked in rows of row_pitch, serpentine.
# A DLLx1 lockup latch goes where a chain passes to another clock. SDFH has only QN, so every flop
# inverts the shifted data: the patterns and the shift test take each position's parity.
proc scan_stitch_chains {in_port out_port row_pitch latch_master buffer_master} {
  set block [ord::get_db_block]
  set chains [scan_port_width $in_port]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
  }
  set total [llength $flops]
  set flops [lsort -integer -index 1 $flops]
  set pitch [expr {int($row_pitch * $dbu)}]
  set latch_type [[ord::get_db] findMaster $latch_master]
  set buffer_type [[ord::get_db] findMaster $buffer_master]
  set latches 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {$y / $pitch}]
      lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $flop]
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
      lappend order [lindex $item 2]
    }
    # A chain must not end on a synchronizer's first stage, which the crossing check rejects.
    if {[string match *sync_meta* [[lindex $order end 0] getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    # Each scan input enters through a buffer beside the chain's first flip-flop, so that no port
    # meets logic directly (S13: scan_in[4] drove its first flip-flop's scan input alone).
    set port_net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    set previous [odb::dbNet_create $block scan_in_buffer_${chain}_y]
    set buffer [odb::dbInst_create $block $buffer_type scan_in_buffer_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    lassign [[lindex $order 0 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous_root ""
    foreach flop $order {
      lassign $flop inst x y root
      if {$previous_root ne "" && $root ne $previous_root} {
        set latch [odb::dbInst_create $block $latch_type scan_lockup_${chain}_$latches]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set previous [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
        [$latch findITerm Q] connect $previous
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_qn]
        [$inst findITerm QN] connect $previous
      }
      set previous_inst $inst
      set previous_root $root
    }

    # The RTL ties the scan output low: move the port from the tie to a buffer after the chain.
    set port_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_floating $driver
      }
    }
    set buffer [odb::dbInst_create $block $buffer_type scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [$previous_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
  }
  puts "scan: $chains chains of [join $lengths {, }] flip-flops, $latches lockup latches"
  return $lengths
}

# Remove a tie or buffer left driving nothing, and the tie behind a buffer.
proc remove_if_floating {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      remove_if_floating $driver
    }
  }
}
