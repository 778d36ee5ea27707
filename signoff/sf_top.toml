# Sign-off of the top level with its four partitions
include = "signoff/sf_top.limits.toml"
design = "designs/sf_top.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/sf_top/synth.v"
odb = "build/sf_top/final.odb"
gds = "build/sf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sf_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sf_top/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v"]

[[macro]]
name = "sf_bank"
lef = "build/sf_bank/sf_bank.lef"
gds = "build/sf_bank/final.gds"
lib = { slow = "build/sf_bank/sf_bank_slow.lib", typical = "build/sf_bank/sf_bank_typical.lib", fast = "build/sf_bank/sf_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added after synthesis"
