# sf_top constraints shared by the sign-off modes and the flow

# Registers are found by name in the flat netlist. A pattern that matches
# nothing stops the read, so a renamed register cannot drop a constraint.
proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "no register matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
# axi_clk is clk divided by two outside the block. Its rising edges meet every
# second rising edge of clk at the pins, so it starts at 0 like clk and the two
# are timed as synchronous clocks.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]
create_clock -name tap_tck -period 40000 [get_ports tap_tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# The flow's own constraints leave every test input free, so that scan paths
# are repaired too. Each sign-off mode holds them as below.
# scan_mode: low in func and mbist, high in shift and capture, where it also
# keeps the TAP's run bit away from the MBIST controller.
if {$scan_mode_value ne ""} {
  set_case_analysis $scan_mode_value [get_ports scan_mode]
}
# scan_en: high only in shift, where every scan flip-flop takes SI and every
# clock gate is open.
if {$scan_enable_value ne ""} {
  set_case_analysis $scan_enable_value [get_ports scan_en]
}
# MBIST select: the controller's bist_mode register and the registers that carry
# it to the partitions and the payload wrapper. Low in func and high in mbist,
# where the wrappers take their pins from the controller. Shift and capture leave
# it free, because a scan pattern can load either value. Synthesis may merge the
# wrapper's register into a link stage with the same input, so that one is
# taken where it is found.
if {$bist_select_value ne ""} {
  set select_registers [registers {u_mbist_ctrl.bist_mode_reg g_bank*.u_link.*_mode_reg}]
  lappend select_registers {*}[get_cells -quiet u_replay_queue.u_payload_ram.test_mode_reg]
  foreach pin [get_pins -of_objects $select_registers -filter "direction == output"] {
    set_case_analysis [expr {[get_name $pin] eq "QN" ? 1 - $bist_select_value : $bist_select_value}] $pin
  }
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The payload macro has a typical view only, so it gets 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set tck_outside [at_mean_arrival tap_tck]

# request ports
set request_inputs [get_ports {req0_valid req1_valid req0_data* req1_data*}]
set_input_delay {*}$clk_outside -max $request_budget $request_inputs
set_input_delay {*}$clk_outside -min 0 $request_inputs
set_output_delay {*}$clk_outside -max $request_budget [get_ports {req0_ready req1_ready}]
set_output_delay {*}$clk_outside -min 0 [get_ports {req0_ready req1_ready}]

# response ports
set response_outputs [get_ports {rsp0_valid rsp1_valid rsp0_data* rsp1_data*}]
set_output_delay {*}$clk_outside -max $response_budget $response_outputs
set_output_delay {*}$clk_outside -min 0 $response_outputs
set_input_delay {*}$clk_outside -max $response_budget [get_ports {rsp0_credit rsp1_credit}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rsp0_credit rsp1_credit}]

# AXI4-Lite
set axi_inputs {}
foreach port [get_ports s_axi_* -filter "direction == input"] {
  if {[get_name $port] ne "s_axi_aresetn"} {
    lappend axi_inputs $port
  }
}
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# core reset
# rst_n is asynchronous and timed only by its bound below, which leaves out
# clock latency. Its delay counts from the clock's edge, not from the
# registers' mean arrival, or the bound would carry the tree's insertion on
# one side only.
set_input_delay -clock clk -max $request_budget [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# AXI reset, the same way against axi_clk
set_input_delay -clock axi_clk -max $axi_budget [get_ports s_axi_aresetn]
set_input_delay -clock axi_clk -min 0 [get_ports s_axi_aresetn]

# TAP
set tap_budget [expr {0.4 * 40000}]
set_input_delay {*}$tck_outside -max $tap_budget [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_output_delay {*}$tck_outside -max $tap_budget [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tck_outside -min 0 [get_ports {tap_tdo tap_tdo_en}]

# scan
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# scan paths outside shift
# Outside shift scan_en is low and every scan flip-flop takes D, so nothing
# captures what reaches a scan input from a scan_in port, a partition's scan
# input or a lockup latch, and the tester reads scan_out only between shift
# clocks. Each lockup latch drives only the scan input of the next element of
# its chain, as the scan shift check traces it. At the core clock these paths
# would read up to 360 ps late for no logic: a partition's view counts the
# wire to the head of each of its chains, which the partition times at the
# shift clock only, a lockup latch opens on the falling edge, and the chains of
# u_bank3 end 800 um from their scan_out pins on the west edge. Their setup is
# checked in shift, at its own clock, and their hold in every mode. A chain
# that changes between clk and axi_clk at a lockup latch is a crossing, and a
# crossing keeps a bound in every mode, so the latches' paths keep one core
# clock period from the latch's opening edge, without the clocks' latency.
# Before the chains are stitched the partitions' scan inputs are tied and there
# is no lockup latch, so these exceptions wait for the latches.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {$scan_enable_value ne "1" && [llength $lockup_latches]} {
  set_false_path -setup -to [get_pins u_bank*/scan_in*]
  set_max_delay -ignore_clock_latency $clk_period -from $lockup_latches
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# asynchronous inputs
# rst_n and s_axi_aresetn are asynchronous at the pins and reach only the first
# stage of their two-flop synchronisers. The bound of one period of the
# receiving clock keeps the wire short, and there is no hold requirement.
set core_reset_sync [registers u_reset_ctrl.u_core_sync.sync_meta*]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set axi_reset_sync [registers u_reset_ctrl.u_axi_sync.sync_meta*]
set_max_delay -ignore_clock_latency $axi_period -from [get_ports s_axi_aresetn] -to $axi_reset_sync
set_false_path -hold -from [get_ports s_axi_aresetn] -to $axi_reset_sync

# TAP and core crossings
# The TAP's run bit enters the core through a two-flop synchroniser, and the
# MBIST status enters the TAP through one synchroniser per bit. Each crossing is
# bounded by one core clock period, so the status bits arrive within a cycle of
# each other, and has no hold requirement.
set run_sync [registers u_mbist_ctrl.u_run_sync.sync_meta*]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tap_tck] -to $run_sync
set_false_path -hold -from [get_clocks tap_tck] -to $run_sync
set status_sync [registers u_tap.u_status_sync.sync_meta*]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $status_sync
set_false_path -hold -from [get_clocks clk] -to $status_sync
