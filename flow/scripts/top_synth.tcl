# Top synthesis: each partition enters as the black box that its slow Liberty view defines
yosys -import
source flow/lib/platform.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl

foreach partition $partitions {
  read_liberty -lib [partition_lib $partition slow]
}

source flow/scripts/synth.tcl
