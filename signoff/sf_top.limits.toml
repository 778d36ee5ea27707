# Timberline-SF snoop filter top level (sf_top), with four sf_bank partitions.
# Limits taken from the Statement of Work.
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # 3% at 1.25x workload power is 2.4% at 1.0x; 2.0% is this level's share

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 0.7     # IR analysis figure per 1R1W macro, accessed every cycle

# Core clock: 900 MHz in functional, MBIST and scan capture modes.
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock: the core clock divided by two, synchronous to it.
[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "mbist", "capture"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on every scanned clock.
[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# TAP clock: 25 MHz, asynchronous to the others.
[[timing.clock]]
name = ["tap_tck"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

# Request ports from the mesh stop: 445 ps outside the block.
[[timing.port]]
name = ["req*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Response ports to the home tracker: 500 ps outside the block.
[[timing.port]]
name = ["rsp*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AXI4-Lite: 890 ps of its 2.22 ns period.
[[timing.port]]
name = ["s_axi*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# In scan shift the functional ports are held to 40% of the shift period.
[[timing.port]]
name = ["req*", "rsp*", "s_axi*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan and TAP pins: 40% of their clock's period in every mode.
[[timing.port]]
name = ["scan_*", "tap_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port, clocks included.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained lookup rate: 2.0 per cycle at 32 replay entries and 1.8 at 16,
# read as linear between, that is 80 * rate - depth >= 128.
[[goal]]
figure = "throughput_for_depth"
value = "80 * bench_lookups_per_cycle - bench_replay_depth"
min = 128

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.8

[[goal]]
figure = "bench_replay_depth"
min = 16
max = 32

# MBIST completes within 40,000 core cycles.
[[goal]]
figure = "bench_mbist_cycles"
max = 40000
