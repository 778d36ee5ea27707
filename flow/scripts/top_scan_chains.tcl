# Scan chain description of a stitched database: SCAN_DB, SCAN_REPORT and, at a
# level with partitions, SCAN_PARTITION_CHAINS (the partition's own description)
source flow/lib/scan.tcl
source flow/lib/top_scan.tcl

set database $::env(SCAN_DB)
read_db $database
set partition_lengths {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set partition_lengths [partition_chain_lengths $::env(SCAN_PARTITION_CHAINS)]
}
set design [[ord::get_db_block] getName]
set lengths [write_scan_chains $::env(SCAN_REPORT) scan_in $partition_lengths \
  "$design scan chains, traced from $database by flow/scripts/top_scan_chains.tcl"]

# limits of the specification's section Scan
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
set line [format "scan chains: %d, %d to %d flip-flops, %.2f%% apart" [llength $lengths] $shortest $longest $spread]
puts $line
if {$longest > 400 || $spread > 2.0} {
  error "$line: at most 400 flip-flops and 2% apart allowed"
}
