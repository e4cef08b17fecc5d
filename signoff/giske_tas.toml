# Giske-TAS sign-off configuration

include = ["signoff/giske_tas.limits.toml", "signoff/giske_tas.design.toml"]

[files]
synth = "build/giske_tas/results/asap7/giske_tas/base/1_2_yosys.v"
odb = "build/giske_tas/6_final.odb"
gds = "build/giske_tas/6_final.gds"
