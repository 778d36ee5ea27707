# sf_bank forwarding multiplexers beside their write queue slots
#
# Each slot bit feeds the pair's write multiplexer and a forwarding gate, which
# the timing-driven placer puts in the band below the column. Every slot bit then
# crosses the column's foot (four for each data bit), and the trial global route
# of B13 overflowed by 19,974 there. After global placement, the gates that combine
# only slot bits and the forwarding selects are moved to the middle of their slot
# inputs, one level at a time, so that one forwarded bit a data bit comes down.
# Legalization follows.

set block [ord::get_db_block]

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set moved 0
for {set k 0} {$k < 4} {incr k} {
  set pattern [format $slot_flop_name $k]

  # the pair's write path, backwards from its macros' write data pins
  set write_path {}
  set work {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp $entry_macro_name [string map {\\ {}} [$inst getName]] -> pair sub] || $pair != $k} continue
    foreach iterm [$inst getITerms] {
      if {![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "NULL"} {
        lappend work $driver
      }
    }
  }
  while {[llength $work]} {
    set work [lassign $work inst]
    if {[dict exists $write_path $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    dict set write_path $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL"} {
          lappend work $driver
        }
      }
    }
  }

  # slots, then gates whose every narrow input comes from a member
  # A net with more than four loads is a select and does not count.
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      dict set members $inst slot
    }
  }
  set frontier [dict keys $members]
  while {[llength $frontier]} {
    set candidates {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            dict set candidates [$load getInst] 1
          }
        }
      }
    }
    set frontier {}
    foreach inst [dict keys $candidates] {
      set master [$inst getMaster]
      if {[dict exists $members $inst] || [dict exists $write_path $inst] || [$master isSequential] || [$master isBlock]} continue
      set sources {}
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[net_loads $net] > 4} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![dict exists $members $driver]} {
          set inside 0
          break
        }
        lappend sources $driver
      }
      if {!$inside || ![llength $sources]} continue

      # the middle of its member inputs, on the die's grid
      set x 0
      set y 0
      foreach source $sources {
        set box [$source getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength $sources]
      $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
      dict set members $inst gate
      lappend frontier $inst
      incr moved
    }
  }
}
puts "forwarding: $moved gates moved beside their slots"
