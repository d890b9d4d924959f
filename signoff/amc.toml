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

[[coverage.exclude]]
module = "amc_temporal"
text = ["if (exp_q_absent[1]) begin"]
reason = "an expansion read is absent only for a CU without its own tile or for a point past the CTU with no right tile; the first command after reset is a CTU start, SbCol needs that tile, and a point past the CTU lies inside the picture, where the CTU start must name the right tile"

# clock-domain crossings: the APB bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.br_req_toggle", "u_regs.br_ack_toggle"]
reason = "request and acknowledge toggles of the APB bridge, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage"]
reason = "rst_n asserts the core reset synchronizer asynchronously and is released through its stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage"]
reason = "presetn asserts the APB reset synchronizer asynchronously and is released through its stages"

[[crossing]]
scheme = "reset"
from = ["u_rst_apb.stage[1]", "u_rst_core.stage[1]"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer, both edges synchronized, which clears that end of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.br_wdata", "u_apb.br_addr", "u_apb.br_write"]
reason = "address, write flag and write data are held by the APB end from before the request toggle until the acknowledge returns, and the core end uses them only after its request synchronizer has seen the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.br_rdata", "u_regs.br_error"]
reason = "read data and the error flag are held by the core end from before the acknowledge toggle until the next request, and the APB end uses them only after its acknowledge synchronizer has seen the toggle"

# ports that the layouts fix or leave unread
[[allow]]
what = "constant_output"
names = [
  "mv_data[23]", "mv_data[24]", "mv_data[25]", "mv_data[26]", "mv_data[27]", "mv_data[28]", "mv_data[29]", "mv_data[30]",
  "mv_data[31]", "mv_data[106]", "mv_data[107]", "mv_data[108]", "mv_data[109]", "mv_data[110]", "mv_data[111]", "mv_data[112]",
  "mv_data[113]", "mv_data[114]", "mv_data[115]", "mv_data[116]", "mv_data[117]", "mv_data[118]", "mv_data[119]", "mv_data[120]",
  "mv_data[121]", "mv_data[122]", "mv_data[123]", "mv_data[124]", "mv_data[125]", "mv_data[126]", "mv_data[127]", "mv_data[128]",
  "mv_data[129]", "mv_data[130]", "mv_data[131]", "mv_data[132]", "mv_data[133]", "mv_data[134]", "mv_data[135]", "mv_data[136]",
  "mv_data[137]", "mv_data[138]", "mv_data[139]", "mv_data[140]", "mv_data[141]", "mv_data[142]", "mv_data[143]", "mv_data[144]",
  "mv_data[145]", "mv_data[146]", "mv_data[147]", "mv_data[148]", "mv_data[149]", "mv_data[150]", "mv_data[151]", "mv_data[152]",
  "mv_data[153]", "mv_data[154]", "mv_data[155]", "mv_data[156]", "mv_data[157]", "mv_data[158]", "mv_data[159]", "mv_data[160]",
  "mv_data[161]", "mv_data[162]", "mv_data[163]", "mv_data[164]", "mv_data[165]", "mv_data[166]", "mv_data[167]", "mv_data[168]",
  "mv_data[169]", "mv_data[170]", "mv_data[171]", "mv_data[172]", "mv_data[173]", "mv_data[174]", "mv_data[175]", "mv_data[176]",
  "mv_data[177]", "mv_data[178]", "mv_data[179]", "mv_data[180]", "mv_data[181]", "mv_data[182]", "mv_data[183]", "mv_data[184]",
  "mv_data[185]", "mv_data[186]", "mv_data[187]", "mv_data[188]", "mv_data[189]", "mv_data[190]", "mv_data[191]", "mv_data[192]",
  "mv_data[193]", "mv_data[194]", "mv_data[195]", "mv_data[196]", "mv_data[197]", "mv_data[198]", "mv_data[199]", "mv_data[200]",
  "mv_data[201]", "mv_data[202]", "mv_data[203]", "mv_data[204]", "mv_data[205]", "mv_data[206]", "mv_data[207]", "mv_data[208]",
  "mv_data[209]", "mv_data[210]", "mv_data[211]", "mv_data[212]", "mv_data[213]", "mv_data[214]", "mv_data[215]", "mv_data[216]",
  "mv_data[217]", "mv_data[218]", "mv_data[219]", "mv_data[220]", "mv_data[221]", "mv_data[222]", "mv_data[223]", "mv_data[224]",
  "mv_data[225]", "mv_data[226]", "mv_data[227]", "mv_data[228]", "mv_data[229]", "mv_data[230]", "mv_data[231]", "mv_data[232]",
  "mv_data[233]", "mv_data[234]", "mv_data[235]", "mv_data[236]", "mv_data[237]", "mv_data[238]", "mv_data[239]", "mv_data[240]",
  "mv_data[241]", "mv_data[242]", "mv_data[243]", "mv_data[244]", "mv_data[245]", "mv_data[246]", "mv_data[247]", "mv_data[248]",
  "mv_data[249]", "mv_data[250]", "mv_data[251]", "mv_data[252]", "mv_data[253]", "mv_data[254]", "mv_data[255]",
]
reason = "mv_data[31:23] are the reserved header bits of an MV beat and mv_data[255:106] hold slots 2 to 5 and the pad, which carry nothing at two lanes; the beat layout is the same for every lane count, so these bits are driven to 0"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[15]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "colrsp_data[42]", "colrsp_data[43]", "colrsp_data[44]", "colrsp_data[45]",
  "colrsp_data[46]", "colrsp_data[47]", "colrsp_data[48]", "colrsp_data[49]", "colrsp_data[50]", "colrsp_data[51]", "colrsp_data[52]", "colrsp_data[53]",
  "colrsp_data[54]", "colrsp_data[55]", "colrsp_data[56]", "colrsp_data[57]", "colrsp_data[58]", "colrsp_data[59]", "colrsp_data[60]", "colrsp_data[61]",
  "colrsp_data[62]", "colrsp_data[63]", "colrsp_data[106]", "colrsp_data[107]", "colrsp_data[108]", "colrsp_data[109]", "colrsp_data[110]", "colrsp_data[111]",
  "colrsp_data[112]", "colrsp_data[113]", "colrsp_data[114]", "colrsp_data[115]", "colrsp_data[116]", "colrsp_data[117]", "colrsp_data[118]", "colrsp_data[119]",
  "colrsp_data[120]", "colrsp_data[121]", "colrsp_data[122]", "colrsp_data[123]", "colrsp_data[124]", "colrsp_data[125]", "colrsp_data[126]", "colrsp_data[127]",
  "colrsp_data[170]", "colrsp_data[171]", "colrsp_data[172]", "colrsp_data[173]", "colrsp_data[174]", "colrsp_data[175]", "colrsp_data[176]", "colrsp_data[177]",
  "colrsp_data[178]", "colrsp_data[179]", "colrsp_data[180]", "colrsp_data[181]", "colrsp_data[182]", "colrsp_data[183]", "colrsp_data[184]", "colrsp_data[185]",
  "colrsp_data[186]", "colrsp_data[187]", "colrsp_data[188]", "colrsp_data[189]", "colrsp_data[190]", "colrsp_data[191]", "colrsp_data[234]", "colrsp_data[235]",
  "colrsp_data[236]", "colrsp_data[237]", "colrsp_data[238]", "colrsp_data[239]", "colrsp_data[240]", "colrsp_data[241]", "colrsp_data[242]", "colrsp_data[243]",
  "colrsp_data[244]", "colrsp_data[245]", "colrsp_data[246]", "colrsp_data[247]", "colrsp_data[248]", "colrsp_data[249]", "colrsp_data[250]", "colrsp_data[251]",
  "colrsp_data[252]", "colrsp_data[253]", "colrsp_data[254]", "colrsp_data[255]",
]
reason = "apb_pwdata[15] and [31:29] fall outside every register field, and colrsp_data bits 42 to 63 of each 64-bit collocated word are its pad, which the tile memory does not store"

# hand-off views, committed from make views-commit and rebuilt by make views
[[rebuilt]]
committed = "views/amc.lef"
built = "build/amc/views/amc.lef"

[[rebuilt]]
committed = "views/amc_*.lib"
built = "build/amc/views/amc_*.lib"
