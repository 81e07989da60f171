// Corner-turn writer

module corner_turn_writer
  import mimo_decoder_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          in_valid,
  input  logic [$clog2(CHANNELS)-1:0]   in_channel,
  input  logic [2*SAMPLE_WIDTH-1:0]     in_data,
  input  logic                          in_first_of_frame,

  output logic [2*BANKS-1:0]            bank_chip_enable,
  output logic [2*BANKS-1:0]            bank_write_enable,
  // Each bank's input registers run on their own gated clocks.
  /* verilator lint_off MULTIDRIVEN */
  output logic [BANK_ADDRESS_WIDTH-1:0] bank_address [2*BANKS],
  output logic [BANK_WIDTH-1:0]         bank_write_data [2*BANKS],
  /* verilator lint_on MULTIDRIVEN */

  input  logic                          read_request,
  input  logic [$clog2(2*BANKS)-1:0]    read_bank,
  input  logic [BANK_ADDRESS_WIDTH-1:0] read_address,

  output logic [1:0]                    half_full,
  output logic [1:0]                    half_first_of_frame
);

  localparam int ENTRY_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int PAIRS = TILE_BINS / 2;
  localparam int PAIR_WIDTH = $clog2(PAIRS);
  localparam int ROW_WIDTH = BANK_ADDRESS_WIDTH - PAIR_WIDTH;
  localparam int BANK_SELECT_WIDTH = $clog2(BANKS);

  // tile position
  logic                  bin_odd;
  logic [PAIR_WIDTH-1:0] pair_count;
  logic                  write_half;
  logic                  tile_first;

  // entry events
  logic channel_first;
  logic tile_restart;
  logic entry_odd;
  logic bin_done;
  logic tile_done;

  assign channel_first = in_valid && in_channel == '0;
  assign tile_restart = channel_first && in_first_of_frame;
  assign entry_odd = bin_odd && !tile_restart;
  assign bin_done = in_valid && in_channel == $clog2(CHANNELS)'(CHANNELS - 1);
  assign tile_done = bin_done && bin_odd && pair_count == PAIR_WIDTH'(PAIRS - 1);

  // A frame mark on channel 0 starts the tile again in the same half and
  // drops the partial tile, which is then never reported full.
  always_ff @(posedge clk) begin
    if (reset) begin
      bin_odd <= 1'b0;
      pair_count <= '0;
      write_half <= 1'b0;
      tile_first <= 1'b0;
    end else begin
      if (tile_restart) begin
        bin_odd <= 1'b0;
        pair_count <= '0;
      end else if (bin_done) begin
        bin_odd <= !bin_odd;
        pair_count <= pair_count + PAIR_WIDTH'(bin_odd);
      end
      if (tile_done) begin
        write_half <= !write_half;
      end
      if (tile_restart) begin
        tile_first <= 1'b1;
      end else if (channel_first && !bin_odd && pair_count == '0) begin
        tile_first <= 1'b0;
      end
    end
  end

  // Hold the even bin's entries. Each channel is written on its own gated
  // clock. Channel 0 is at the top of the packed array, as in the flat
  // register names of the netlist.
  /* verilator lint_off MULTIDRIVEN */
  logic [0:CHANNELS-1][ENTRY_WIDTH-1:0] pairing;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_pairing
    logic pairing_clk;

    clock_gate u_pairing_gate (
      .clk        (clk),
      .enable     (in_valid && !entry_odd && int'(in_channel) == channel),
      .test_enable(scan_en),
      .gated_clk  (pairing_clk)
    );

    always_ff @(posedge pairing_clk) begin
      pairing[channel] <= in_data;
    end
  end

  // select bank accesses
  logic [BANK_SELECT_WIDTH-1:0]  write_position;
  logic [ROW_WIDTH-1:0]          write_row;
  logic [BANK_ADDRESS_WIDTH-1:0] write_address;
  logic [2*BANKS-1:0]            write_select;
  logic [2*BANKS-1:0]            read_select;

  assign write_position = BANK_SELECT_WIDTH'(int'(in_channel) % BANKS);
  assign write_row = ROW_WIDTH'(int'(in_channel) / BANKS);
  assign write_address = {write_row, pair_count};

  always_comb begin
    for (int bank = 0; bank < 2 * BANKS; bank++) begin
      write_select[bank] = in_valid && entry_odd && int'(write_position) == bank % BANKS
                           && int'(write_half) == bank / BANKS;
      read_select[bank] = read_request && int'(read_bank) == bank;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_chip_enable <= '0;
      bank_write_enable <= '0;
    end else begin
      bank_chip_enable <= write_select | read_select;
      bank_write_enable <= write_select;
    end
  end

  // Bank input registers. Bank position b of either half only ever pairs
  // the channels v with v mod BANKS = b, so each position has its own
  // narrow pairing select.
  for (genvar bank = 0; bank < 2 * BANKS; bank++) begin : g_bank_input
    logic                   address_clk;
    logic                   data_clk;
    logic [ENTRY_WIDTH-1:0] paired_entry;

    assign paired_entry = pairing[BANKS * int'(write_row) + bank % BANKS];

    clock_gate u_address_gate (
      .clk        (clk),
      .enable     (write_select[bank] || read_select[bank]),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (read_select[bank]) begin
        bank_address[bank] <= read_address;
      end else begin
        bank_address[bank] <= write_address;
      end
    end

    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (write_select[bank]),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      bank_write_data[bank] <= {in_data, paired_entry};
    end
  end

  // report full half
  always_ff @(posedge clk) begin
    if (reset) begin
      half_full <= '0;
      half_first_of_frame <= '0;
    end else begin
      half_full[0] <= tile_done && !write_half;
      half_full[1] <= tile_done && write_half;
      half_first_of_frame[0] <= tile_done && !write_half && tile_first;
      half_first_of_frame[1] <= tile_done && write_half && tile_first;
    end
  end

  // The reader only reads a full half and the writer only writes the other
  // one, so no bank is ever asked for both in one cycle.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((write_select & read_select) == '0)
      else $error("corner_turn_writer: write and read meet on bank mask %b", write_select & read_select);
    end
  end

endmodule
