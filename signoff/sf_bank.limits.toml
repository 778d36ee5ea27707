# Timberline-SF snoop filter bank partition (sf_bank), placed four times in sf_top.
# Limits taken from the Statement of Work. The partition's port budgets are
# derived by the project from the top-level budgets and are not locked here.
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000 cells

[limits]
ir_drop_pct = 0.4              # 3% at 1.25x workload power is 2.4% at 1.0x; 0.4% is this level's share

[routing]
top_layer = "M5"               # partitions route on M1 to M5
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.0       # IR analysis figure per 256x128 macro, accessed every cycle
macro_mw.fakeregfile_128x64 = 0.7    # IR analysis figure per 1R1W macro, accessed every cycle

# Core clock: 900 MHz in functional, MBIST and scan capture modes.
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
