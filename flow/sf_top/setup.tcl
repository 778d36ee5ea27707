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
# The column is sized for 50% after the scan swap, ties and repair, so that
# global placement at its density of 0.60 has room to spread. At 54% of the
# synthesized area it was 58% full at the first placement and did not converge.
set target_utilization 0.50
# Ties and repair buffers come after synthesis, the scan twins are added apart.
set placed_growth 0.10
set payload_height 0.68
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_north_south M5
set pin_layer_west M4
set channel_buffer BUFx8_ASAP7_75t_R
# Each input on the north and south edges drives the column through a buffer of its own.
set port_buffer BUFx4_ASAP7_75t_R
# Repeaters at the column's edges stand within this depth of the partition.
set column_edge_depth 6.0
# A crossing whose end pin stands farther than this from the crossing's height
# gets a second repeater beside the pin (um).
set jog_limit 10.0

# power grid
set bump_pitch 50.0
set bump_pad 16.0

# routing
set top_routing_layer M7
set signal_layers M2-M7
set partition_layers {M1 M2 M3 M4 M5}
set clock_layers M4-M7

# placement
set place_vts {LVT RVT SLVT}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set place_density 0.60
# Repair works to 20% under the Liberty's slew limit, and splits nets of more than 32
# loads. On T21 the scan enable's nets of up to 121 flip-flops ran 184 um of M2 and M3 and
# read 0.45 ns at sign-off, where repair on the global route had counted 26 nets over.
set repair_slew_margin 20
set max_fanout 32
set routing_adjustment 0.25
# Over the partitions M6 and M7 carry only the channels' straight crossings and their
# jogs, with no pin to reach, so the global route keeps less of them in reserve. No
# reserve on M6, because over the partitions it is the only horizontal layer for the
# west side's crossings, and any reserve rounds the 4 tracks of a gcell row between
# strap pairs down to 3.
set layer_adjustments {M6 0.0 M7 0.10}
# A route stops at its first iteration without overflow, so a higher limit leaves a
# route that converges sooner unchanged.
set congestion_iterations 100
set setup_margin 0
set hold_margin 5
# repair after the tree: the 5% derates on both sides of about 200 ps of clock
# branches below the common path (10 ps left hold 5 ps short on the partitions)
set clock_derate_margin 20
# Flat timing of T17 read hold at the top's registers 15 ps worse than the top
# did on the partitions' views, on paths from the partitions' outputs. Hold
# repair therefore takes the partitions' delays 7% early on top of the
# constraints' 5%, about 20 ps of their fast clock-to-output.
set partition_hold_derate 0.88

# final
set physical_cells {FILLER* DECAP* TAPCELL*}
# The final stage reads the route stage's database. The ECO's router sweeps the whole die
# and needs the route stage's four passes again (T21's ECO: 6,498 violations after its
# first pass, against the route stage's 371), which a sign-off run cannot hold.
set final_source route

# scan
set scan_enable scan_en
set scan_exclude {u_tap.*}
