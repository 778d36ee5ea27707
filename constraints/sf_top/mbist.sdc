# sf_top MBIST mode: functional clocks, wrappers on the MBIST controller
set clk_period 1111
set axi_period 2222
set request_budget 445
set response_budget 500
set axi_budget 890
set scan_mode_value 0
set scan_enable_value 0
set bist_select_value 1
source [file join [file dirname [info script]] common.sdc]
