include = ["signoff/etretat_hdr_xga.limits.toml", "signoff/etretat_hdr_xga.power.toml"]
design = "design_xga.json"

[files]
synth = "build/xga/flow/1_synth.v"
def = "build/xga/flow/7_final.def"
gds = "build/xga/flow/7_final.gds"

# both resets pass a two-register synchronizer on clk and are timed like the input stream
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# in functional mode each scan output carries the last register of its chain, timed with the output
# stream's budget
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the interface ignores bits 1:0 of an address and the protection type"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the derivative's one grade, which its layout is built for
[[mode]]
name = "func"
sdc = ["constraints/etretat_hdr_func.sdc"]
vars = { CLOCK_PERIOD_NS = "8.695" }

# the workload at the grade's period
[power]
workload = "test=workload +period_ns=8.695"

[[mode]]
name = "scan_shift"
sdc = ["constraints/etretat_hdr_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# hold of both modes at every corner, with room for the routed stages of a metal-only change
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# outline derived from the derivative's synthesis (make outline): 3:2 die of 2177.28 x 1451.52 um, core
# inset 30.24 and 22.68 um
[[goal]]
figure = "die_width_um"
min = 2177.0
max = 2178.0

[[goal]]
figure = "die_height_um"
min = 1451.0
max = 1452.0
