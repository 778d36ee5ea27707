# sf_top bump list: each bump as source points on the M9 straps of its net under its pad
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/bumps.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "final"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bumps [bump_array [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $bump_pitch]

# M9 straps by net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { expr {$value / double($dbu)} }]
    }
  }
}

# A pad feeds every strap of its net that lies inside it, at points 4 um apart.
set half [expr {$bump_pad / 2}]
set listing {}
foreach bump $bumps {
  lassign $bump name net x y
  set found 0
  foreach strap $straps($net) {
    lassign $strap left bottom right top
    if {$left < $x - $half || $right > $x + $half} continue
    set strap_x [expr {($left + $right) / 2}]
    for {set offset [expr {2 - $half}]} {$offset < $half} {set offset [expr {$offset + 4}]} {
      set point_y [expr {$y + $offset}]
      if {$point_y < $bottom || $point_y > $top} continue
      lappend points($net) [format {  ["M9", %.3f, %.3f],} $strap_x $point_y]
      incr found
    }
  }
  if {!$found} {
    error [format "%s (%s at %.3f, %.3f um) has no %s strap on M9 inside its %.0f um pad" $name $net $x $y $net $bump_pad]
  }
  lappend listing [format "%-12s %s %9.3f %9.3f %3d" $name $net $x $y $found]
}

set handle [open $build/bumps.toml w]
puts $handle "# Written by flow/sf_top/write_bumps.tcl from $stage.odb: [llength $bumps] bumps at $bump_pitch um, $bump_pad um pads"
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \["
  puts $handle [join $points($net) \n]
  puts $handle "\]"
}
close $handle

set handle [open $build/bumps.txt w]
puts $handle "# bump net x y (um) points"
puts $handle [join $listing \n]
close $handle
puts "bumps: [llength $bumps] at $bump_pitch um, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points"
