# Top hand-off views: the abstract, one Liberty model a corner, one resolved SDC a mode
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
# The sign-off tool times the top at SS, TT and FF.
set signoff_corners {slow typical fast}

proc read_view_corners {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner $::place_vts] [macro_libs $::macros]] {
      read_liberty -corner $corner $lib
    }
    foreach partition $::partitions {
      read_liberty -corner $corner [partition_lib $partition $corner]
    }
  }
}

# The port budgets' at_mean_arrival picks its reference register from the arrivals,
# so the parasitics go in before the constraints. Before extraction the wires are
# estimated from the placement, which needs the clocks, so there the budgets are
# resolved on unloaded wires.
proc load_view {stage corners mode} {
  read_view_corners $corners
  read_db $::build/$stage.odb
  set spef $::build/$stage.spef
  if {[file exists $spef]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    read_mode $mode
  } elseif {$stage eq "final"} {
    error "views: $spef is missing"
  } else {
    read_mode $mode
    set_wire_parasitics [lindex [split $::clock_layers -] end]
    estimate_parasitics -placement
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc file_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# The netlist and the database list objects in different orders.
proc same_lines {text other} {
  return [expr {[lsort [split [string trim $text] \n]] eq [lsort [split [string trim $other] \n]]}]
}

switch $view {
  abstract {
    read_db $::build/$stage.odb
    write_abstract_lef -bloat_occupied_layers $::build/$design.lef
  }

  liberty {
    set corner $::env(VIEW_CORNER)
    # The model would count the clock port's driving cell into every arc, and the
    # shared constraints set one on every input, so we read them here with
    # set_driving_cell stubbed out.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    load_view $stage [list $corner] func
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    write_timing_model -library_name ${design}_$corner -cell_name $design $::build/${design}_$corner.lib
  }

  sdc {
    set mode $::env(VIEW_MODE)
    load_view $stage $signoff_corners $mode
    set sdc $::build/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc
    sta::redirect_file_begin $::build/reports/${design}_${mode}_check_setup.txt
    check_setup -verbose
    sta::redirect_file_end

    # The shared constraints load every port, VDD and VSS too, which the netlist
    # leaves out, so we drop the lines that name a supply port.
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
      }
    }
    set kept {}
    foreach line [split [file_text $sdc] \n] {
      if {[regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $supplies} continue
      lappend kept $line
    }
    set handle [open $sdc w]
    puts -nonewline $handle [join $kept \n]
    close $handle
  }

  sdc_check {
    set mode $::env(VIEW_MODE)
    set sdc $::build/${design}_$mode.sdc
    set text [file_text $sdc]
    if {[regexp -line {^\s*source\M} $text] || [regexp {(^|[\s\{\"])/[A-Za-z]} $text]} {
      error "$sdc sources a file or names an absolute path"
    }

    # fresh session on the hand-off netlist
    set netlist [expr {$stage eq "final" ? "$::build/final_netlist.v" : "$::build/$stage.v"}]
    read_top_physical $place_vts $macros $partitions
    read_view_corners $signoff_corners
    read_verilog $netlist
    link_design $design
    read_sdc $sdc

    # In shift, check_setup finds unconstrained scan inputs on the database already,
    # so here it must find the same, not nothing.
    sta::redirect_string_begin
    check_setup -verbose
    set problems [sta::redirect_string_end]
    set expected [file_text $::build/reports/${design}_${mode}_check_setup.txt]
    if {![same_lines $problems $expected]} {
      puts $problems
      error "$sdc: check_setup on $netlist differs from the database's"
    }
    report_checks -path_delay max -corner slow -format end -group_path_count 1

    # A constraint whose object is not found is dropped with a warning only, so we
    # write the constraints again and compare.
    set again $::build/reports/${design}_${mode}_readback.sdc
    write_sdc -no_timestamp $again
    if {![same_lines [file_text $again] $text]} {
      error "$sdc does not read back whole: see $again"
    }
    puts "$sdc reads back whole on $netlist"
  }

  default {
    error "views: unknown view $view"
  }
}
