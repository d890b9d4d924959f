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

# the locked port entries leave the functional mode's clock and reset inputs
# without a driver; these give them the driver of every other port
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
