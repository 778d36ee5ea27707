# sf_top settings by stage

# design
set design sf_top
# The partitions come in as black boxes from their views, so their RTL is left out.
set rtl_files {
  rtl/sf_pkg.sv
  rtl/sf_payload_ecc.sv
  rtl/sf_sync.sv
  rtl/sf_clock_gate.sv
  rtl/sf_reset_ctrl.sv
  rtl/sf_axi_slave.sv
  rtl/sf_regs.sv
  rtl/sf_tap.sv
  rtl/sf_mbist_ctrl.sv
  rtl/sf_req_port.sv
  rtl/sf_payload_ram.sv
  rtl/sf_replay_entry.sv
  rtl/sf_replay_queue.sv
  rtl/sf_scheduler.sv
  rtl/sf_crossbar.sv
  rtl/sf_partition_link.sv
  rtl/sf_rsp_buffer.sv
  rtl/sf_rsp_arbiter.sv
  rtl/sf_top.sv
}
set macros {fakeregfile_32x46}
set partitions {sf_bank}
set clock_port clk
set clock_ports {clk axi_clk tap_tck}

# constraints
set modes {func mbist shift capture}
set flow_mode flow

# synthesis
set synth_vts {LVT RVT}
set clock_period 1111
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set synth_keep_modules {}

# floorplan
set core_margin 2.16
set channel_width 9.72
set target_utilization 0.54
# Taps, the scan flip-flops' extra area and repair buffers come after synthesis.
set placed_growth 0.05
set payload_height 0.68
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_north_south M5
set pin_layer_west M4
set channel_buffer BUFx8_ASAP7_75t_R

# power grid
set bump_pitch 50.0
set bump_pad 16.0

# routing
set top_routing_layer M7
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_vts {LVT RVT SLVT}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set place_density 0.60
set routing_adjustment 0.25
set setup_margin 0

# scan
set scan_enable scan_en
set scan_row_pitch 10.0
set scan_exclude {u_tap.*}
