include = ["signoff/etretat_hdr.limits.toml", "signoff/etretat_hdr.power.toml"]
design = "build/eco/source/design.json"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/7_final.def"
gds = "build/eco/7_final.gds"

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the layout is built for 140 MHz; this grade times the same constraints at its own period
[[mode]]
name = "func"
sdc = ["constraints/etretat_hdr_func.sdc"]
vars = { CLOCK_PERIOD_NS = "8.695" }

# the workload runs at this grade's period, so power is that of 115 MHz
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

# outline frozen at RTL freeze (12 bins): 3:2 die of 2364.48 x 1576.26 um, core inset 30.24 and 22.68 um
[[goal]]
figure = "die_width_um"
min = 2364.0
max = 2365.0

[[goal]]
figure = "die_height_um"
min = 1576.0
max = 1577.0

# hold of both modes at every corner, with room for the routed stages of a metal-only change
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# release 2.2 is a metal-only change on the routed release 2.1 layout, which make rebuilds in
# build/flow and checks against the released digest
[frozen]
start = "build/flow/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "only spare cells take new connections, on Metal1 to Metal4 and Via1 to Via3, so that the change needs no base-layer mask and none from Via4 up"

# targets of the change, derived in the specification (section Release 2.2 change) and set before
# the closing run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34
