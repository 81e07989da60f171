# Release 1.5's configuration, which runs at commit ec80c5a (make signoff there)
include = "signoff/mimo_decoder_eco.limits.toml"
design = "eco/design.json"

# ctrl_clk is divided from core_clk by the SoC, with every rising edge aligned, and the two
# are timed as one family in one core period.
related_clocks = [["core_clk", "ctrl_clk"]]

# A trial's layout can be judged with -D layout=FOLDER
[vars]
layout = "build/eco/flow/results/asap7/mimo_decoder/base"

[files]
synth = "build/eco/flow/results/asap7/mimo_decoder/base/1_2_yosys.v"
odb = "$layout/6_eco.odb"
gds = "$layout/6_eco.gds"

# Release 1.4's final database, as make rebuilds it, against the patched layout. The patch
# routes on M2 to M6 alone.
[frozen]
start = "build/flow/results/asap7/mimo_decoder/base/6_eco.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g16_flop0"]
reason = "lane 0's result leaf has no spare flip-flop, so spare_g16_flop0's clock pin moves by metal from the accumulator 3 leaf of lane 0 to lane 0's result_clk"

# Metal-only change: no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# Release 1.5's Liberty views, kept in eco/views by make eco-views-update. No pin moves, so its
# abstract must equal release 1.4's.
[[rebuilt]]
committed = "eco/views/*.lib"
built = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built = "build/eco/views/*.lef"

# Power from the sustained workload, from the frame strobe to the last word
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Supply feed from the SoC's bump array: 16 um pads in a staggered array, rows 20 um apart and
# the rails alternating by row, each rail's pads 43.2 um apart along a row. Pads sit over the M9
# strap pairs (pair c centred at x = 7.76 + 21.6c um), VDD on even pairs in the rows at
# y = 9, 49, 89 and 129 um, VSS on odd pairs in the rows at y = 29, 69 and 109 um. A pad feeds
# its own net's strap at five points, 4 um apart, along the 16 um under it, kept on the strap.
sources.VDD = [
    ["M9", 9.36, 2.50], ["M9", 9.36, 5.00], ["M9", 9.36, 9.00], ["M9", 9.36, 13.00], ["M9", 9.36, 17.00],
    ["M9", 52.56, 2.50], ["M9", 52.56, 5.00], ["M9", 52.56, 9.00], ["M9", 52.56, 13.00], ["M9", 52.56, 17.00],
    ["M9", 95.76, 2.50], ["M9", 95.76, 5.00], ["M9", 95.76, 9.00], ["M9", 95.76, 13.00], ["M9", 95.76, 17.00],
    ["M9", 138.96, 2.50], ["M9", 138.96, 5.00], ["M9", 138.96, 9.00], ["M9", 138.96, 13.00], ["M9", 138.96, 17.00],
    ["M9", 182.16, 2.50], ["M9", 182.16, 5.00], ["M9", 182.16, 9.00], ["M9", 182.16, 13.00], ["M9", 182.16, 17.00],
    ["M9", 9.36, 41.00], ["M9", 9.36, 45.00], ["M9", 9.36, 49.00], ["M9", 9.36, 53.00], ["M9", 9.36, 57.00],
    ["M9", 52.56, 41.00], ["M9", 52.56, 45.00], ["M9", 52.56, 49.00], ["M9", 52.56, 53.00], ["M9", 52.56, 57.00],
    ["M9", 95.76, 41.00], ["M9", 95.76, 45.00], ["M9", 95.76, 49.00], ["M9", 95.76, 53.00], ["M9", 95.76, 57.00],
    ["M9", 138.96, 41.00], ["M9", 138.96, 45.00], ["M9", 138.96, 49.00], ["M9", 138.96, 53.00], ["M9", 138.96, 57.00],
    ["M9", 182.16, 41.00], ["M9", 182.16, 45.00], ["M9", 182.16, 49.00], ["M9", 182.16, 53.00], ["M9", 182.16, 57.00],
    ["M9", 9.36, 81.00], ["M9", 9.36, 85.00], ["M9", 9.36, 89.00], ["M9", 9.36, 93.00], ["M9", 9.36, 97.00],
    ["M9", 52.56, 81.00], ["M9", 52.56, 85.00], ["M9", 52.56, 89.00], ["M9", 52.56, 93.00], ["M9", 52.56, 97.00],
    ["M9", 95.76, 81.00], ["M9", 95.76, 85.00], ["M9", 95.76, 89.00], ["M9", 95.76, 93.00], ["M9", 95.76, 97.00],
    ["M9", 138.96, 81.00], ["M9", 138.96, 85.00], ["M9", 138.96, 89.00], ["M9", 138.96, 93.00], ["M9", 138.96, 97.00],
    ["M9", 182.16, 81.00], ["M9", 182.16, 85.00], ["M9", 182.16, 89.00], ["M9", 182.16, 93.00], ["M9", 182.16, 97.00],
    ["M9", 9.36, 121.00], ["M9", 9.36, 125.00], ["M9", 9.36, 129.00], ["M9", 9.36, 133.00], ["M9", 9.36, 135.70],
    ["M9", 52.56, 121.00], ["M9", 52.56, 125.00], ["M9", 52.56, 129.00], ["M9", 52.56, 133.00], ["M9", 52.56, 135.70],
    ["M9", 95.76, 121.00], ["M9", 95.76, 125.00], ["M9", 95.76, 129.00], ["M9", 95.76, 133.00], ["M9", 95.76, 135.70],
    ["M9", 138.96, 121.00], ["M9", 138.96, 125.00], ["M9", 138.96, 129.00], ["M9", 138.96, 133.00], ["M9", 138.96, 135.70],
    ["M9", 182.16, 121.00], ["M9", 182.16, 125.00], ["M9", 182.16, 129.00], ["M9", 182.16, 133.00], ["M9", 182.16, 135.70],
]
sources.VSS = [
    ["M9", 27.76, 21.00], ["M9", 27.76, 25.00], ["M9", 27.76, 29.00], ["M9", 27.76, 33.00], ["M9", 27.76, 37.00],
    ["M9", 70.96, 21.00], ["M9", 70.96, 25.00], ["M9", 70.96, 29.00], ["M9", 70.96, 33.00], ["M9", 70.96, 37.00],
    ["M9", 114.16, 21.00], ["M9", 114.16, 25.00], ["M9", 114.16, 29.00], ["M9", 114.16, 33.00], ["M9", 114.16, 37.00],
    ["M9", 157.36, 21.00], ["M9", 157.36, 25.00], ["M9", 157.36, 29.00], ["M9", 157.36, 33.00], ["M9", 157.36, 37.00],
    ["M9", 200.56, 21.00], ["M9", 200.56, 25.00], ["M9", 200.56, 29.00], ["M9", 200.56, 33.00], ["M9", 200.56, 37.00],
    ["M9", 27.76, 61.00], ["M9", 27.76, 65.00], ["M9", 27.76, 69.00], ["M9", 27.76, 73.00], ["M9", 27.76, 77.00],
    ["M9", 70.96, 61.00], ["M9", 70.96, 65.00], ["M9", 70.96, 69.00], ["M9", 70.96, 73.00], ["M9", 70.96, 77.00],
    ["M9", 114.16, 61.00], ["M9", 114.16, 65.00], ["M9", 114.16, 69.00], ["M9", 114.16, 73.00], ["M9", 114.16, 77.00],
    ["M9", 157.36, 61.00], ["M9", 157.36, 65.00], ["M9", 157.36, 69.00], ["M9", 157.36, 73.00], ["M9", 157.36, 77.00],
    ["M9", 200.56, 61.00], ["M9", 200.56, 65.00], ["M9", 200.56, 69.00], ["M9", 200.56, 73.00], ["M9", 200.56, 77.00],
    ["M9", 27.76, 101.00], ["M9", 27.76, 105.00], ["M9", 27.76, 109.00], ["M9", 27.76, 113.00], ["M9", 27.76, 117.00],
    ["M9", 70.96, 101.00], ["M9", 70.96, 105.00], ["M9", 70.96, 109.00], ["M9", 70.96, 113.00], ["M9", 70.96, 117.00],
    ["M9", 114.16, 101.00], ["M9", 114.16, 105.00], ["M9", 114.16, 109.00], ["M9", 114.16, 113.00], ["M9", 114.16, 117.00],
    ["M9", 157.36, 101.00], ["M9", 157.36, 105.00], ["M9", 157.36, 109.00], ["M9", 157.36, 113.00], ["M9", 157.36, 117.00],
    ["M9", 200.56, 101.00], ["M9", 200.56, 105.00], ["M9", 200.56, 109.00], ["M9", 200.56, 113.00], ["M9", 200.56, 117.00],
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
