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

# scan_en only switches between shift and capture, under the 10 ns shift clock,
# where the shift mode holds it to its budget. Here its setup is left out, so
# that repair buffers its net for slew without sizing that tree for the core
# clock, and its hold stays checked.
set_false_path -setup -from [get_ports scan_en]

# scan_mode is static in every sign-off mode, low in func and mbist and high in
# shift and capture, and the modes hold it by case analysis. Its setup is left
# out here for the same reason, and its hold stays checked.
set_false_path -setup -from [get_ports scan_mode]
