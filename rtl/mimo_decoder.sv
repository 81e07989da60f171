// MIMO decoder top

module mimo_decoder
  import mimo_decoder_pkg::*;
(
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic        frame_start,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic [12:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [12:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  // Scan chains are stitched after placement, so the RTL leaves the
  // inputs open and ties the outputs low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TAG_WIDTH = 2 + 2 + 1 + SHIFT_WIDTH;
  localparam int CHANNEL_WIDTH = $clog2(CHANNELS);

  assign scan_out = '0;

  // register each reset once
  logic core_reset;
  logic ctrl_reset;

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_reset <= !ctrl_rst_n;
  end

  // control registers and status
  logic                   enable;
  logic [SHIFT_WIDTH-1:0] shift;
  logic [7:0]             tiles;
  logic [31:0]            phase_seed;
  logic [31:0]            index_seed;
  logic                   frame_active;
  logic                   restart_sticky;
  logic                   tlast_error_sticky;
  logic [15:0]            restart_count;
  logic [15:0]            frame_count;
  logic                   restart_clear;
  logic                   tlast_error_clear;
  logic                   saturated_sticky;
  logic                   saturated_clear;
  logic                   codebook_write;
  logic                   codebook_read;
  logic [9:0]             codebook_address;
  logic [31:0]            codebook_write_data;
  logic [3:0]             codebook_write_strobe;
  logic                   codebook_done;
  logic                   codebook_error;
  logic [31:0]            codebook_read_data;

  control u_control (
    .ctrl_clk             (ctrl_clk),
    .ctrl_reset           (ctrl_reset),
    .ctrl_rst_n           (ctrl_rst_n),
    .scan_en              (scan_en),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .enable               (enable),
    .shift                (shift),
    .tiles                (tiles),
    .phase_seed           (phase_seed),
    .index_seed           (index_seed),
    .frame_active         (frame_active),
    .core_in_reset        (core_reset),
    .core_rst_n           (core_rst_n),
    .restart_sticky       (restart_sticky),
    .tlast_error_sticky   (tlast_error_sticky),
    .restart_count        (restart_count),
    .frame_count          (frame_count),
    .restart_clear        (restart_clear),
    .tlast_error_clear    (tlast_error_clear),
    .saturated_sticky     (saturated_sticky),
    .saturated_clear      (saturated_clear),
    .codebook_write       (codebook_write),
    .codebook_read        (codebook_read),
    .codebook_address     (codebook_address),
    .codebook_write_data  (codebook_write_data),
    .codebook_write_strobe(codebook_write_strobe),
    .codebook_done        (codebook_done),
    .codebook_error       (codebook_error),
    .codebook_read_data   (codebook_read_data)
  );

  // codebook
  logic                   decoder_read;
  logic [INDEX_WIDTH-1:0] decoder_index;
  logic                   matrix_loaded;
  logic [MATRIX_BITS-1:0] matrix;

  codebook u_codebook (
    .core_clk     (core_clk),
    .ctrl_clk     (ctrl_clk),
    .core_reset   (core_reset),
    .ctrl_reset   (ctrl_reset),
    .scan_en      (scan_en),
    .write        (codebook_write),
    .read         (codebook_read),
    .address      (codebook_address),
    .write_data   (codebook_write_data),
    .write_strobe (codebook_write_strobe),
    .done         (codebook_done),
    .error        (codebook_error),
    .read_data    (codebook_read_data),
    .decoder_read (decoder_read),
    .decoder_index(decoder_index),
    .matrix_loaded(matrix_loaded),
    .matrix       (matrix),
    .frame_active (frame_active)
  );

  // frame control and sample input
  logic                          generator_restart;
  logic [31:0]                   generator_phase_seed;
  logic [31:0]                   generator_index_seed;
  logic                          generator_advance;
  logic                          generator_ready;
  logic [PHASE_WIDTH-1:0]        generator_phases [SYMBOLS];
  logic [INDEX_WIDTH-1:0]        generator_index;
  logic                          last_lane_loaded;
  logic                          sample_valid;
  logic [2*SAMPLE_WIDTH-1:0]     sample;
  logic [PHASE_WIDTH-1:0]        sample_phase;
  logic [1:0]                    sample_lane;
  logic [1:0]                    sample_symbol;
  logic                          sample_first_of_frame;
  logic [SHIFT_WIDTH-1:0]        sample_shift;
  logic [1:0]                    half_released;
  logic                          bin_last_accepted;
  logic                          saturation;

  frame_control u_frame_control (
    .clk                  (core_clk),
    .reset                (core_reset),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (s_axis_tready),
    .enable               (enable),
    .shift                (shift),
    .tiles                (tiles),
    .phase_seed           (phase_seed),
    .index_seed           (index_seed),
    .generator_restart    (generator_restart),
    .generator_phase_seed (generator_phase_seed),
    .generator_index_seed (generator_index_seed),
    .generator_advance    (generator_advance),
    .generator_ready      (generator_ready),
    .generator_phases     (generator_phases),
    .generator_index      (generator_index),
    .decoder_read         (decoder_read),
    .decoder_index        (decoder_index),
    .matrix_loaded        (matrix_loaded),
    .last_lane_loaded     (last_lane_loaded),
    .sample_valid         (sample_valid),
    .sample               (sample),
    .sample_phase         (sample_phase),
    .sample_lane          (sample_lane),
    .sample_symbol        (sample_symbol),
    .sample_first_of_frame(sample_first_of_frame),
    .sample_shift         (sample_shift),
    .half_released        (half_released),
    .frame_active         (frame_active),
    .restart_sticky       (restart_sticky),
    .tlast_error_sticky   (tlast_error_sticky),
    .restart_count        (restart_count),
    .frame_count          (frame_count),
    .restart_clear        (restart_clear),
    .tlast_error_clear    (tlast_error_clear),
    .saturation           (saturation),
    .saturated_sticky     (saturated_sticky),
    .saturated_clear      (saturated_clear),
    .bin_last_accepted    (bin_last_accepted)
  );

  sequence_generator u_sequence_generator (
    .clk        (core_clk),
    .reset      (core_reset),
    .restart    (generator_restart),
    .phase_seed (generator_phase_seed),
    .index_seed (generator_index_seed),
    .advance    (generator_advance),
    .ready      (generator_ready),
    .phases     (generator_phases),
    .index      (generator_index)
  );

  // base-symbol removal
  logic                      rotated_valid;
  logic [2*SAMPLE_WIDTH-1:0] rotated_sample;
  logic [TAG_WIDTH-1:0]      rotated_tag;
  logic [1:0]                rotated_lane;
  logic [1:0]                rotated_symbol;
  logic                      rotated_first_of_frame;
  logic [SHIFT_WIDTH-1:0]    rotated_shift;

  phasor_rotator #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_phasor_rotator (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (sample_valid),
    .in_sample (sample),
    .in_phase  (sample_phase),
    .in_tag    ({sample_lane, sample_symbol, sample_first_of_frame, sample_shift}),
    .out_valid (rotated_valid),
    .out_sample(rotated_sample),
    .out_tag   (rotated_tag)
  );

  assign {rotated_lane, rotated_symbol, rotated_first_of_frame, rotated_shift} = rotated_tag;

  // decode lanes
  logic [LANES-1:0]          lane_sample_valid;
  logic                      lane_load [LANES];
  logic [LANES-1:0]          lane_valid;
  logic [1:0]                lane_transmitter [LANES];
  logic [2*SAMPLE_WIDTH-1:0] lane_data [LANES];
  logic [LANES-1:0]          lane_first_of_frame;
  logic [LANES-1:0]          lane_saturated;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sample_valid[lane] = rotated_valid && int'(rotated_lane) == lane;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane #(
      .LANE(lane)
    ) u_lane (
      .clk                  (core_clk),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .sample_valid         (lane_sample_valid[lane]),
      .sample               (rotated_sample),
      .symbol               (rotated_symbol),
      .first_of_frame       (rotated_first_of_frame),
      .shift                (rotated_shift),
      .matrix               (matrix),
      .coefficient_load     (lane_load[lane]),
      .result_valid         (lane_valid[lane]),
      .result_transmitter   (lane_transmitter[lane]),
      .result_data          (lane_data[lane]),
      .result_first_of_frame(lane_first_of_frame[lane]),
      .result_saturated     (lane_saturated[lane])
    );
  end

  // saturated result in any lane
  assign saturation = |(lane_valid & lane_saturated);

  assign last_lane_loaded = lane_load[LANES-1];

  // result store
  logic                      store_valid;
  logic [CHANNEL_WIDTH-1:0]  store_channel;
  logic [2*SAMPLE_WIDTH-1:0] store_data;
  logic                      store_first_of_frame;

  result_store u_result_store (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .lane_valid         (lane_valid),
    .lane_transmitter   (lane_transmitter),
    .lane_data          (lane_data),
    .lane_first_of_frame(lane_first_of_frame),
    .out_valid          (store_valid),
    .out_channel        (store_channel),
    .out_data           (store_data),
    .out_first_of_frame (store_first_of_frame)
  );

  // corner turn
  logic [2*BANKS-1:0]            bank_chip_enable;
  logic [2*BANKS-1:0]            bank_write_enable;
  // The writer fills each bank's input registers on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [BANK_ADDRESS_WIDTH-1:0] bank_address [2*BANKS];
  logic [BANK_WIDTH-1:0]         bank_write_data [2*BANKS];
  /* verilator lint_on MULTIDRIVEN */
  logic [BANK_WIDTH-1:0]         bank_read_data [2*BANKS];
  logic                          read_request;
  logic [$clog2(2*BANKS)-1:0]    read_bank;
  logic [BANK_ADDRESS_WIDTH-1:0] read_address;
  logic [1:0]                    half_full;
  logic [1:0]                    half_first_of_frame;

  corner_turn_writer u_corner_turn_writer (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .in_valid           (store_valid),
    .in_channel         (store_channel),
    .in_data            (store_data),
    .in_first_of_frame  (store_first_of_frame),
    .bank_chip_enable   (bank_chip_enable),
    .bank_write_enable  (bank_write_enable),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .read_request       (read_request),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .half_full          (half_full),
    .half_first_of_frame(half_first_of_frame)
  );

  for (genvar bank = 0; bank < 2 * BANKS; bank++) begin : g_bank
    sram_256x64 u_bank (
      .clk         (core_clk),
      .scan_en     (scan_en),
      .chip_enable (bank_chip_enable[bank]),
      .write_enable(bank_write_enable[bank]),
      .address     (bank_address[bank]),
      .write_data  (bank_write_data[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

  corner_turn_reader u_corner_turn_reader (
    .clk                (core_clk),
    .reset              (core_reset),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .half_full          (half_full),
    .half_first_of_frame(half_first_of_frame),
    .read_request       (read_request),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .bank_read_data_in  (bank_read_data),
    .half_released      (half_released),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser)
  );

  // Decode latency bound. A bin is due once LATENCY_BOUND cycles have
  // passed since its last sample was accepted, and every due bin must have
  // had its last result taken from the store by then. The accept pulse is
  // one cycle late, hence the shorter history.
  localparam int LATENCY_BOUND = 28;

  logic [LATENCY_BOUND-2:0] accepted_history;
  logic [2:0]               bins_due;
  logic [2:0]               bins_completed;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      accepted_history <= '0;
      bins_due <= '0;
      bins_completed <= '0;
    end else begin
      accepted_history <= {accepted_history[LATENCY_BOUND-3:0], bin_last_accepted};
      bins_due <= bins_due + 3'(accepted_history[LATENCY_BOUND-2]);
      bins_completed <= bins_completed + 3'(store_valid && store_channel == CHANNEL_WIDTH'(CHANNELS - 1));
    end
  end

  // Check only with the port reset released too, so that the random state
  // before the first reset is never judged.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !core_reset) begin
      assert ($signed(bins_due - bins_completed) <= 0)
      else $error("mimo_decoder: a bin's last result left the store more than %0d cycles after its last sample",
                  LATENCY_BOUND);
    end
  end

endmodule
