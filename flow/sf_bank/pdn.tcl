# sf_bank power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M5 straps cover the whole partition, macros too, and are its power pins.
define_pdn_grid -name partition -pins M5
add_pdn_stripe -grid partition -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3

# straps at the row ends beside macro halos
# Where a regular strap falls inside a macro's halo, the rails between the halo
# and the next strap are fed from one side only. A pair just inside each such
# row end feeds them from both. It keeps 0.3 um from any regular pair, stepping
# past one that stands at the row end, and stays on the 0.048 um M5 grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set pair_width [expr {2 * 0.12 + 0.072}]
set clearance 0.3
# macro outlines with their halos
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu)}]]
}
# left edges of the regular pairs
set regular {}
for {set x [expr {$core_left + 0.3 - 0.06}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} { lappend regular $x }
set pair_lefts {}
foreach box $boxes {
  lassign $box left bottom right top
  # west of the macro the pair steps west, east of it east
  foreach {pair_left step} [list [expr {$left - 0.15 - $pair_width}] -1 [expr {$right + 0.15}] 1] {
    foreach strap $regular {
      if {$pair_left < $strap + $pair_width + $clearance && $pair_left + $pair_width + $clearance > $strap} {
        set pair_left [expr {$step < 0 ? $strap - $clearance - $pair_width : $strap + $pair_width + $clearance}]
      }
    }
    if {$pair_left < $core_left || $pair_left + $pair_width > $core_right} continue
    set covered 0
    foreach other $boxes {
      lassign $other other_left other_bottom other_right other_top
      if {$other eq $box || $other_top < $bottom || $other_bottom > $top} continue
      if {$pair_left + $pair_width > $other_left && $pair_left < $other_right} { set covered 1 }
    }
    if {!$covered} { lappend pair_lefts [list $pair_left $step] }
  }
}
foreach item [lsort -unique $pair_lefts] {
  lassign $item pair_left step
  set steps [expr {($pair_left + 0.06 - $core_left - 0.3) / 0.048}]
  set steps [expr {$step < 0 ? floor($steps) : ceil($steps)}]
  set offset [expr {0.3 + $steps * 0.048}]
  puts [format "row-end pair at %.3f um" [expr {$core_left + $offset - 0.06}]]
  add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset -number_of_straps 1
}

add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}

# macros
define_pdn_grid -name macros -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
