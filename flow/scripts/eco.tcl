# Timing ECO on the routed block by threshold voltage alone
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/eco.tcl
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
load_stage route
foreach corner {slow fast} {
  read_spef -corner $corner $::build/route.spef
}
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, so they are read again on the extracted wires as sign-off reads them.
read_mode $flow_mode
report_stage eco_before

# The kit's LVT, RVT and SLVT layouts of a cell differ only in their implant layers, so a
# swap keeps every pin and every routed wire where it is, and the block needs no routing.
proc vt_twin {cell vt} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $cell "_ASAP7_75t_$vt" twin]} {
    return ""
  }
  if {$twin eq $cell || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Flip-flops, latches and clock gates keep their threshold voltage, so that the scan chains'
# hold in shift and the clock tree's delays stay as routed.
proc swappable {inst} {
  set master [[ord::get_db_block] findInst [get_full_name $inst]]
  if {$master eq "NULL"} {
    return 0
  }
  set cell [[$master getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $cell]} {
    return 0
  }
  foreach iterm [$master getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst ne "" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# slew and capacitance
# The driver of every pin over its limit at the slow corner goes to SLVT, whose stronger
# output stage gives a sharper edge into the same wire.
proc limit_violators {check} {
  set file $::build/reports/eco_$check.rpt
  sta::redirect_file_begin $file
  report_check_types -$check -violators -digits 4
  sta::redirect_file_end
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

set limit_swaps 0
foreach check {max_slew max_capacitance} {
  set pins [limit_violators $check]
  set drivers {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers [get_cells -of_objects $driver]
    }
  }
  foreach inst [lsort -unique $drivers] {
    set cell [get_property $inst ref_name]
    if {[string match *_SL $cell] || ![swappable $inst]} continue
    set twin [vt_twin $cell SL]
    if {$twin eq ""} continue
    replace_cell $inst $twin
    incr limit_swaps
  }
  puts "eco: [llength $pins] pins over $check, [llength [lsort -unique $drivers]] drivers"
}
puts "eco: $limit_swaps drivers to SLVT for slew and capacitance"

# setup
# Each pass moves every LVT and RVT cell on the worst path into each failing endpoint to SLVT.
set setup_swaps 0
for {set pass 1} {$pass <= $eco_setup_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $eco_setup_margin]
  # Paths found before a swap are stale after it, so their cells are listed first.
  set cells {}
  foreach path $paths {
    lappend cells {*}[path_cells $path]
  }
  set swaps 0
  foreach inst [lsort -unique $cells] {
    set cell [get_property $inst ref_name]
    if {[string match *_SL $cell] || ![swappable $inst]} continue
    set twin [vt_twin $cell SL]
    if {$twin eq ""} continue
    replace_cell $inst $twin
    incr swaps
  }
  incr setup_swaps $swaps
  puts [format "eco: setup pass %d, %d endpoints below %.0f ps, %d cells to SLVT, worst %.1f ps" \
    $pass [llength $paths] $eco_setup_margin $swaps [sta::worst_slack -max -corner slow]]
  if {$swaps == 0} break
}

# hold
# A cell on a failing hold path goes one step slower (SLVT to LVT, LVT to RVT) when every
# path through it keeps the setup margin; otherwise it goes back.
set hold_swaps 0
for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $eco_hold_margin]
  set cells {}
  foreach path $paths {
    lappend cells {*}[path_cells $path]
  }
  set swaps 0
  foreach inst [lsort -unique $cells] {
    set cell [get_property $inst ref_name]
    if {![swappable $inst]} continue
    set slower [expr {[string match *_SL $cell] ? "L" : [string match *_L $cell] ? "R" : ""}]
    if {$slower eq ""} continue
    set twin [vt_twin $cell $slower]
    if {$twin eq ""} continue
    replace_cell $inst $twin
    set through [get_property [lindex [get_pins -of_objects $inst -filter "direction==output"] 0] slack_max]
    if {$through < $eco_setup_margin} {
      replace_cell $inst $cell
      continue
    }
    incr swaps
  }
  incr hold_swaps $swaps
  puts [format "eco: hold pass %d, %d endpoints below %.0f ps, %d cells slower, worst %.1f ps" \
    $pass [llength $paths] $eco_hold_margin $swaps [sta::worst_slack -min -corner fast]]
  if {$swaps == 0} break
}

puts "eco: $setup_swaps cells to SLVT for setup, $hold_swaps cells slower for hold"
report_stage eco
save_stage eco
