# sf_bank drivers of the entry macros' address and control pins at each column's foot
#
# The cells that drive a pair's address, enable and write-enable pins stand in a box of
# foot_height below its column, inside the macros' halos. The floorplan once held them there
# in a region of their own: those four regions of 20 cells (2 um2 in 125 um2) finished each
# global placement pass first, and the pass diverged within a few iterations after the last
# of them. Where that came before the pass's first snapshot, the placer stopped with an error
# (GPL-0307: R14 and R15, whose cores were 194.238 x 149.040 and 196.452 x 147.420 um). They
# are now placed with the rest and moved into the box afterwards, each to the nearest point
# of the box from where the placer put it. Legalization follows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set foot [expr {round($foot_height * $dbu)}]

# each pair's foot box, from its macros
set pair_macros [dict create]
set pair_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp $entry_macro_name [string map {\\ {}} [$inst getName]] -> k sub]} {
    error "entry macro [$inst getName] does not name its sub-bank and way pair"
  }
  dict lappend pair_macros $k $inst
  dict set pair_boxes $k $sub [$inst getBBox]
}

set moved 0
set largest 0
dict for {k subs} $pair_boxes {
  if {[dict size $subs] != 2} {
    error "entry pair $k has [dict size $subs] macros"
  }
  set left [expr {[[dict get $subs 0] xMax] + $halo}]
  set right [expr {[[dict get $subs 1] xMin] - $halo}]
  set top [expr {[[dict get $subs 0] yMin] - $halo}]
  set bottom [expr {$top - $foot}]
  # drivers of the pair's macro inputs other than the write data
  set drivers [dict create]
  foreach macro [dict get $pair_macros $k] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      if {[regexp {^wd_in\[} [[$iterm getMTerm] getName]]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $macro || ![$other isOutputSignal] || [[$cell getMaster] isBlock]} continue
        dict set drivers [$cell getName] $cell
      }
    }
  }
  if {[dict size $drivers] == 0} {
    error "entry pair $k has no drivers on its address and control pins"
  }
  dict for {name cell} $drivers {
    set box [$cell getBBox]
    lassign [$cell getLocation] x y
    set new_x [expr {min(max($x, $left), $right - [$box getDX])}]
    set new_y [expr {min(max($y, $bottom), $top - [$box getDY])}]
    set largest [expr {max($largest, abs($new_x - $x) + abs($new_y - $y))}]
    $cell setLocation $new_x $new_y
    incr moved
  }
}
puts [format "foot: %d drivers of the entry macros' address and control pins moved to their columns' feet, largest move %.2f um" \
  $moved [expr {$largest / double($dbu)}]]
