include = "signoff/mimo_decoder.limits.toml"
design = "design.json"

# ctrl_clk is divided from core_clk by the SoC, with every rising edge aligned, and the two
# are timed as one family in one core period.
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/flow/results/asap7/mimo_decoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mimo_decoder/base/6_final.odb"
gds = "build/flow/results/asap7/mimo_decoder/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power from the sustained workload, from the frame strobe to the last word
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Supply feed from the SoC's bump array: 16 um pads on a 43.2 um square array, alternating VDD
# and VSS like a checkerboard, each centred on a pair of M9 straps (columns at x = 29.36 +
# 43.2 k um, rows at y = 25.92, 69.12 and 112.32 um). A pad feeds its own net's strap at five
# points, 4 um apart, along the 16 um under it.
sources.VDD = [
    ["M9", 30.96, 17.92], ["M9", 30.96, 21.92], ["M9", 30.96, 25.92], ["M9", 30.96, 29.92], ["M9", 30.96, 33.92],
    ["M9", 30.96, 104.32], ["M9", 30.96, 108.32], ["M9", 30.96, 112.32], ["M9", 30.96, 116.32], ["M9", 30.96, 120.32],
    ["M9", 74.16, 61.12], ["M9", 74.16, 65.12], ["M9", 74.16, 69.12], ["M9", 74.16, 73.12], ["M9", 74.16, 77.12],
    ["M9", 117.36, 17.92], ["M9", 117.36, 21.92], ["M9", 117.36, 25.92], ["M9", 117.36, 29.92], ["M9", 117.36, 33.92],
    ["M9", 117.36, 104.32], ["M9", 117.36, 108.32], ["M9", 117.36, 112.32], ["M9", 117.36, 116.32], ["M9", 117.36, 120.32],
    ["M9", 160.56, 61.12], ["M9", 160.56, 65.12], ["M9", 160.56, 69.12], ["M9", 160.56, 73.12], ["M9", 160.56, 77.12],
    ["M9", 203.76, 17.92], ["M9", 203.76, 21.92], ["M9", 203.76, 25.92], ["M9", 203.76, 29.92], ["M9", 203.76, 33.92],
    ["M9", 203.76, 104.32], ["M9", 203.76, 108.32], ["M9", 203.76, 112.32], ["M9", 203.76, 116.32], ["M9", 203.76, 120.32],
]
sources.VSS = [
    ["M9", 27.76, 61.12], ["M9", 27.76, 65.12], ["M9", 27.76, 69.12], ["M9", 27.76, 73.12], ["M9", 27.76, 77.12],
    ["M9", 70.96, 17.92], ["M9", 70.96, 21.92], ["M9", 70.96, 25.92], ["M9", 70.96, 29.92], ["M9", 70.96, 33.92],
    ["M9", 70.96, 104.32], ["M9", 70.96, 108.32], ["M9", 70.96, 112.32], ["M9", 70.96, 116.32], ["M9", 70.96, 120.32],
    ["M9", 114.16, 61.12], ["M9", 114.16, 65.12], ["M9", 114.16, 69.12], ["M9", 114.16, 73.12], ["M9", 114.16, 77.12],
    ["M9", 157.36, 17.92], ["M9", 157.36, 21.92], ["M9", 157.36, 25.92], ["M9", 157.36, 29.92], ["M9", 157.36, 33.92],
    ["M9", 157.36, 104.32], ["M9", 157.36, 108.32], ["M9", 157.36, 112.32], ["M9", 157.36, 116.32], ["M9", 157.36, 120.32],
    ["M9", 200.56, 61.12], ["M9", 200.56, 65.12], ["M9", 200.56, 69.12], ["M9", 200.56, 73.12], ["M9", 200.56, 77.12],
]

# Every AXI4-Lite access is a whole word, so the byte offset is not read.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "byte offset within a 32-bit word; every access is a whole word"

# The slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "only OKAY and SLVERR are answered, whose low bits are both 0"

# Scan flops and chains are added by the flow, after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
