include = "signoff/amc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/amc/synth/amc_synth.v"
def = "build/amc/place/amc_placed.def"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/amc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amc_shift.sdc"]
