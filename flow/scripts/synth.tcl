yosys -import
source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports

# libraries
set libs [cell_libs slow $synth_vts]
foreach lib [concat $libs [macro_libs $macros]] {
  read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# elaborate
set blackboxes {}
foreach macro $macros {
  lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Modules kept whole through mapping, so that their cells carry the instance's name and the
# floorplan can find them. Everything else is flattened first.
foreach module $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $module\$*
}

# generic synthesis
# The kit's adder map (FAx1, HAxp5) is left out: carry chains from it are slow at the slow corner.
set kogge_stone [file dirname $::platform_dir]/common/lcu_kogge_stone.v
synth -top $design -flatten -run :fine -extra-map $kogge_stone
synth -top $design -run fine: -noabc -extra-map $kogge_stone
chformal -remove
delete t:\$print

# register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DFFE* t:\$_SDFF* t:\$_SDFFE* t:\$_SDFFCE*
opt -purge

# flip-flops from the first threshold voltage
set first_seq [lindex [cell_libs slow [lindex $synth_vts 0]] end]
dfflibmap -liberty $first_seq {*}$dont_use_args
opt
setundef -zero

# logic mapping for the slow corner
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[vt_tag [lindex $synth_vts 0]]"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period {*}$liberty_args {*}$dont_use_args -constr $constraints

# one level
# Cells of the kept modules get public names first, so that flattening prefixes them with the instance.
foreach module $synth_keep_modules {
  yosys rename -enumerate -pattern _%_ $module\$*
}
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
set tag [vt_tag [lindex $synth_vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
check -assert -mapped

# reports
set stat_file $build/reports/synth_stat.txt
tee -q -o $stat_file stat {*}$liberty_args -liberty [lindex [macro_libs $macros] 0]
set all 0
set flops 0
set support 0
set handle [open $stat_file]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\d+)\s+(?:[-\d.eE+]+\s+)?(\S+_ASAP7_75t_\S+|fake\S+)$} $line -> count cell]} continue
  incr all $count
  if {[regexp {^(DFF|SDF)} $cell]} { incr flops $count }
  if {[regexp {^(BUF|TIE|HB)} $cell]} { incr support $count }
}
close $handle
set summary [format "cells %d (logic, buffers and ties aside), all %d, flops %d" [expr {$all - $support}] $all $flops]
puts $summary
set handle [open $build/reports/synth_summary.txt w]
puts $handle $summary
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
