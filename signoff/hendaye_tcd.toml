# Hendaye-TCD sign-off configuration
include = ["signoff/hendaye_tcd.limits.toml", "signoff/hendaye_tcd.sources.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]

# flow folder under build/, so that a trial run can be judged with -D flow=NAME
[vars]
flow = "flow"

[files]
synth = "build/$flow/1_synth.v"
odb = "build/$flow/11_eco.odb"
gds = "build/$flow/11_eco.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# scan, stitched by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# scan lockup latches, inserted by the flow where a chain passes between the clk and aclk trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of one clock tree's chain segment for half a cycle, so the next tree's first flop never races it"

# ports that one lane leaves unused, and AXI fields that the registers ignore
[[allow]]
what = "constant_output"
names = ["tst1_*"]
reason = "with one lane the second tester port is tied low, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY; an unmapped address reads 0 and ignores writes"

[[allow]]
what = "unread_input"
names = ["tst1_ready"]
reason = "with one lane the second tester port has no beats to hand over"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are 32-bit words, so the byte offset is ignored, and every access is allowed whatever its protection"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[9]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
  "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "with one lane no register has a writable bit there, so those data bits and the upper byte strobes are not read"
