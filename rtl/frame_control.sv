// Frame and sample input control

module frame_control
  import mimo_decoder_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  input  logic                         frame_start,
  input  logic [2*SAMPLE_WIDTH-1:0]    s_axis_tdata,
  input  logic                         s_axis_tvalid,
  input  logic                         s_axis_tlast,
  output logic                         s_axis_tready,

  input  logic                         enable,
  input  logic [SHIFT_WIDTH-1:0]       shift,
  input  logic [7:0]                   tiles,
  input  logic [31:0]                  phase_seed,
  input  logic [31:0]                  index_seed,

  output logic                         generator_restart,
  output logic [31:0]                  generator_phase_seed,
  output logic [31:0]                  generator_index_seed,
  output logic                         generator_advance,
  input  logic                         generator_ready,
  input  logic [PHASE_WIDTH-1:0]       generator_phases [SYMBOLS],
  input  logic [INDEX_WIDTH-1:0]       generator_index,

  output logic                         decoder_read,
  output logic [INDEX_WIDTH-1:0]       decoder_index,
  input  logic                         matrix_loaded,
  input  logic                         last_lane_loaded,

  output logic                         sample_valid,
  output logic [2*SAMPLE_WIDTH-1:0]    sample,
  output logic [PHASE_WIDTH-1:0]       sample_phase,
  output logic [1:0]                   sample_lane,
  output logic [1:0]                   sample_symbol,
  output logic                         sample_first_of_frame,
  output logic [SHIFT_WIDTH-1:0]       sample_shift,

  input  logic [1:0]                   half_released,

  output logic                         frame_active,
  output logic                         restart_sticky,
  output logic                         tlast_error_sticky,
  output logic [15:0]                  restart_count,
  output logic [15:0]                  frame_count,
  input  logic                         restart_clear,
  input  logic                         tlast_error_clear,
  input  logic                         saturation,
  output logic                         saturated_sticky,
  input  logic                         saturated_clear,

  output logic                         bin_last_accepted
);

  localparam int SLOT_WIDTH = $clog2(BIN_CYCLES);
  localparam int BIN_WIDTH = $clog2(TILE_BINS);
  localparam logic [SLOT_WIDTH-1:0] LAST_SAMPLE_SLOT = SLOT_WIDTH'(4 * (SYMBOLS - 1) + LANES - 1);

  // sample strobe and clears
  logic frame_start_sampled;
  logic frame_start_previous;
  logic restart_clear_previous;
  logic tlast_error_clear_previous;
  logic saturated_clear_previous;
  logic frame_strobe;
  logic restart_clear_edge;
  logic tlast_error_clear_edge;
  logic saturated_clear_edge;

  always_ff @(posedge clk) begin
    frame_start_sampled <= frame_start;
    frame_start_previous <= frame_start_sampled;
    restart_clear_previous <= restart_clear;
    tlast_error_clear_previous <= tlast_error_clear;
    saturated_clear_previous <= saturated_clear;
  end

  assign frame_strobe = frame_start_sampled && !frame_start_previous;

  // Act on the first core cycle of a clear only, so that an event in the
  // second cycle of the control pulse is kept.
  assign restart_clear_edge = restart_clear && !restart_clear_previous;
  assign tlast_error_clear_edge = tlast_error_clear && !tlast_error_clear_previous;
  assign saturated_clear_edge = saturated_clear && !saturated_clear_previous;

  // frame state
  logic [SLOT_WIDTH-1:0] slot;
  logic                  start_request;
  logic                  matrix_ready;
  logic                  read_in_flight;
  logic                  lanes_loading;
  logic                  first_bin;
  logic [BIN_WIDTH-1:0]  bin_in_tile;
  logic [7:0]            tiles_left;
  logic                  tile_open;
  logic                  tile_half;
  logic [1:0]            half_free;
  logic [SHIFT_WIDTH-1:0] frame_shift;
  logic [SHIFT_WIDTH-1:0] start_shift;
  logic [7:0]            start_tiles;
  logic [31:0]           start_phase_seed;
  logic [31:0]           start_index_seed;

  logic [SLOT_WIDTH-1:0] slot_next;
  logic                  start_request_next;
  logic                  matrix_ready_next;
  logic                  read_in_flight_next;
  logic                  lanes_loading_next;
  logic                  first_bin_next;
  logic [BIN_WIDTH-1:0]  bin_in_tile_next;
  logic [7:0]            tiles_left_next;
  logic                  frame_active_next;
  logic                  tile_open_next;
  logic                  tile_half_next;
  logic [1:0]            half_free_next;
  logic                  ready_next;

  // slot events
  logic sample_slot;
  logic accept;
  logic bin_start;
  logic bin_end;
  logic tile_end;
  logic frame_end;
  logic admit;
  logic start_now;
  logic early_strobe;
  logic read_issue;

  assign sample_slot = int'(slot[1:0]) < LANES;
  assign accept = s_axis_tvalid && s_axis_tready;
  assign bin_start = accept && slot == '0;
  assign bin_end = accept && slot == LAST_SAMPLE_SLOT;
  assign tile_end = bin_end && bin_in_tile == BIN_WIDTH'(TILE_BINS - 1);
  assign frame_end = tile_end && tiles_left == 8'd1;
  assign admit = bin_start && !tile_open;

  // A start waits for a bin boundary with the input closed, and for any
  // matrix read in flight to land so that it cannot be taken for bin 0. It
  // also waits out a strobe that acts in the same cycle, so that it takes
  // that strobe's copy of the settings.
  assign start_now = start_request && slot == '0 && !s_axis_tready && !read_in_flight
                     && !(frame_strobe && enable);
  assign early_strobe = frame_strobe && enable && frame_active;

  // Refill the read register once the generator holds the next bin and
  // the last lane has taken the current matrix.
  assign read_issue = frame_active && generator_ready && !matrix_ready && !read_in_flight
                      && !lanes_loading && !start_request;

  always_comb begin
    slot_next = slot + SLOT_WIDTH'(accept || !sample_slot);
    start_request_next = !start_now && (start_request || (frame_strobe && enable));
    matrix_ready_next = (matrix_ready && !bin_start && !start_now) || matrix_loaded;
    read_in_flight_next = (read_in_flight && !matrix_loaded) || read_issue;
    lanes_loading_next = (lanes_loading && !last_lane_loaded) || bin_start;
    tile_open_next = (tile_open && !tile_end) || admit;
    tile_half_next = tile_half ^ tile_end;

    for (int half = 0; half < 2; half++) begin
      half_free_next[half] = (half_free[half] && !(admit && int'(tile_half) == half))
                             || half_released[half];
    end

    if (start_now) begin
      first_bin_next = 1'b1;
      bin_in_tile_next = '0;
      tiles_left_next = start_tiles;
      frame_active_next = start_tiles != 8'd0;
    end else begin
      first_bin_next = first_bin && !bin_end;
      bin_in_tile_next = bin_in_tile + BIN_WIDTH'(bin_end);
      tiles_left_next = tiles_left - 8'(tile_end);
      frame_active_next = frame_active && !frame_end;
    end
  end

  // Open the input from the next-state values, because s_axis_tready is a
  // flop. A new bin also needs its matrix, and a tile's first bin a free half.
  always_comb begin
    ready_next = core_rst_n && frame_active_next && int'(slot_next[1:0]) < LANES;
    if (slot_next == '0) begin
      ready_next = ready_next && matrix_ready_next && !start_request_next
                   && (tile_open_next || half_free_next[tile_half_next]);
    end
  end

  always_ff @(posedge clk) begin
    s_axis_tready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
      start_request <= 1'b0;
      matrix_ready <= 1'b0;
      read_in_flight <= 1'b0;
      lanes_loading <= 1'b0;
      first_bin <= 1'b0;
      bin_in_tile <= '0;
      tiles_left <= '0;
      frame_active <= 1'b0;
      tile_open <= 1'b0;
      tile_half <= 1'b0;
      half_free <= 2'b11;
    end else begin
      slot <= slot_next;
      start_request <= start_request_next;
      matrix_ready <= matrix_ready_next;
      read_in_flight <= read_in_flight_next;
      lanes_loading <= lanes_loading_next;
      first_bin <= first_bin_next;
      bin_in_tile <= bin_in_tile_next;
      tiles_left <= tiles_left_next;
      frame_active <= frame_active_next;
      tile_open <= tile_open_next;
      tile_half <= tile_half_next;
      half_free <= half_free_next;
    end
  end

  // Copy the settings when a strobe finds ENABLE set, because the start
  // can begin cycles later, after a write or a control reset.
  always_ff @(posedge clk) begin
    if (frame_strobe && enable) begin
      start_shift <= shift;
      start_tiles <= tiles;
      start_phase_seed <= phase_seed;
      start_index_seed <= index_seed;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      frame_shift <= start_shift;
    end
  end

  // generator and codebook requests
  assign generator_restart = start_now;
  assign generator_phase_seed = start_phase_seed;
  assign generator_index_seed = start_index_seed;
  assign decoder_index = generator_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      generator_advance <= 1'b0;
      decoder_read <= 1'b0;
      bin_last_accepted <= 1'b0;
    end else begin
      generator_advance <= bin_start;
      decoder_read <= read_issue;
      bin_last_accepted <= bin_end;
    end
  end

  // latch bin phases
  logic                                phase_clk;
  logic [0:SYMBOLS-1][PHASE_WIDTH-1:0] bin_phases;

  clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (bin_start),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      bin_phases[symbol] <= generator_phases[symbol];
    end
  end

  // Input register. The bin's first sample takes its phase straight from
  // the generator, because the latched copy is written in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    sample <= s_axis_tdata;
    sample_lane <= slot[1:0];
    sample_symbol <= slot[3:2];
    sample_first_of_frame <= first_bin;
    sample_shift <= frame_shift;
    if (slot == '0) begin
      sample_phase <= generator_phases[0];
    end else begin
      sample_phase <= bin_phases[slot[3:2]];
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_sticky <= 1'b0;
      tlast_error_sticky <= 1'b0;
      restart_count <= '0;
      frame_count <= '0;
    end else begin
      restart_sticky <= (restart_sticky && !restart_clear_edge) || early_strobe;
      tlast_error_sticky <= (tlast_error_sticky && !tlast_error_clear_edge)
                            || (accept && s_axis_tlast != (slot == LAST_SAMPLE_SLOT));
      restart_count <= restart_count + 16'(early_strobe);
      frame_count <= frame_count + 16'(start_now);
    end
  end

  // SATURATED, set a cycle after a saturated result
  always_ff @(posedge clk) begin
    if (reset) begin
      saturated_sticky <= 1'b0;
    end else begin
      saturated_sticky <= (saturated_sticky && !saturated_clear_edge) || saturation;
    end
  end

endmodule
