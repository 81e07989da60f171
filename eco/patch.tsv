# Release 1.5 connections on release 1.4's spare cells
# instance	pin	net
# A net named eco_* is created. Every pin not listed keeps its release 1.4 net.

# lane 0 saturation flag, with I below the minimum one gate from the flip-flop
spare_g16_and	A	_45045_
spare_g16_and	B	_44541_
spare_g16_and	Y	eco_lane0_within_max
spare_g16_inv	A	_44550_
spare_g16_inv	Y	eco_lane0_q_within_min
spare_g16_nand	A	eco_lane0_within_max
spare_g16_nand	B	eco_lane0_q_within_min
spare_g16_nand	Y	eco_lane0_saturated_but_i_low
spare_g16_ao	A1	_45032_
spare_g16_ao	A2	_45032_
spare_g16_ao	B1	eco_lane0_saturated_but_i_low
spare_g16_ao	B2	eco_lane0_saturated_but_i_low
spare_g16_ao	Y	eco_lane0_saturated
spare_g16_flop0	D	eco_lane0_saturated
spare_g16_flop0	CLK	g_lane\[0\].u_lane.result_clk
spare_g16_flop0	SE	net4666
spare_g16_flop0	SI	_07392_
spare_g16_flop0	QN	eco_lane0_saturated_n
g_lane\[0\].u_lane.result_data\[16\]$_SDFF_PN1_	SI	eco_lane0_saturated_n

# lane 1 saturation flag
spare_g03_and	A	_43992_
spare_g03_and	B	_43471_
spare_g03_and	Y	eco_lane1_within_max
spare_g03_nor	A	_43979_
spare_g03_nor	B	_43458_
spare_g03_nor	Y	eco_lane1_within_min
spare_g03_nand	A	eco_lane1_within_max
spare_g03_nand	B	eco_lane1_within_min
spare_g03_nand	Y	eco_lane1_saturated
spare_g03_flop0	D	eco_lane1_saturated
spare_g03_flop0	SE	net4825
spare_g03_flop0	SI	_04608_
spare_g03_flop0	QN	eco_lane1_saturated_n
g_lane\[1\].u_lane.result_data\[1\]$_SDFF_PN1_	SI	eco_lane1_saturated_n

# saturated result in either lane
spare_g16_oai	A1	eco_lane0_saturated_n
spare_g16_oai	A2	_00410_
spare_g16_oai	B1	eco_lane1_saturated_n
spare_g16_oai	B2	_00403_
spare_g16_oai	Y	eco_saturation_local
spare_g16_buf	A	eco_saturation_local
spare_g16_buf	Y	eco_saturation

# STATUS clear pulse, control domain
spare_g39_and	A	_16668_
spare_g39_and	B	_16673_
spare_g39_and	Y	eco_status_address
spare_g39_nor	A	_05108_
spare_g39_nor	B	_05096_
spare_g39_nor	Y	eco_saturated_clear_data
spare_g39_nand	A	eco_status_address
spare_g39_nand	B	eco_saturated_clear_data
spare_g39_nand	Y	eco_saturated_clear_write_n
spare_g39_oai	A1	_45264_
spare_g39_oai	A2	_45264_
spare_g39_oai	B1	_05074_
spare_g39_oai	B2	_05074_
spare_g39_oai	Y	eco_status_write_n
spare_g39_aoi	A1	eco_saturated_clear_write_n
spare_g39_aoi	A2	eco_saturated_clear_write_n
spare_g39_aoi	B1	eco_status_write_n
spare_g39_aoi	B2	eco_status_write_n
spare_g39_aoi	Y	eco_saturated_clear_next
spare_g39_flop0	D	eco_saturated_clear_next
spare_g39_flop0	SE	net4632
spare_g39_flop0	SI	_07441_
spare_g39_flop0	QN	eco_saturated_clear_n
u_control.s_axil_rvalid$_DFF_P_	SI	eco_saturated_clear_n
spare_g39_inv	A	eco_saturated_clear_n
spare_g39_inv	Y	eco_saturated_clear_1

# clear delayed for hold into the core domain
spare_g39_buf	A	eco_saturated_clear_1
spare_g39_buf	Y	eco_saturated_clear_2
spare_g36_and	A	eco_saturated_clear_2
spare_g36_and	B	eco_saturated_clear_2
spare_g36_and	Y	eco_saturated_clear_3
spare_g36_buf	A	eco_saturated_clear_3
spare_g36_buf	Y	eco_saturated_clear

# SATURATED sticky bit and clear edge, core domain
spare_g36_flop1	D	eco_saturated_clear
spare_g36_flop1	SE	net4626
spare_g36_flop1	SI	_00715_
spare_g36_flop1	QN	eco_saturated_clear_previous_n
u_sequence_generator.phase_state\[30\]$_DFFE_PP_	SI	eco_saturated_clear_previous_n
spare_g36_aoi	A1	eco_saturated_sticky_n
spare_g36_aoi	A2	eco_saturated_sticky_n
spare_g36_aoi	B1	eco_saturated_clear
spare_g36_aoi	B2	eco_saturated_clear_previous_n
spare_g36_aoi	Y	eco_saturated_kept
spare_g36_ao	A1	_07366_
spare_g36_ao	A2	eco_saturation
spare_g36_ao	B1	_07366_
spare_g36_ao	B2	eco_saturated_kept
spare_g36_ao	Y	eco_saturated_next
spare_g36_flop0	D	eco_saturated_next
spare_g36_flop0	SE	net4626
spare_g36_flop0	SI	_00645_
spare_g36_flop0	QN	eco_saturated_sticky_n
u_frame_control.frame_shift\[0\]$_DFFE_PP_	SI	eco_saturated_sticky_n

# STATUS bit 10 read
spare_g29_nand	A	_00233_
spare_g29_nand	B	_16690_
spare_g29_nand	Y	eco_register_read_n
spare_g29_and	A	_16683_
spare_g29_and	B	_16826_
spare_g29_and	Y	eco_status_read
spare_g29_nor	A	eco_register_read_n
spare_g29_nor	B	eco_saturated_sticky_n
spare_g29_nor	Y	eco_saturated_read
spare_g29_ao	A1	_16837_
spare_g29_ao	A2	_16837_
spare_g29_ao	B1	eco_status_read
spare_g29_ao	B2	eco_saturated_read
spare_g29_ao	Y	eco_read_data_10
u_control.s_axil_rdata\[10\]$_DFF_P_	D	eco_read_data_10

# ID version 2: bit 8 clears and bit 9 sets when ID is read
spare_g29_inv	A	_16686_
spare_g29_inv	Y	eco_identity_address_n
spare_g29_aoi	A1	eco_register_read_n
spare_g29_aoi	A2	eco_register_read_n
spare_g29_aoi	B1	eco_identity_address_n
spare_g29_aoi	B2	eco_identity_address_n
spare_g29_aoi	Y	eco_identity_read
spare_g29_xor	A	_16861_
spare_g29_xor	B	eco_identity_read
spare_g29_xor	Y	eco_read_data_8
u_control.s_axil_rdata\[8\]$_DFF_P_	D	eco_read_data_8
spare_g39_ao	A1	_16849_
spare_g39_ao	A2	_16849_
spare_g39_ao	B1	eco_identity_read
spare_g39_ao	B2	eco_identity_read
spare_g39_ao	Y	eco_read_data_9
u_control.s_axil_rdata\[9\]$_DFF_P_	D	eco_read_data_9
