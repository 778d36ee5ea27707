# sf_bank column cells spread over their bands
#
# The floorplan holds each column's data-pin cells in bands of its height by bit (see
# floorplan.tcl), and global placement packs each band's cells against its edges: on R11's
# placement, 2 um slices at the foot and the head of the bands held 70 to 88% cell area
# while the bands averaged 26% (read) and 50% (write). The two slices where the read bands
# meet the write bands (y 82 to 88 um) lay under the column's heaviest vertical flow, and
# 1,073 of R11's 1,408 routing violations sat there.
#
# After global placement and the forwarding moves, the cells in each band of each column
# keep their order in y and are spread over the band's height so that the cell area below
# each cell grows evenly with its height. Legalization follows.
#
# The same is done across the column's width. On R13's placement the outer columns kept
# their cells in the half nearer the partition's middle (column 3: 53 to 66% of the west
# half's area between y 85 and 135 um against 1 to 8% of the east half's), and 1,937 of
# R13's 2,600 routing violations lay in column 3's west half. Global placement leaves
# about as many cells over a pair's macros as in its column (B25: 5,204
# in the columns before legalization, 9,083 after), and legalization put them at the
# column's edges, so they are spread with the column's own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# columns from the entry macros: between a pair's sub-bank 0 macro (mirrored, pins east) and
# its sub-bank 1 macro, inside their halos
set pair_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp $entry_macro_name [string map {\\ {}} [$inst getName]] -> k sub]} {
    error "entry macro [$inst getName] does not name its sub-bank and way pair"
  }
  dict set pair_boxes $k $sub [$inst getBBox]
}
set halo [expr {round($macro_halo * $dbu)}]
set spread 0
set largest 0
dict for {k subs} $pair_boxes {
  if {[dict size $subs] != 2} {
    error "entry pair $k has [dict size $subs] macros"
  }
  set left [expr {[[dict get $subs 0] xMax] + $halo}]
  set right [expr {[[dict get $subs 1] xMin] - $halo}]
  set bottom [[dict get $subs 0] yMin]
  set top [[dict get $subs 0] yMax]
  if {$right <= $left} {
    error "entry pair $k has no column between its macros"
  }
  set band_size [expr {($top - $bottom) / double($height_bands)}]
  set bands [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x < [[dict get $subs 0] xMin] || $x > [[dict get $subs 1] xMax] || $y < $bottom || $y >= $top} continue
    set band [expr {min($height_bands - 1, int(($y - $bottom) / $band_size))}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    dict lappend bands $band [list $inst $y $area $x]
  }
  dict for {band cells} $bands {
    set total 0.0
    foreach cell $cells {
      set total [expr {$total + [lindex $cell 2]}]
    }
    set band_bottom [expr {$bottom + $band * $band_size}]
    set below 0.0
    foreach cell [lsort -real -index 1 $cells] {
      lassign $cell inst y area
      set height [[$inst getMaster] getHeight]
      set centre [expr {$band_bottom + $band_size * ($below + $area / 2) / $total}]
      set low [expr {round(min(max($centre - $height / 2.0, $band_bottom), $band_bottom + $band_size - $height))}]
      lassign [$inst getLocation] cell_x cell_y
      set largest [expr {max($largest, abs($low - $cell_y))}]
      $inst setLocation $cell_x $low
      set below [expr {$below + $area}]
      incr spread
    }

    # across the column
    set column_width [expr {$right - $left}]
    set left_area 0.0
    foreach cell [lsort -real -index 3 $cells] {
      lassign $cell inst y area
      set width [[$inst getMaster] getWidth]
      set centre [expr {$left + $column_width * ($left_area + $area / 2) / $total}]
      set low [expr {round(min(max($centre - $width / 2.0, $left), $right - $width))}]
      lassign [$inst getLocation] cell_x cell_y
      set largest [expr {max($largest, abs($low - $cell_x))}]
      $inst setLocation $low $cell_y
      set left_area [expr {$left_area + $area}]
    }
  }
}
puts [format "spread: %d column cells spread over %d bands a column and across it, largest move %.2f um" \
  $spread $height_bands [expr {$largest / double($dbu)}]]
