# sf_bank clock tree

# buffers
# LVT like the flip-flops, with a strong root: the clock enters at the centre of the east edge
# and reaches the far side of a 190 um block.
set_cts_config -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The entry macros' clock pins sit at their top edge, 80 um above the band's flip-flops, so the
# macros and the clock gates get the tree builder's macro tree. Hung on the register tree instead
# (nearest leaf net, or one or two levels above it), the macros took 80 to 100 um of leaf wire,
# and hold at the fast corner fell from -72 ps at 591 endpoints to -92 ps at 1,498.
# Leaf clusters are held to 25 um across. At the tree builder's 50 um, one leaf of R21 reached
# from x 20 to 74 um over the band, and its far registers (the MBIST compare registers of
# g_pair[0]'s wrappers) saw a clock slew of 66.1 ps at TT, and at 35 um R24's still saw 69.9 ps.
# The macro tree's leaves are held to 25 um too. Left to the tree builder (168 um), one BUFx8
# of R25 drove the clock pins of a g_pair[2] and a g_pair[3] macro 65 um apart along the top
# edge, with 162 ps of slew at the pins at SS after the global route.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 25 \
  -macro_clustering_max_diameter 25 -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# clock gates left open
# On a placement of the band at a lower density (B17) the tree builder left the clock pin of one
# slot gate without a net, and the gate's 128 flip-flops unclocked. Such a pin is joined to the
# clock net of the nearest gate, and the stage says so.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set open_gates 0
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} continue
  lassign [$gate getLocation] x y
  set nearest NULL
  foreach other $gates {
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "NULL" || $distance < $shortest} {
      set nearest $net
      set shortest $distance
    }
  }
  $clock_pin connect $nearest
  incr open_gates
  puts "clock gate [$gate getName] joined to [$nearest getName]"
}
puts "clock: [llength $gates] clock gates, $open_gates of them left open by the tree builder"

# cycle-6 clock gates
# The tree builder reaches each slice's cycle-6 gate from a leaf of the root's macro tree, so the
# gate's registers are clocked well before the register tree's (R21: g_pair[0]'s word_c6 127 ps
# before u_lookup.forward_same_c5, setup -52.0 ps into them, +69.4 ps out of them; g_pair[1]
# -18.8 and +132.5 ps). Buffers go ahead of each slice's gate while the worst setup slack into
# its registers is 20 ps or more below the worst out of them, eight at most.
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # the tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$inst findITerm CLK] eq $iterm} {
        lappend registers [get_cells [string map {\\ {}} [$inst getName]]]
      }
    }
  }
  return $registers
}
proc worst_setup {direction registers} {
  set path [find_timing_paths $direction $registers -path_delay max -corner slow]
  return [get_property $path slack]
}
estimate_parasitics -placement
for {set k 0} {$k < 4} {incr k} {
  set gate [[ord::get_db_block] findInst "g_pair\\\[$k\\\].u_slice.u_gate_c6.u_icg"]
  set registers [gate_registers $gate]
  set count 0
  while {$count < 8} {
    set into [worst_setup -to $registers]
    set out [worst_setup -from $registers]
    if {$out - $into < 20} break
    insert_buffer -load_pins [get_pins "g_pair\[$k\].u_slice.u_gate_c6.u_icg/CLK"] \
      -buffer_cell BUFx2_ASAP7_75t_L -buffer_name c6_gate_delay
    incr count
    estimate_parasitics -placement
  }
  puts [format "clock: %d delay buffers ahead of g_pair\[%d\]'s cycle-6 gate (%d registers), setup %.1f ps into them, %.1f ps out (slow)" \
    $count $k [llength $registers] $into $out]
}

# the lookup's cycle-6 gate
# The tree builder reaches the lookup's cycle-6 gate from its macro tree. In R11 (S13) the gate's
# 88 registers were clocked 112.3 ps before u_lookup.push_write_c6, which launches the data of
# target_entry_c6, and setup missed by 109.1 ps there; the paths out of those registers had
# 124.9 ps to spare and the hold into them 16.1 ps at FF. A BUFx2 ahead of the gate gave 16.5 ps
# at SS and 10 ps at FF on R11's wires. Buffers go ahead of the gate until its registers are
# clocked within 15 ps of the launching register at SS, eight at most. Hold repair follows below.
proc slow_clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}
estimate_parasitics -placement
set launch_pin u_lookup.push_write_c6_reg/CLK
set capture_pin [get_full_name [lindex [get_pins -of_objects [get_cells u_lookup.target_entry_c6*_reg] -filter "is_clock"] 0]]
set gap [expr {[slow_clock_arrival $launch_pin] - [slow_clock_arrival $capture_pin]}]
set count 0
while {$gap > 15 && $count < 8} {
  insert_buffer -load_pins [get_pins u_lookup.u_gate_c6.u_icg/CLK] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name lookup_c6_gate_delay
  incr count
  estimate_parasitics -placement
  set gap [expr {[slow_clock_arrival $launch_pin] - [slow_clock_arrival $capture_pin]}]
}
puts [format "clock: %d delay buffers ahead of the lookup's cycle-6 gate, its registers %.1f ps before %s (slow)" \
  $count $gap $launch_pin]
