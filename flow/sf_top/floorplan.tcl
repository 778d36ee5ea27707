# sf_top outline, partitions, payload macro, pins and channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# partitions, west to east by name
set partition_names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partitions"] { get_full_name $cell }]]
if {[llength $partition_names] != 4} {
  error "expected four $partitions instances, found [llength $partition_names]"
}
set bank_master [[ord::get_db] findMaster $partitions]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# logic column from the synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set scan_twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partitions} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ([microns [$master getWidth]] + 2 * $macro_halo) * ([microns [$master getHeight]] + 2 * $macro_halo)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    set scan_area [expr {$scan_area + [microns [expr {[$scan_twin getWidth] - [$master getWidth]}]] * [microns [$master getHeight]]}]
  }
}
set placed_area [expr {$macro_area + $cell_area * (1 + $placed_growth) + $scan_area}]
# The column runs between u_bank1 and u_bank2 and includes the channels on its sides.
set column_width [expr {ceil($placed_area / $target_utilization / $bank_height / $site_width) * $site_width}]
puts [format "column: cells %.0f um2, scan twins +%.0f um2, macro with halo %.0f um2, %.2f um wide" \
  $cell_area $scan_area $macro_area $column_width]

# outline
# West to east: channel, u_bank0, channel, u_bank1, logic column, u_bank2,
# channel, u_bank3, channel. The partitions run the full core height.
set die_width [expr {4 * $bank_width + $column_width + 4 * $channel_width}]
set die_height [expr {$bank_height + 2 * $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::platform_dir/openRoad/make_tracks.tcl

# partitions
# u_bank2 and u_bank3 are mirrored about the vertical axis, so the pins of
# every copy face the logic column.
set column_left [expr {2 * $channel_width + 2 * $bank_width}]
set column_right [expr {$column_left + $column_width}]
set bank_x [list \
  $channel_width \
  [expr {2 * $channel_width + $bank_width}] \
  $column_right \
  [expr {$column_right + $bank_width + $channel_width}]]
foreach name $partition_names x $bank_x orientation {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $core_margin] -orientation $orientation
}

# payload macro
# North half of the column beside the replay queue, one channel in from the
# column's east side, pins facing west into the logic.
set payload [lmap cell [get_cells -hierarchical -filter "ref_name == $macros"] { get_full_name $cell }]
if {[llength $payload] != 1} {
  error "expected one $macros, found [llength $payload]"
}
set payload_master [[ord::get_db] findMaster $macros]
set payload_x [expr {$column_right - $channel_width - [microns [$payload_master getWidth]]}]
set payload_y [expr {$core_margin + $payload_height * $bank_height - [microns [$payload_master getHeight]] / 2}]
place_macro -macro_name $payload -location [list $payload_x $payload_y] -orientation R0

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Places pins on one edge from a start point, one every pitch (west edge: north to south).
proc place_pin_row {names layer edge start pitch} {
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length 0.288
  set top [microns [[[ord::get_db_block] getDieArea] yMax]]
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $top]; set size [list $width $length] }
      south { set location [list $position 0]; set size [list $width $length] }
      west { set location [list 0 $position]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$edge eq "west" ? $position - $pitch : $position + $pitch}]
  }
}

# Requests on the north edge over the column, clk and rst_n between the two ports.
set column_middle [expr {($column_left + $column_right) / 2}]
set north_pins [port_names {req0_valid req0_ready req0_data* clk rst_n req1_valid req1_ready req1_data*}]
set north_pitch 0.288
set north_start [expr {0.012 + [snap [expr {$column_middle - $north_pitch * ([llength $north_pins] - 1) / 2.0}] 0.048]}]
place_pin_row $north_pins $pin_layer_north_south north $north_start $north_pitch

# Responses on the south edge over the column.
set south_pins [port_names {rsp0_credit rsp0_valid rsp0_data* rsp1_credit rsp1_valid rsp1_data*}]
set south_pitch 0.192
set south_start [expr {0.012 + [snap [expr {$column_middle - $south_pitch * ([llength $south_pins] - 1) / 2.0}] 0.048]}]
place_pin_row $south_pins $pin_layer_north_south south $south_start $south_pitch

# TAP, AXI and scan on the west edge, north to south, around mid-height.
set west_pins [port_names {
  tap_tck tap_tms tap_tdi tap_trst_n tap_tdo tap_tdo_en
  axi_clk s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_r*
  scan_mode scan_en scan_in* scan_out*}]
set west_pitch 0.48
set west_start [expr {0.012 + [snap [expr {$die_height / 2 + $west_pitch * ([llength $west_pins] - 1) / 2.0}] 0.048]}]
place_pin_row $west_pins $pin_layer_west west $west_start $west_pitch

set placed [concat $north_pins $south_pins $west_pins]
if {[llength $placed] != [llength [lsort -unique $placed]] || [llength $placed] != [llength [get_ports *]]} {
  error "pins placed [llength $placed] ([llength [lsort -unique $placed]] distinct), ports [llength [get_ports *]]"
}

# channels
# The channels hold only the repeaters, port buffers and ties that the floorplan
# fixes there. Global placement keeps the column's cells in a region of their
# own, so soft blockages are enough here. Hard ones failed check_placement on
# every fixed cell inside them (DPL-0004). The partitions need none, because
# tapcell cuts the rows under them.
set channels [list \
  [list $core_margin $channel_width] \
  [list [expr {$channel_width + $bank_width}] [expr {2 * $channel_width + $bank_width}]] \
  [list [expr {$column_right + $bank_width}] [expr {$column_right + $bank_width + $channel_width}]] \
  [list [expr {$column_right + 2 * $bank_width + $channel_width}] $core_right]]
foreach channel $channels {
  lassign $channel left right
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}
