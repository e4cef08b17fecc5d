# Giske-TAS sign-off configuration after the kit update

include = ["signoff/giske_tas.limits.toml", "signoff/giske_tas.design.toml"]

[files]
synth = "build/giske_tas/results/asap7/giske_tas/base/1_2_yosys.v"
odb = "build/giske_tas/7_kit_eco.odb"
gds = "build/giske_tas/7_kit_eco.gds"

# Extraction with the updated kit's wire capacitance
# The rules are derived from the installed kit at build time by scripts/kit_update.py.
[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "build/giske_tas/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "build/giske_tas/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "build/giske_tas/kit_update/rcx_patterns.rules"

# Start of the ECO
# Macro places and the grid's shapes on M1 to M7 are held by scripts/frozen_layout.tcl.
[frozen]
start = "build/giske_tas/6_final.odb"
keep = ["pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the kit update is absorbed by an ECO on the signed-off database, which keeps the outline, the pins and the supply-only layers"

# Committed hand-off views, written by flow/views.tcl and copied by make views-commit
[[rebuilt]]
committed = "views/giske_tas.lef"
built = "build/giske_tas/views/giske_tas.lef"

[[rebuilt]]
committed = "views/giske_tas_*.lib"
built = "build/giske_tas/views/giske_tas_*.lib"
