# sf_bank settings by stage

# design
set design sf_bank
set rtl_files {
  rtl/sf_pkg.sv
  rtl/sf_clock_gate.sv
  rtl/sf_secded_correct.sv
  rtl/sf_secded_encode.sv
  rtl/sf_entry_ram.sv
  rtl/sf_plru_ram.sv
  rtl/sf_bank_input.sv
  rtl/sf_bank_sweep.sv
  rtl/sf_bank_bist.sv
  rtl/sf_bank_lookup.sv
  rtl/sf_bank_wq.sv
  rtl/sf_bank_slice.sv
  rtl/sf_bank_plru.sv
  rtl/sf_bank_response.sv
  rtl/sf_bank.sv
}
set macros {fakeram_256x128 fakeregfile_128x64}
set entry_macro_name {^g_pair\[(\d)\]\.u_slice\.g_ram\[(\d)\]\.}
set plru_macro_name {^u_plru\.g_ram\[(\d)\]\.}
set pair_logic_name {^g_pair\[(\d)\]\.u_slice\.g_ram\[\d\]\.u_ram\.}
set slot_flop_name {^g_pair\[%d\]\.u_slice\.slot_codeword}
set clock_port clk

# constraints
set flow_mode flow

# synthesis
set synth_vts {LVT RVT}
set clock_period 1111
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set synth_keep_modules {sf_entry_ram}

# floorplan
set die_height 150.12
set core_margin 0.54
set target_utilization 0.54
# Taps, the tree, hold and repair buffers come after synthesis, and the scan flip-flops'
# extra area on top. Routed, they added 26% to the synthesized cells (R5: 56.3% of the
# core against 54%).
set placed_growth 0.26
set macro_halo 1.08
# Each column's data-pin cells are held in bands of the entry macros' height by bit.
set height_bands 8
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M4
set pin_edge east
set pin_groups {{req_*} {cfg_* err_*} {clk rst_n} {bist_*} {scan_*} {rsp_*}}

# power grid
set strap_pitch 5.4

# routing
set top_routing_layer M5
set signal_layers M2-M5
set clock_layers M4-M5

# placement
set place_vts {LVT RVT SLVT}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# At 0.45 the band's logic spread, but the columns then kept less of their own logic, and the
# nets across each column's foot rose from about 440 to 680 (B13, B14: global route overflow
# of 19,974 and 23,917 there, against 903 at 0.60 in R3).
set place_density 0.60
set routing_adjustment 0.25
# Every net between a macro column and the band runs on M3 or M5 in a column 13.7 um wide. With
# 25% kept back there too, trial global routes after the tree overflowed on M3 and M5 by 493 at
# 10% and by 12 at 5%.
set layer_adjustments {M3 0.05 M5 0.05}
# Repair aims 20 ps past zero, for the detours and vias that the wire estimate leaves out.
set setup_margin 20
# Repair splits a net of more than 32 loads. R12's tree stage failed by 111 ps on a slice's read
# select (read_sub_c4), one BUFx10 driving the 128 read multiplexers of its column with 300 ps slews.
set max_fanout 32
# Flat timing reads hold inside a block a few picoseconds worse than the block alone.
set hold_margin 10
# The band's routing violations of R24 sat in three spots of gates with five inputs (OR5
# clusters on the nets of repair buffers), where the router left M2 shorts after eleven passes.
# Such gates in the band keep one free site at each side.
set band_padding {5 1}

# clock tree and routing
# The global route of K5 held 17% more wire capacitance than the placement estimate, 21% on the
# clock nets, at about the same resistance per micron. From the tree on, the platform's signal
# figures and M5's clock figures are raised by a fifth. Placement keeps the platform's, because
# its timing-driven pass diverged (GPL-0307) with these.
set routed_wire_rc {signal {0.0388 0.208} clock {0.0232 0.206}}
# Hold is repaired to 20 ps at global route. R24's repair read +2.9 ps there against its 10 ps
# margin, and sign-off read -6.2 ps on the routed and extracted block (scan links and port
# inputs), which the threshold-voltage ECO can no longer slow.
set route_hold_margin 20
# Scan flip-flops may be upsized from the tree on: an SDFHx1 drove the lookup's tag bits across
# the partition with 280 ps slews.
set tree_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# fill
# Rows take the implant of their cells, so every threshold voltage needs its own fillers.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells {FILLER* DECAP* TAPCELL*}

# scan
set scan_enable scan_en
set scan_row_pitch 10.0
set scan_exclude {}
