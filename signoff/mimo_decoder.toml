include = "signoff/mimo_decoder.limits.toml"
design = "design.json"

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
