// Double-buffered result store

module result_store
  import mimo_decoder_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [LANES-1:0]              lane_valid,
  input  logic [1:0]                    lane_transmitter [LANES],
  input  logic [2*SAMPLE_WIDTH-1:0]     lane_data [LANES],
  input  logic [LANES-1:0]              lane_first_of_frame,
  output logic                          out_valid,
  output logic [$clog2(CHANNELS)-1:0]   out_channel,
  output logic [2*SAMPLE_WIDTH-1:0]     out_data,
  output logic                          out_first_of_frame
);

  localparam int CHANNEL_WIDTH = $clog2(CHANNELS);
  localparam logic [CHANNEL_WIDTH-1:0] LAST_CHANNEL = CHANNEL_WIDTH'(CHANNELS - 1);
  localparam logic [1:0] LAST_TRANSMITTER = 2'(TRANSMITTERS - 1);

  // Each lane moves to the other buffer after its last transmitter.
  logic [LANES-1:0] write_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_buffer <= '0;
    end else begin
      for (int r = 0; r < LANES; r++) begin
        if (lane_valid[r] && lane_transmitter[r] == LAST_TRANSMITTER) begin
          write_buffer[r] <= !write_buffer[r];
        end
      end
    end
  end

  // Entry v = LANES * t + r is written only by lane r, so it needs no
  // multiplexer on its input. The frame mark of a buffer travels with entry 0.
  /* verilator lint_off MULTIDRIVEN */
  // Each entry and each frame mark is written on its own gated clock. The
  // registers are packed with element 0 at the top, so that the flops keep
  // the flat bit names that the bit-slice script indexes.
  logic [0:1][0:CHANNELS-1][2*SAMPLE_WIDTH-1:0] entry_data;
  logic [1:0]                                   buffer_first_of_frame;
  /* verilator lint_on MULTIDRIVEN */
  logic [CHANNELS-1:0]                          entry_write [2];
  logic [CHANNELS-1:0]                          entry_read [2];
  logic [0:1][CHANNELS-1:0]                     entry_valid;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar v = 0; v < CHANNELS; v++) begin : g_entry
      localparam int LANE = v % LANES;
      localparam int TRANSMITTER = v / LANES;

      logic entry_clk;

      assign entry_write[b][v] = lane_valid[LANE] && lane_transmitter[LANE] == 2'(TRANSMITTER) &&
                                 write_buffer[LANE] == 1'(b);

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_write[b][v]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data[b][v] <= lane_data[LANE];
      end

      if (v == 0) begin : g_mark
        always_ff @(posedge entry_clk) begin
          buffer_first_of_frame[b] <= lane_first_of_frame[LANE];
        end
      end
    end
  end

  // set valid on a write and clear it on the read
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid[0] <= '0;
      entry_valid[1] <= '0;
    end else begin
      entry_valid[0] <= entry_write[0] | (entry_valid[0] & ~entry_read[0]);
      entry_valid[1] <= entry_write[1] | (entry_valid[1] & ~entry_read[1]);
    end
  end

  // read in channel order
  logic                                    read_buffer;
  logic [CHANNEL_WIDTH-1:0]                read_channel;
  logic                                    read_ready;
  logic                                    output_clk;
  logic [CHANNELS-1:0]                     valid_row;
  logic [0:CHANNELS-1][2*SAMPLE_WIDTH-1:0] data_row;

  // Select the buffer before the channel, because Icarus takes only one
  // variable index into a packed array.
  assign valid_row = entry_valid[read_buffer];
  assign data_row = entry_data[read_buffer];
  assign read_ready = valid_row[read_channel];

  always_comb begin
    entry_read[0] = '0;
    entry_read[1] = '0;
    entry_read[read_buffer][read_channel] = read_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_buffer <= 1'b0;
      read_channel <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_ready;
      if (read_ready) begin
        read_channel <= (read_channel == LAST_CHANNEL) ? '0 : read_channel + CHANNEL_WIDTH'(1);
        read_buffer <= read_buffer ^ (read_channel == LAST_CHANNEL);
      end
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (read_ready),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_channel <= read_channel;
    out_data <= data_row[read_channel];
    out_first_of_frame <= buffer_first_of_frame[read_buffer];
  end

endmodule
