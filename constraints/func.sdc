# MIMO decoder, functional mode

# Times are in ps and capacitances in fF.

# Clocks
create_clock -name core_clk -period 909.09 [get_ports core_clk]
create_clock -name ctrl_clk -period 1818.18 [get_ports ctrl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock-path transition limit. The specification's clocking section derives it from the tree's
# BUFx12 cells, the leaf drivers' drive and the leaf wire length. The tree meets it at SS.
set_max_transition -clock_path 60 [all_clocks]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC delivers ctrl_clk on its own branch of the clock tree, with up to 20 ps of skew
# against core_clk at the ports. Add that skew to both checks between the two clocks.
set_clock_uncertainty -from core_clk -to ctrl_clk -setup 47
set_clock_uncertainty -from ctrl_clk -to core_clk -setup 47
set_clock_uncertainty -from core_clk -to ctrl_clk -hold 28
set_clock_uncertainty -from ctrl_clk -to core_clk -hold 28

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan enable is held low in functional operation, which keeps every scan flop on its
# functional input and every clock gate on its enable. The shift mode times it.
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set_load 5 [get_ports {s_axis_* m_axis_* scan_*}]
set_load 10 [get_ports {s_axil_* frame_start core_rst_n ctrl_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Sample input, west edge
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 360 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Decoded output, east edge
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_outside -max 360 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 360 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Frame strobe and core reset, north edge
set_input_delay {*}$core_outside -max 450 [get_ports {frame_start core_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {frame_start core_rst_n}]

# AXI4-Lite and control reset, north edge
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready ctrl_rst_n}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
    s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$ctrl_outside -max 1000 $register_inputs
set_input_delay {*}$ctrl_outside -min 0 $register_inputs
set_output_delay {*}$ctrl_outside -max 1000 $register_outputs
set_output_delay {*}$ctrl_outside -min 0 $register_outputs

# Scan ports, south edge. Chain 7 holds the ctrl_clk registers.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 360 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 360 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ctrl_outside -max 360 [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctrl_outside -max 360 [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {scan_out[7]}]
