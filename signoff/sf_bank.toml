# Sign-off of the partition, tested where it stands by the top's testbench
include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/synth.v"
odb = "build/sf_bank/final.odb"
gds = "build/sf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sf_bank/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sf_bank/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# the top's payload macro, simulated with the top's testbench
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added after synthesis"
