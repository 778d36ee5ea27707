# sf_top bump array

# Bumps on a square grid centred on the die, VDD and VSS alternating along
# every row and column. Returns {name net x y} for each bump, in microns.
proc bump_array {die_width die_height pitch} {
  set columns [expr {int(floor($die_width / $pitch))}]
  set rows [expr {int(floor($die_height / $pitch))}]
  set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
  set bumps {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list bump_${row}_$column $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
  }
  return $bumps
}
