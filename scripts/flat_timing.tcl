# Flat timing of sf_top with its sf_bank partitions, one mode and one corner a session

set top_design sf_top
set partition_design sf_bank
set partition_instances {u_bank0 u_bank1 u_bank2 u_bank3}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set passed 0
set failed 0
set failed_items {}
set lines {}
proc result {ok item detail} {
  set line [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  lappend ::lines $line
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
    lappend ::failed_items [string map {" " _} $item]
  }
}

proc elapsed {step} {
  puts "flat_timing: $step at [expr {[clock seconds] - $::start}] s"
}

proc sha {file} {
  return [string range [lindex [exec sha256sum $file] 0] 0 15]
}

# The level a pin or instance belongs to: a partition instance or the top
proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::partition_instances && [string first / $name] > 0} {
    return $head
  }
  return top
}

# report header, item lines, summary line and exit
proc finish {{summary ""}} {
  set verdict [expr {$::failed ? "FAIL" : ($::no_spef ? "NO-SPEF" : "PASS")}]
  if {$::failed == 0 && $::passed == 0} {
    set verdict FAIL
  }
  if {$::failed} {
    set summary [string trim "failed [join $::failed_items ,] $summary"]
  }
  set line [string trim "$::mode $::corner $verdict $summary"]
  set handle [open $::out/summary.txt w]
  puts $handle $line
  close $handle

  set handle [open $::out/report.txt w]
  puts $handle "Flat timing of $::top_design with [llength $::partition_instances] $::partition_design partitions, mode $::mode, $::corner corner"
  puts $handle $line
  if {$::no_spef} {
    puts $handle ""
    puts $handle "!!! NO PARASITICS: FLAT_NO_SPEF=1. Wires have no resistance or capacitance, and"
    puts $handle "!!! nothing is estimated in their place. Development run only, never a sign-off figure."
  }
  puts $handle ""
  puts $handle [join $::lines \n]
  puts $handle "flat_timing $::mode $::corner: $::passed passed, $::failed failed"
  if {[file exists $::out/details.txt]} {
    set details [open $::out/details.txt]
    puts $handle ""
    puts $handle [read $details]
    close $details
  }
  close $handle
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : ($verdict eq "NO-SPEF" ? 3 : 1)}]
}

# inputs
set start [clock seconds]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
file mkdir $out
file delete -force $out/report.txt $out/summary.txt $out/details.txt $out/unannotated.txt
set no_spef 0

if {[catch {
  set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
  set minimum_annotated [setting FLAT_MIN_ANNOTATED 99.0]
  set path_count [setting FLAT_PATHS 10]
  set ::env(PLATFORM_DIR) [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
  sta::set_thread_count [setting FLAT_THREADS 1]

  if {$corner ni {slow fast}} {
    result 0 corner "FLAT_CORNER is $corner, not slow or fast"
    finish
  }
  # Hold is checked at both corners and setup at the slow one.
  set sides [dict get {slow {max min} fast {min}} $corner]

  set inputs [list top_netlist [setting FLAT_TOP_NETLIST] partition_netlist [setting FLAT_PARTITION_NETLIST] \
    sdc constraints/$top_design/$mode.sdc]
  if {!$no_spef} {
    lappend inputs top_spef [setting FLAT_TOP_SPEF] partition_spef [setting FLAT_PARTITION_SPEF]
  }
  set missing {}
  dict for {role file} $inputs {
    if {![file isfile $file] || ![file readable $file]} {
      lappend missing "$role $file"
    }
  }
  result [expr {![llength $missing]}] inputs \
    [expr {[llength $missing] ? "missing: [join $missing {, }]" : [join [lmap {role file} $inputs {string cat "$role $file ([sha $file])"}] {, }]}]
  if {[llength $missing]} {
    finish
  }

  # Cell and macro lists come from each level's flow settings, read in an interpreter of their own.
  source flow/lib/platform.tcl
  proc block_setting {block name} {
    set reader [interp create]
    $reader eval [list source flow/$block/setup.tcl]
    set value [$reader eval [list set $name]]
    interp delete $reader
    return $value
  }
  set vts [lsort -unique [concat [block_setting $top_design place_vts] [block_setting $partition_design place_vts]]]
  set macros [lsort -unique [concat [block_setting $top_design macros] [block_setting $partition_design macros]]]

  if {[catch {
    suppress_msg 1212
    set_cmd_units -time ps -capacitance fF
    foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros]] {
      read_liberty $lib
    }
  } message]} {
    result 0 liberty $message
    finish
  }

  elapsed "libraries read"

  # netlists
  # The linker only warns of a module that it cannot find, so every warning here fails the link.
  sta::redirect_string_begin
  set link_error [catch {
    read_verilog [dict get $inputs top_netlist]
    read_verilog [dict get $inputs partition_netlist]
    link_design -no_black_boxes $top_design
  } message]
  set text [sta::redirect_string_end]
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {$link_error} {
    lappend warnings $message
  }
  if {[llength $warnings] || [catch {sta::top_instance} top] || $top eq "NULL"} {
    result 0 link "$top_design does not link: [lindex $warnings 0][expr {[llength $warnings] > 1 ? " and [expr {[llength $warnings] - 1}] more" : ""}]"
    set handle [open $out/details.txt w]
    puts $handle "Messages of read_verilog and link_design\n[join [lrange $warnings 0 19] \n]"
    close $handle
    finish
  }

  set faults {}
  set counts {}
  foreach name $partition_instances {
    set instance [get_cells -quiet $name]
    if {![llength $instance]} {
      lappend faults "no instance $name"
      continue
    }
    set reference [get_property $instance ref_name]
    if {$reference ne $partition_design || ![get_property $instance is_hierarchical]} {
      lappend faults "$name is $reference, not a linked $partition_design"
      continue
    }
    set cells [llength [get_cells -quiet $name/*]]
    if {!$cells} {
      lappend faults "$name holds no cells"
    }
    lappend counts "$name $cells"
  }
  set others [lmap instance [get_cells -quiet -filter "ref_name == $partition_design" *] {
    set name [get_full_name $instance]
    if {$name in $partition_instances} continue
    set name
  }]
  if {[llength $others]} {
    lappend faults "other $partition_design instances: [join $others]"
  }
  set top_cells [llength [get_cells -quiet -filter "ref_name != $partition_design" *]]
  result [expr {![llength $faults]}] link \
    [expr {[llength $faults] ? [join $faults {; }] : "$top_cells cells at the top, [join $counts {, }] cells"}]

  elapsed "linked"

  # A net with two drivers is a short in the written netlist, which timing would
  # take through a loop and never report.
  set driver_pins {}
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver]} {
      lappend driver_pins $pin
    }
  }
  $iterator finish
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[$pin is_leaf]} {
      lappend driver_pins $pin
    }
  }
  set shorted {}
  set unloaded {}
  foreach pin $driver_pins {
    set others {}
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other eq $pin || !([$other is_leaf] || [$other is_top_level_port])} continue
      if {[$other is_driver]} {
        lappend others [get_full_name $other]
      }
      if {[$other is_load]} {
        incr loads
      }
    }
    $iterator finish
    if {[llength $others]} {
      set names [lsort [concat [get_full_name $pin] $others]]
      dict set shorted [lindex $names 0] $names
    }
    if {!$loads} {
      dict set unloaded [get_full_name $pin] 1
    }
  }
  set examples [lrange [dict values $shorted] 0 2]
  result [expr {![dict size $shorted]}] drivers \
    [expr {[dict size $shorted] ? "[dict size $shorted] net(s) with two or more drivers, e.g. [join [lmap pins $examples {join $pins { and }}] {; }]" : "[llength $driver_pins] driver pins, one a net, [dict size $unloaded] of them without loads"}]
  if {$failed} {
    finish
  }

  elapsed "drivers checked"

  # parasitics
  # Drivers are counted by level before any SPEF is read, so that the same report
  # that finds the unannotated ones also gives the totals. A driver without loads
  # needs no parasitics and is left out.
  proc unannotated_by_level {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set found {}
    set listed 0
    # A partially annotated driver is followed by its unannotated loads, indented further.
    foreach line [split $text \n] {
      if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set total $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial_total $count
      } elseif {[regexp {^ (\S+)$} $line -> name]} {
        incr listed
        if {![dict exists $::unloaded $name]} {
          dict lappend found [level_of $name] $name
        }
      } elseif {![regexp {^(  \S+)?$} $line]} {
        error "report_parasitic_annotation: unexpected line '$line'"
      }
    }
    if {![info exists total] || ![info exists partial_total] || $listed != $total + $partial_total} {
      error "report_parasitic_annotation: expected its two counts and one line a driver, read $listed lines"
    }
    return $found
  }

  if {[catch {unannotated_by_level} all_drivers]} {
    result 0 parasitics $all_drivers
    finish
  }
  set summary {}
  set spef_faults {}
  if {$no_spef} {
    result 1 parasitics "not read (FLAT_NO_SPEF=1): wires have no parasitics"
  } else {
    set spef_reads [list [list $top_design [dict get $inputs top_spef] ""]]
    foreach name $partition_instances {
      lappend spef_reads [list $partition_design [dict get $inputs partition_spef] $name]
    }
    foreach read $spef_reads {
      lassign $read design file path
      set handle [open $file]
      set named ""
      for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
        regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> named
      }
      close $handle
      if {$named ne $design} {
        lappend spef_faults "$file is for [expr {$named eq "" ? "no named design" : $named}], not $design"
      }
      set where [expr {$path eq "" ? "" : "-path $path"}]
      if {[catch {read_spef {*}$where $file} message]} {
        lappend spef_faults "read_spef $where $file: $message"
      }
    }
    set spef_faults [lsort -unique $spef_faults]
    result [expr {![llength $spef_faults]}] spef \
      [expr {[llength $spef_faults] ? [join $spef_faults {; }] : "top SPEF on $top_design, partition SPEF on [join $partition_instances {, }]"}]
    if {[catch {unannotated_by_level} unannotated]} {
      result 0 parasitics $unannotated
      finish
    }
    set handle [open $out/unannotated.txt w]
    dict for {level names} $unannotated {
      puts $handle "$level: [llength $names] drivers not fully annotated"
      puts $handle "  [join $names "\n  "]"
    }
    close $handle
    foreach level [concat top $partition_instances] {
      set total [expr {[dict exists $all_drivers $level] ? [llength [dict get $all_drivers $level]] : 0}]
      set missed [expr {[dict exists $unannotated $level] ? [dict get $unannotated $level] : {}}]
      set share [expr {$total ? 100.0 * ($total - [llength $missed]) / $total : 0.0}]
      set detail [format "%.2f%% of %d drivers annotated (at least %.1f%%)" $share $total $minimum_annotated]
      if {[llength $missed]} {
        append detail ", first unannotated [lindex $missed 0]"
      }
      result [expr {$total > 0 && $share >= $minimum_annotated}] "annotation $level" $detail
      if {![dict exists $summary annotated_min] || $share < [dict get $summary annotated_min]} {
        dict set summary annotated_min [format %.2f $share]
      }
    }
    if {$failed} {
      finish "[join [lmap {key value} $summary {string cat "$key $value"}]] (percent)"
    }
  }

  elapsed "parasitics read"

  # constraints
  # The trees are built, so the port budgets count from the propagated mean arrival.
  set ::clock_tree_built 1
  set sta_recovery_removal_checks_enabled 1
  if {[catch {
    read_sdc [dict get $inputs sdc]
    foreach clock [all_clocks] {
      if {![$clock is_propagated]} {
        set_propagated_clock $clock
      }
    }
    # OpenSTA passes no edge through a clock gate whose SE is held at 1, which would leave the
    # gated registers untimed in shift. The enable is left free here instead, so every gate
    # passes the clock and each flip-flop's scan and functional inputs are both timed at the
    # shift period.
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
    }
  } message]} {
    result 0 constraints "[dict get $inputs sdc]: $message"
    finish
  }
  result 1 constraints "[dict get $inputs sdc] with propagated clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"

  elapsed "constraints read"

  # slack by path group
  # An endpoint counts once in each group that reaches it, and once in the totals.
  set endpoints [sta::endpoints]
  set tables {}
  foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set rows {}
    foreach group [sta::path_group_names] {
      set worst 1e30
      set total 0.0
      set violators 0
      foreach pin $endpoints {
        set slack [sta::endpoint_slack $pin $group $side]
        if {$slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          incr violators
          set total [expr {$total + $slack}]
        }
      }
      if {$worst < 1e29} {
        lappend rows [format "  %-16s %10.1f %12.1f %10d" $group $worst $total $violators]
      }
    }
    set worst [sta::worst_slack -$side]
    if {![llength $rows] || $worst >= 1e29} {
      result 0 $check "no $check paths found"
      continue
    }
    set total [sta::total_negative_slack -$side]
    set violators [sta::endpoint_violation_count $side]
    dict set summary ${check}_wns [format %.1f $worst]
    dict set summary ${check}_tns [format %.1f $total]
    dict set summary ${check}_violators $violators
    result [expr {$worst >= 0}] $check [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints%s" \
      $worst $total $violators [expr {$worst < 0 ? " (negative slack)" : ""}]]
    lappend tables "$check at the $corner corner, by path group (ps)" \
      [format "  %-16s %10s %12s %10s" group WNS TNS violators] {*}$rows ""
  }

  elapsed "slack by group"

  # clock arrival at the registers by level
  # Each register's arrival is the one that the port budgets use: its active edge,
  # midway between the early and late latency.
  if {[info commands ::clock_arrival::latencies] eq ""} {
    result 0 clock_arrival "the constraints did not load the clock arrival procedures"
    finish
  }
  set arrival_rows {}
  set arrival_faults {}
  set latencies [::clock_arrival::latencies]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      dict lappend times [level_of [get_full_name $pin]] [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    set means {}
    set everything {}
    foreach level [concat top $partition_instances] {
      if {![dict exists $times $level]} {
        if {$clock eq "clk"} {
          lappend arrival_faults "$level has no register on clk"
        }
        continue
      }
      set values [dict get $times $level]
      lappend everything {*}$values
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $level $mean
      lappend arrival_rows [format "  %-8s %-8s %9d %8.1f %8.1f %8.1f %8.1f" $clock $level [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    set low [tcl::mathfunc::min {*}$everything]
    set high [tcl::mathfunc::max {*}$everything]
    set offsets [lmap level $partition_instances {
      if {![dict exists $means $level] || ![dict exists $means top]} continue
      format "%s %+.1f" $level [expr {[dict get $means $level] - [dict get $means top]}]
    }]
    lappend arrival_rows [format "  %-8s %-8s %9d %8.1f %8.1f %8.1f %8.1f   partition mean less top mean: %s" $clock all \
      [llength $everything] $low [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}] $high \
      [expr {$high - $low}] [expr {[llength $offsets] ? [join $offsets {, }] : "none"}]]
    dict set summary ${clock}_spread [format %.1f [expr {$high - $low}]]
  }
  # A register without a clock edge is untimed. OpenSTA passes no rising edge through
  # a clock gate whose SE or ENA is held at 1, as scan_en holds them in shift.
  set clocked {}
  dict for {clock pins} $latencies {
    foreach pin [dict keys $pins] {
      dict set clocked [get_full_name $pin] 1
    }
  }
  set unclocked {}
  set registers 0
  foreach pin [all_registers -clock_pins] {
    incr registers
    if {![dict exists $clocked [get_full_name $pin]]} {
      dict lappend unclocked [level_of [get_full_name $pin]] [get_full_name $pin]
    }
  }
  set counts [lmap {level pins} $unclocked {string cat "$level [llength $pins]"}]
  result [expr {$registers > 0 && ![dict size $unclocked]}] clocked_registers \
    [expr {[dict size $unclocked] ? "registers without a clock edge, untimed: [join $counts {, }] of $registers, first [lindex [dict values $unclocked] 0 0]" : "all $registers registers have a clock edge"}]

  result [expr {[llength $arrival_rows] && ![llength $arrival_faults]}] clock_arrival \
    [expr {[llength $arrival_faults] ? [join $arrival_faults {; }] : "[llength [dict keys $summary *_spread]] clocks measured, clk at the top and in every partition"}]

  elapsed "clock arrival"

  # details: tables, then the worst paths
  set handle [open $out/details.txt w]
  puts $handle [join $tables \n]
  puts $handle "Clock arrival at the registers, $corner corner (ps)"
  puts $handle [format "  %-8s %-8s %9s %8s %8s %8s %8s" clock level registers min mean max spread]
  puts $handle [join $arrival_rows \n]
  puts $handle ""
  puts $handle "Only the top's constraints are read. The partitions' port budgets give way to the real"
  puts $handle "paths, and their own case analysis on the registered MBIST select is absent, so the"
  puts $handle "partitions' MBIST paths are timed in every mode."
  puts $handle ""
  close $handle
  sta::redirect_file_append_begin $out/details.txt
  foreach side $sides {
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance input_pin} -digits 1
  }
  sta::redirect_file_end

  set words [lmap {key value} $summary {string cat "$key $value"}]
  elapsed "paths reported"
  finish "[join $words] (ps)"
} message]} {
  result 0 error $message
  finish
}
