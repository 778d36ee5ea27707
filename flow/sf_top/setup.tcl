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
# jogs, with no pin to reach, so the global route keeps less of them in reserve. With
# 0.25 on the grid of 2.7 um, T20's first global route overflowed by one track in 89
# gcells on M6, in two rows beside strap pairs over u_bank1. Over the partitions the
# global route counts 4 M6 tracks in a gcell row between strap pairs and 0 or 1 in a
# row that a pair crosses, and any reserve on M6 rounds the 4 down to 3: with 0.10 the
# 1.389 million M6 tracks fell to 1.088 million. M6 is the only horizontal layer there,
# and the west side's crossings over u_bank1 then needed 21 of the 30 extra iterations
# in T26's first global route and 11 in its second. With 0.05 the first route still
# overflowed after 30, where the stage stops with GRT-0116. The top's placement does not
# repeat exactly from run to run, even from one floorplan at six threads (T26 -26.2 ps,
# T27 -28.8 ps, a third placement -26.8 ps), and make signoff stopped there on two other
# machines. Without the reserve on M6 T26's databases needed 4 and 10 iterations, and
# T27's own routes 7 and 9.
set layer_adjustments {M6 0.0 M7 0.10}
# Extra iterations of each global route before an overflow stops the stage. An
# iteration that ends without overflow ends the route, so a route that converges
# within 30 gives the same wires at any larger count (T26's first route: 696,990 um
# after 21 iterations at both 30 and 100).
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
