# sf_top constraints for placement and repair: functional clocks and budgets, test inputs free
set clk_period 1111
set axi_period 2222
set request_budget 445
set response_budget 500
set axi_budget 890
set scan_mode_value ""
set scan_enable_value ""
set bist_select_value ""
source [file join [file dirname [info script]] common.sdc]
