# sf_bank outline, macros, pair regions and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set scan_twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    set scan_area [expr {$scan_area + ([$scan_twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set placed_area [expr {$macro_area + $cell_area * (1 + $placed_growth) + $scan_area}]

# The planned height is the strip's. A bank whose logic is too small to widen the core past the
# macro row (eight macros and four columns) keeps that width and gets shorter instead.
set entry_width 16.72
set entry_height 84.0
set min_column [expr {7 + 2 * $macro_halo}]
set row_width [expr {8 * $entry_width + 4 * $min_column}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {ceil($placed_area / $target_utilization / $core_height / $site_width) * $site_width}]
if {$core_width < $row_width} {
  set core_width [expr {ceil($row_width / $site_width) * $site_width}]
  set core_height [expr {ceil($placed_area / $target_utilization / $core_width / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, scan twins +%.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $scan_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::platform_dir/openRoad/make_tracks.tcl

# macro grid
# Macro pins sit on M4 at 0.060 + k * 0.288 um from the macro's origin, on track when the origin's
# y is a multiple of the 0.048 um M4 pitch. Positions are kept in whole nanometres.
proc on_pin_grid {y} {
  return [expr {floor($y / 0.048) * 0.048}]
}
proc nanometres {value} {
  return [expr {round($value * 1000) / 1000.0}]
}

# entry macros
# Four facing pairs along the north edge: sub-bank 0's macro k mirrored (pins east), sub-bank 1's
# macro k upright (pins west), and a column between them for the read mux, correctors and compares
# of ways 2k and 2k+1. Backs of neighbouring pairs abut, so the spare width goes to the columns.
set column_width [expr {floor(($core_width - 8 * $entry_width) / 4 * 1000) / 1000.0}]
set entry_y [on_pin_grid [expr {$die_height - $core_margin - $entry_height}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp $entry_macro_name [string map {\\ {}} $name] -> k sub]} {
    error "entry macro $name does not name its sub-bank and way pair"
  }
  set x [nanometres [expr {$core_margin + $k * (2 * $entry_width + $column_width)}]]
  if {$sub == 0} {
    place_macro -macro_name $name -location [list $x $entry_y] -orientation MY
  } else {
    set x [nanometres [expr {$x + $entry_width + $column_width}]]
    place_macro -macro_name $name -location [list $x $entry_y] -orientation R0
  }
}
puts [format "entry columns %.3f um wide" $column_width]

# pair regions
# Over a macro M1 to M5 have no horizontal track, so every net between the band and a pair's macro
# pins climbs the pair's column. The write path of a pair (slots, head multiplexer, encoder and the
# wrappers' data multiplexers) and the cells that read the macros' outputs (read multiplexers and
# the MBIST compare) stay in the column, so that only control and the corrected read come down.
# The drivers of address, enable and write pins stand in the band at the column's foot. The rest of
# the slice is left to the timing-driven placer: held in the columns as well, the sub-bank select
# and the cycle-5 round trip through the band's hit logic missed by up to 340 ps.
set foot_height 8.0
set band_height [expr {$entry_height / $height_bands}]
set read_bands 2

# The read pins fill the lower half of a macro's edge and the write pins the upper half, in bit
# order. The write side holds four slots a bit and so takes the upper six bands of the column,
# the read multiplexers the lower two, in the same bit order as the pins.
proc bit_height {kind bit} {
  if {$kind eq "read"} {
    set band [expr {$::read_bands * ($bit + 0.5) / 128.0}]
  } else {
    set band [expr {$::read_bands + ($::height_bands - $::read_bands) * ($bit + 0.5) / 128.0}]
  }
  return [expr {$::entry_y + $band * $::band_height}]
}

set column_cells {}
set foot_cells {}
set write_seeds {}
set pair_macros {}
set cell_height {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp $entry_macro_name [string map {\\ {}} [$inst getName]] -> k sub
  dict lappend pair_macros $k $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    set data_pin [regexp {^(wd_in|rd_out)\[(\d+)\]} $pin -> kind bit]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        if {$data_pin} {
          dict lappend write_seeds $k $cell
          dict set cell_height $cell [bit_height write $bit]
        } else {
          dict set foot_cells $cell $k
        }
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        dict set column_cells $cell $k
        dict set cell_height $cell [bit_height read $bit]
      }
    }
  }
}

# The write path is found backwards from the data pins: a cell joins when every load it drives is
# already in the pair's write path or is one of the pair's macros. The pair's slot flip-flops join
# as they are reached, and the walk stops at every other register, so shared MBIST and control
# signals stay out.
proc write_path {seeds macros slot_pattern} {
  set members {}
  foreach inst [concat $macros $seeds] {
    dict set members $inst 1
  }
  set work $seeds
  while {[llength $work]} {
    set work [lassign $work inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        if {[dict exists $members $driver]} continue
        set master [$driver getMaster]
        if {[$master isBlock]} continue
        set slot [regexp $slot_pattern [string map {\\ {}} [$driver getName]]]
        if {[$master isSequential] && !$slot} continue
        # A slot also feeds the forwarding multiplexers, which stay free.
        set inside 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set inside 0
            }
          }
        }
        if {$inside || $slot} {
          dict set members $driver 1
          lappend work $driver
        }
      }
    }
  }
  return [dict keys $members]
}
dict for {k seeds} $write_seeds {
  set pair [dict get $pair_macros $k]
  set path [write_path [lsort -unique $seeds] $pair [format $slot_flop_name $k]]
  foreach inst $path {
    if {[lsearch -exact $pair $inst] < 0} {
      dict set column_cells $inst $k
    }
    if {[regexp {slot_codeword\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      dict set cell_height $inst [bit_height write [expr {$index % 128}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp $pair_logic_name [string map {\\ {}} [$inst getName]] -> k] && ![dict exists $foot_cells $inst]} {
    dict set column_cells $inst $k
  }
}
set dbu_per_um [expr {double($dbu)}]
proc dbu {value} {
  return [expr {round($value * $::dbu_per_um)}]
}
proc pair_group {name cells k boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  dict for {inst pair} $cells {
    if {$pair == $k} {
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $::dbu_per_um / $::dbu_per_um}]
    }
  }
  puts [format "%s: %d cells, %.0f um2" $name $count $area]
}
# Cells on a macro data pin, and the slots of each bit, are held in bands of the column's height
# by bit (see bit_height). Left free, the placer gathered them at the foot of the column, and the
# trial global route overflowed by 25,859 in the column's lower 25 um.
# The other cells of the column (the encoder, the MBIST compare trees) are left to the placer,
# which puts them by their nets. Regions must not overlap, or the placer diverges (GPL-0307).
set banded {}
set free 0
dict for {inst k} $column_cells {
  if {[dict exists $cell_height $inst]} {
    set band [expr {min($height_bands - 1, max(0, int(([dict get $cell_height $inst] - $entry_y) / $band_height)))}]
    dict set banded $inst [list $k $band]
  } else {
    incr free
  }
}
puts "column cells left to the placer: $free"
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$core_margin + $k * (2 * $entry_width + $column_width)}]
  set column_x [expr {$x + $entry_width}]
  set right [expr {$x + 2 * $entry_width + $column_width}]
  # A band's box spans the pair's macros, which leave only the column's rows to place on.
  for {set band 0} {$band < $height_bands} {incr band} {
    set cells {}
    dict for {inst place} $banded {
      if {$place eq [list $k $band]} {
        dict set cells $inst $k
      }
    }
    set bottom [expr {$entry_y + $band * $band_height}]
    pair_group pair_${k}_$band $cells $k [list [list $x $bottom $right [expr {$bottom + $band_height}]]]
  }
  pair_group pair_${k}_foot $foot_cells $k [list [list $column_x [expr {$entry_y - $macro_halo - $foot_height}] [expr {$column_x + $column_width}] [expr {$entry_y - $macro_halo}]]]
}

# PLRU macros
# A facing pair in the south-west corner, sub-bank 0 mirrored as above, with a column as wide as
# the entry pairs' inside its halos. The band's logic gathers towards the pins in the east, and a
# pair in the middle of the south edge sat in its way: M1 to M4 have no track over it either.
set plru_width 8.36
set plru_column [expr {7.0 + 2 * $macro_halo}]
set plru_x $core_margin
set plru_y [on_pin_grid [expr {$core_margin + 0.047}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  if {![regexp $plru_macro_name [string map {\\ {}} $name] -> sub]} {
    error "PLRU macro $name does not name its sub-bank"
  }
  if {$sub == 0} {
    place_macro -macro_name $name -location [list $plru_x $plru_y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [nanometres [expr {$plru_x + $plru_width + $plru_column}]] $plru_y] -orientation R0
  }
}

# pins
# East edge at the band's height, north to south: requests, configuration and errors, clock and
# reset at the centre, MBIST, scan, responses. The top's request logic lies north of its response logic.
set band_bottom [expr {$core_margin + 1.0}]
set band_top [expr {$entry_y - $macro_halo - 1.0}]
set centre [expr {($band_bottom + $band_top) / 2}]
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set pin_side [dict get {east right west left} $pin_edge]
proc pin_range {groups top bottom} {
  set total 0
  foreach patterns $groups {
    incr total [llength [ports_matching $patterns]]
  }
  set gap 1.0
  set pitch [expr {($top - $bottom - $gap * ([llength $groups] - 1)) / $total}]
  foreach patterns $groups {
    set names [ports_matching $patterns]
    set low [expr {$top - [llength $names] * $pitch}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $::pin_side $low $top] -group -order
    set top [expr {$low - $gap}]
  }
}
lassign $pin_groups request configuration clock mbist scan response
pin_range [list $request $configuration] $band_top [expr {$centre + 1.5}]
set_io_pin_constraint -pin_names [ports_matching $clock] -region [format "%s:%.3f-%.3f" $pin_side [expr {$centre - 1.0}] [expr {$centre + 1.0}]] -group -order
pin_range [list $mbist $scan $response] [expr {$centre - 1.5}] $band_bottom
place_pins -hor_layers $pin_layer -ver_layers M5
