# MIMO decoder flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = mimo_decoder
export PLATFORM = asap7

# Sources and constraints
RTL_FILES = mimo_decoder_pkg.sv clock_gate.sv sram_256x64.sv sram_64x256.sv sine_table.sv \
    sequence_generator.sv phasor_rotator.sv mac_lane.sv result_store.sv codebook.sv control.sv \
    frame_control.sv corner_turn_writer.sv corner_turn_reader.sv mimo_decoder.sv
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc

# Threshold voltages, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT SLVT

# SRAM views from the platform
MACRO_NAMES = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis. Adders go to ABC rather than the stock adder map. With ABC's speed script the
# lanes placed 265 ps short, and with its area script, which maps for delay, the same RTL
# placed within 39 ps.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 909.09

# Floorplan, derived in floorplan.tcl
export DIE_AREA = 0 0 221.184 138.24
export CORE_AREA = 2.16 2.16 219.024 136.08
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The stock timing repair in the floorplan step runs before any wire exists and swaps cells
# to SLVT on that optimistic timing. Drop the synthesis buffers there instead, and leave
# repair to timing-driven placement.
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan and bit slices, taken in once their scripts exist
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_DIR)/scan_swap.tcl)
export PRE_GLOBAL_PLACE_TCL = $(wildcard $(FLOW_DIR)/bit_slices.tcl)
export POST_GLOBAL_PLACE_TCL = $(wildcard $(FLOW_DIR)/scan_stitch.tcl)

# Spare cells, added ahead of detailed placement and fixed after it
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# Clock tree. The preparing hook gates every leaf, groups the leaf drivers and starts each
# clock at a trunk, and the builder balances the trunk's net alone. The SRAM clock pins leave
# the tree while it is built, and timing repair runs in the closing hook once the port delays
# have been read against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export TREE_SDC_FILE = $(SDC_FILE)
export SCAN_REORDER_TCL = $(FLOW_DIR)/scan_reorder.tcl
export CLOCK_NETWORK_TCL = $(FLOW_DIR)/clock_network.tcl
export CTS_ARGS = -clk_nets {clknet_trunk_core_clk clknet_trunk_ctrl_clk} \
    -sink_clustering_enable \
    -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Routing. The global route step repairs with more margin than the earlier steps.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
