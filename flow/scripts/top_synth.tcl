# Top synthesis: each partition enters as the black box that its slow Liberty view defines
yosys -import
source flow/lib/platform.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl

foreach partition $partitions {
  read_liberty -lib [partition_lib $partition slow]
}

# memories
# Arrays written at constant indices become memories, and the memory pass in synth merges their
# words into wide rows named after the first word. The shared script's elaboration is followed
# here by a memory pass without widening, so that every flip-flop keeps the RTL's word index.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys memory -nowiden
}

source flow/scripts/synth.tcl
