# sf_bank constraints for placement, repair and the views: functional clock and budgets, MBIST select free

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Scan enable is low in functional operation: clock gates follow their enables and scan flip-flops take D.
set_case_analysis 0 [get_ports scan_en]
# The MBIST select is left free, so that repair sees the wrappers' paths of both the functional
# and the MBIST mode, and the select's own hold, which scan shift and capture check.

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and register file views are typical only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# drivers and loads
# The partition's timing views are written without port drivers (flow script views.tcl),
# because the timing model would count the clock port's driver into every arc.
if {![info exists ::partition_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request
set_input_delay {*}$outside -max 778 [get_ports req_*]
set_input_delay {*}$outside -min 0 [get_ports req_*]

# configuration and errors
set_input_delay {*}$outside -max 778 [get_ports {cfg_bank_id* cfg_inject_*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_bank_id* cfg_inject_*}]
set_output_delay {*}$outside -max 778 [get_ports {cfg_init_done err_*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_init_done err_*}]

# MBIST
set_input_delay {*}$outside -max 778 [get_ports {bist_mode bist_valid bist_write bist_addr* bist_value bist_clear}]
set_input_delay {*}$outside -min 0 [get_ports {bist_mode bist_valid bist_write bist_addr* bist_value bist_clear}]
set_output_delay {*}$outside -max 778 [get_ports bist_fail*]
set_output_delay {*}$outside -min 0 [get_ports bist_fail*]

# reset
set_input_delay {*}$outside -max 555 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# response
set_output_delay {*}$outside -max 778 [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# scan
set_input_delay {*}$outside -max 444 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
