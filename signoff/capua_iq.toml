include = "signoff/capua_iq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/capua_iq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/capua_iq/base/6_final.odb"
gds = "build/flow/results/asap7/capua_iq/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["sdc/capua_iq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/capua_iq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL has the scan ports with outputs tied low"

[power]
mode = "func"
workload = "test=workload"
