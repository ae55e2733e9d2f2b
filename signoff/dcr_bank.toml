include = "signoff/dcr_bank.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/dcr_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dcr_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/dcr_bank_capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, their enable and the chains from scan_in to scan_out are added by the scan stage after synthesis"

# POWER
[power]
mode = "func"
workload = "test=workload"

# CROSSINGS
