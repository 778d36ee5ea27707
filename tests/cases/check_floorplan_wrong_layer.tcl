# sf_bank settings that route signals on M6, above the partition's top layer
source flow/sf_bank/setup.tcl
set top_routing_layer M6
set signal_layers M2-M6
