# Giske-TAS sign-off configuration

include = "signoff/giske_tas.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/giske_tas/results/asap7/giske_tas/base/1_2_yosys.v"
odb = "build/giske_tas/6_final.odb"
gds = "build/giske_tas/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM model, since the kit ships only a stub
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

[power]
workload = "test=workload"
