include = "signoff/amc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/amc/synth/amc_synth.v"
def = "build/amc/finish/amc_final.def"
gds = "build/amc/gds/amc.gds"

# the chains are stitched after placement; until then the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design, so the RTL and the synthesized netlist have none"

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

# the locked functional entries leave the scan ports out; in this mode they
# take the core-clock budget of the other ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.365]
load_ff = 10

[[coverage.exclude]]
module = "amc_temporal"
text = ["if (exp_q_absent[1]) begin"]
reason = "an expansion read is absent only for a CU without its own tile or for a point past the CTU with no right tile; the first command after reset is a CTU start, SbCol needs that tile, and a point past the CTU lies inside the picture, where the CTU start must name the right tile"
