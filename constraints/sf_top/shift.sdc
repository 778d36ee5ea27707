# sf_top scan shift mode
# Both scanned clocks shift at 100 MHz, and the functional ports get 40% of that period.
set clk_period 10000
set axi_period 10000
set request_budget 4000
set response_budget 4000
set axi_budget 4000
set scan_mode_value 1
set scan_enable_value 1
set bist_select_value ""
source [file join [file dirname [info script]] common.sdc]
