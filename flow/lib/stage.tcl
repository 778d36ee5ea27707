# Views, parasitics estimates, stage databases and reports for OpenROAD

source [file dirname [info script]]/platform.tcl

set ::build $::env(BUILD_DIR)
file mkdir $::build/reports

proc read_physical {vts macros} {
  foreach lef [concat [cell_lefs $vts] [macro_lefs $macros]] {
    read_lef $lef
  }
}

proc read_corners {vts macros} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_dont_use_cells {patterns} {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc read_mode {mode} {
  read_sdc constraints/$::design/$mode.sdc
}

# The platform estimates clock wires at its average layer (51 ohm/um); the tree runs on M5 (19 ohm/um).
# A stage may give its own per-micron figures instead, as {signal {kohm fF} clock {kohm fF}}.
proc set_wire_parasitics {clock_layer {wire_rc {}}} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_layer
  dict for {kind figures} $wire_rc {
    lassign $figures resistance capacitance
    set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
  }
}

# Global routing capacity: one adjustment for every signal layer, then any per-layer ones.
# A block may cap the fanout that repair leaves on a net. The cap is set for repair alone:
# with it in force, the timing-driven global placement diverged (GPL-0307).
proc set_repair_limits {} {
  if {[info exists ::max_fanout]} {
    set_max_fanout $::max_fanout [current_design]
  }
}

proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
  if {[info exists ::layer_adjustments]} {
    dict for {layer adjustment} $::layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}

proc load_stage {stage} {
  read_corners $::place_vts $::macros
  read_db $::build/$stage.odb
  read_mode $::flow_mode
  pad_band_cells
}

# Legalization keeps free sites beside the band's cells of many inputs (the block's
# band_padding: least inputs and sites each side). The band lies below the highest
# macro's bottom edge, the macro row's. Padding holds only for the session, so
# every stage that legalizes sets it again from the placement it loads.
proc pad_band_cells {} {
  if {![info exists ::band_padding]} return
  lassign $::band_padding least_inputs sites
  set block [ord::get_db_block]
  set band_top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bottom [[$inst getBBox] yMin]
      if {$band_top eq {} || $bottom > $band_top} {
        set band_top $bottom
      }
    }
  }
  set padded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
    if {$band_top ne {} && [[$inst getBBox] yMax] > $band_top} continue
    set inputs 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    # the command's own -instances takes timing names, which the escaped names break
    dpl::set_padding_inst $inst [expr {$inputs >= $least_inputs ? $sites : 0}] \
      [expr {$inputs >= $least_inputs ? $sites : 0}]
    if {$inputs >= $least_inputs} {
      incr padded
    }
  }
  puts "padding: $padded band cells of $least_inputs or more inputs, $sites sites each side"
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_verilog $::build/$stage.v
  write_def $::build/$stage.def
}

proc report_stage {stage} {
  set file $::build/reports/$stage.rpt
  set handle [open $file w]
  if {![[sta::find_clock $::clock_port] is_propagated]} {
    puts $handle "Clocks are ideal before the tree: these slacks leave out skew and insertion delay.\n"
  }
  close $handle
  sta::redirect_file_append_begin $file
  foreach {side corner} {max slow min fast} {
    report_checks -path_delay $side -corner $corner -group_path_count 20 \
      -fields {slew capacitance fanout input_pin} -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_design_area
  sta::redirect_file_end

  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set line [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f (ps, setup at slow, hold at fast)" \
    $stage $setup $tns $hold]
  puts $line
  set handle [open $::build/reports/$stage.summary w]
  puts $handle $line
  close $handle
}

# Mean clock arrival at the registers at each corner, for the level above's clock tree
proc write_clock_latency {file} {
  set handle [open $file w]
  puts $handle "# mean arrival of $::clock_port at the registers, ps"
  foreach corner {slow fast} {
    puts $handle [format "%s %.1f" $corner [mean_clock_arrival $::clock_port $corner]]
  }
  close $handle
}
