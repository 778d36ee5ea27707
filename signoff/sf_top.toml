# Sign-off of the top level with its four partitions
include = ["signoff/sf_top.limits.toml", "signoff/sf_top.bumps.toml"]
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
hold = { scan_en = 0, scan_mode = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added after synthesis; the partitions' scan inputs, tied low in the RTL, are driven by the chains and read only while scan_en is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain crosses between the top and a partition or changes clock, added with the chains"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.sync_meta_reg"]
reason = "the core reset pin is asynchronous and enters through its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_reset_ctrl.u_axi_sync.sync_meta_reg"]
reason = "the AXI reset pin is asynchronous and enters through its two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run_reg"]
reason = "the TAP's run bit alone enters the core domain through a two-stage synchroniser, and the MBIST controller acts only on its edges, which are found after the synchroniser and masked by scan_mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.cycles[*]_reg", "u_mbist_ctrl.done_reg", "u_mbist_ctrl.fail_map[*]_reg", "u_mbist_ctrl.fail_reg", "u_mbist_ctrl.mbist_busy_reg"]
reason = "each MBIST status bit enters the tap_tck domain through a two-stage synchroniser; the fields hold still once a run has ended or stopped, when the TAP reads them"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan inputs reach only scan inputs of flip-flops and lockup latches, which take them only in shift; outside shift their setup is not timed (constraints of the top, scan paths outside shift)"
