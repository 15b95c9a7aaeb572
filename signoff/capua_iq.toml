include = "signoff/capua_iq.limits.toml"
design = "design.json"
patience = 4

# aclk is divided from clk upstream, so their edges keep a fixed phase
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/flow/results/asap7/capua_iq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/capua_iq/base/6_final.odb"
gds = "build/flow/results/asap7/capua_iq/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
# made by scripts/macro_libs.sh (make macro-libs): the kit's view without its clock pin energy
lib = { typical = "build/macro_libs/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = { typical = "build/macro_libs/fakeregfile_32x46.lib" }

[[mode]]
name = "func"
sdc = ["sdc/capua_iq_func.sdc", "sdc/capua_iq_corner.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/capua_iq_shift.sdc", "sdc/capua_iq_corner.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL has the scan ports with outputs tied low"

[power]
mode = "func"
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch (DLLx1) where a scan chain passes from aclk to clk flops"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "only bytes 0 and 1 of the register space are writable, so the upper write data and strobes are not read"
