# Sign-off of the partition, tested where it stands by the top's testbench
include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/synth.v"
odb = "build/sf_bank/final.odb"
gds = "build/sf_bank/final.gds"

# Port budgets of the partition, derived from the top's cycles 2 and 7 in the
# specification's timing budgets: 30% of the period inside, 70% outside.
[[timing.port]]
name = ["req_*", "cfg_*", "bist_*", "rsp_*", "err_*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]

# the synchronous reset fans out to every resettable register
[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.555]

# scan shift at 10 ns: functional ports at 40% of the period, as at the top
[[timing.port]]
name = ["req_*", "cfg_*", "bist_*", "rsp_*", "err_*", "rst_n"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan pins at 40% of their clock's period in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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
