# Name check of one top database, as write_verilog will see it
source flow/lib/stage.tcl
source flow/lib/top_views.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(NAMES_DB)
source flow/$::env(BLOCK)/repeaters.tcl
check_names
