// Corner-turn reader

module corner_turn_reader
  import mimo_decoder_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic [1:0]                    half_full,
  input  logic [1:0]                    half_first_of_frame,

  output logic                          read_request,
  output logic [$clog2(2*BANKS)-1:0]    read_bank,
  output logic [BANK_ADDRESS_WIDTH-1:0] read_address,
  input  logic [BANK_WIDTH-1:0]         bank_read_data_in [2*BANKS],

  output logic [1:0]                    half_released,

  output logic [BANK_WIDTH-1:0]         m_axis_tdata,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,
  output logic                          m_axis_tlast,
  output logic                          m_axis_tuser
);

  localparam int ROW_WORDS = TILE_BINS / 2;
  localparam int WORD_WIDTH = $clog2(ROW_WORDS);
  localparam int TILE_WORDS = CHANNELS * ROW_WORDS;
  localparam int COUNT_WIDTH = $clog2(TILE_WORDS);
  localparam int CHANNEL_WIDTH = COUNT_WIDTH - WORD_WIDTH;
  localparam int ROW_WIDTH = BANK_ADDRESS_WIDTH - WORD_WIDTH;
  localparam int BANK_SELECT_WIDTH = $clog2(2 * BANKS);
  localparam int BUFFER_WORDS = 16;
  localparam int FIFO_DEPTH = BUFFER_WORDS - 1;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int OCCUPANCY_WIDTH = $clog2(BUFFER_WORDS + 1);
  localparam int READ_STAGES = 3;

  // halves waiting to be read
  logic                   read_half;
  logic [1:0]             full;
  logic [1:0]             full_first_of_frame;
  logic [COUNT_WIDTH-1:0] read_count;
  logic [CHANNEL_WIDTH-1:0] read_channel;
  logic [WORD_WIDTH-1:0]  read_word;
  logic                   half_ready;
  logic                   tile_first;
  logic                   last_read;

  // buffer words and reads in flight
  logic [OCCUPANCY_WIDTH-1:0] occupancy;
  logic                       take;

  // Start on the full pulse itself, which saves a cycle of the start delay
  // that the buffer must otherwise cover at the slowest sink rate.
  assign half_ready = full[read_half] || half_full[read_half];
  assign tile_first = full[read_half] ? full_first_of_frame[read_half] : half_first_of_frame[read_half];
  assign read_channel = read_count[COUNT_WIDTH-1:WORD_WIDTH];
  assign read_word = read_count[WORD_WIDTH-1:0];
  assign read_request = half_ready && int'(occupancy) < BUFFER_WORDS;
  assign read_bank = {read_half, (BANK_SELECT_WIDTH-1)'(int'(read_channel) % BANKS)};
  assign read_address = {ROW_WIDTH'(int'(read_channel) / BANKS), read_word};
  assign last_read = read_request && read_count == COUNT_WIDTH'(TILE_WORDS - 1);
  assign take = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_half <= 1'b0;
      full <= '0;
      full_first_of_frame <= '0;
      read_count <= '0;
      occupancy <= '0;
      half_released <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        full[half] <= (full[half] || half_full[half]) && !(last_read && int'(read_half) == half);
        if (half_full[half]) begin
          full_first_of_frame[half] <= half_first_of_frame[half];
        end
        half_released[half] <= last_read && int'(read_half) == half;
      end
      if (last_read) begin
        read_half <= !read_half;
        read_count <= '0;
      end else if (read_request) begin
        read_count <= read_count + 1'b1;
      end
      occupancy <= occupancy + OCCUPANCY_WIDTH'(read_request) - OCCUPANCY_WIDTH'(take);
    end
  end

  // Track reads through the macro. The register arrays here are packed
  // with element 0 at the top, as in the flat register names of the netlist.
  // A one-bit array keeps a [0:0] element, because a plain [0:N-1] vector
  // would number its flops the other way round.
  logic [0:READ_STAGES-1][0:0]                   stage_valid;
  logic [0:READ_STAGES-1][BANK_SELECT_WIDTH-1:0] stage_bank;
  logic [0:READ_STAGES-1][0:0]                   stage_last;
  logic [0:READ_STAGES-1][0:0]                   stage_user;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < READ_STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= read_request;
      for (int stage = 1; stage < READ_STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[0] <= read_bank;
    stage_last[0] <= read_word == WORD_WIDTH'(ROW_WORDS - 1);
    stage_user[0] <= tile_first && read_count == '0;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      stage_bank[stage] <= stage_bank[stage-1];
      stage_last[stage] <= stage_last[stage-1];
      stage_user[stage] <= stage_user[stage-1];
    end
  end

  // Capture rd_out in the cycle after the read. Each bank's register is
  // written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [0:2*BANKS-1][BANK_WIDTH-1:0] bank_read_data;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar bank = 0; bank < 2 * BANKS; bank++) begin : g_read_data
    logic read_data_clk;

    clock_gate u_read_data_gate (
      .clk        (clk),
      .enable     (stage_valid[1] && int'(stage_bank[1]) == bank),
      .test_enable(scan_en),
      .gated_clk  (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
      bank_read_data[bank] <= bank_read_data_in[bank];
    end
  end

  // Output buffer entries, each written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [0:FIFO_DEPTH-1][BANK_WIDTH-1:0] buffer_data;
  logic [0:FIFO_DEPTH-1][0:0]            buffer_last;
  logic [0:FIFO_DEPTH-1][0:0]            buffer_user;
  /* verilator lint_on MULTIDRIVEN */
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   buffer_count;
  logic [BANK_WIDTH-1:0]    arriving_data;
  logic                     output_free;
  logic                     output_load;
  logic                     bypass;
  logic                     buffer_write;
  logic                     buffer_read;

  assign arriving_data = bank_read_data[stage_bank[READ_STAGES-1]];
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign buffer_read = buffer_count != '0 && output_free;

  // A word that finds the buffer empty goes straight to the output register.
  // This takes one cycle off the start delay of a tile.
  assign bypass = buffer_count == '0 && output_free && stage_valid[READ_STAGES-1];
  assign buffer_write = stage_valid[READ_STAGES-1] && !bypass;
  assign output_load = buffer_read || bypass;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_buffer
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (buffer_write && int'(write_pointer) == entry),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_data[entry] <= arriving_data;
      buffer_last[entry] <= stage_last[READ_STAGES-1];
      buffer_user[entry] <= stage_user[READ_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + (POINTER_WIDTH+1)'(buffer_write) - (POINTER_WIDTH+1)'(buffer_read);
    end
  end

  // output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load || reset),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (bypass) begin
      m_axis_tdata <= arriving_data;
    end else begin
      m_axis_tdata <= buffer_data[read_pointer];
    end
    if (reset) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (bypass) begin
      m_axis_tlast <= stage_last[READ_STAGES-1];
      m_axis_tuser <= stage_user[READ_STAGES-1];
    end else begin
      m_axis_tlast <= buffer_last[read_pointer];
      m_axis_tuser <= buffer_user[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tvalid <= core_rst_n && (output_load || (m_axis_tvalid && !m_axis_tready));
  end

endmodule
