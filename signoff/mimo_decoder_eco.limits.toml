# MIMO decoder limits, for the metal-only change on the released layout

kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the static drop analysis
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x256 = 4.0

# Functional clocks, 1.1 GHz and 550 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.81818
uncertainty_ns = [0.008, 0.027]

# Scan shift, 250 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# West edge, abutting demodulator
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# East edge, abutting range-transform engine
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# North edge, AXI4-Lite from the fabric on ctrl_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# North edge, frame strobe from the radar timing engine
[[timing.port]]
name = "frame_start"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Synchronous resets from the reset controller
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ctrl_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# South edge, scan access in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every other port and mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Sustained throughput, 16 cycles per bin
[[goal]]
figure = "bench_cycles_per_bin"
max = 16.0

# Sustained throughput with the range-transform engine taking one decoded sample per cycle
[[goal]]
figure = "bench_cycles_per_bin_half_rate"
max = 16.0

# Eight 256x64 and two 64x256 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 8730

# Outline frozen at RTL freeze: 1.6:1 from 52% starting utilization, die 221.184 x 138.24 um
[[goal]]
figure = "die_area_um2"
min = 30576
max = 30577
