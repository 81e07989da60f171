// MIMO decoder parameters

package mimo_decoder_pkg;

  // receive channels per decoder, 2 to 4
  localparam int LANES = 2;

  localparam int TRANSMITTERS = 4;
  localparam int SYMBOLS = 4;
  localparam int CHANNELS = TRANSMITTERS * LANES;
  localparam int BIN_CYCLES = 16;
  localparam int TILE_BINS = 128;

  // arithmetic widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int PHASE_WIDTH = 10;
  localparam int PHASOR_WIDTH = 12;
  localparam int COEFFICIENT_WIDTH = 16;
  localparam int ACCUMULATOR_WIDTH = 36;
  localparam int INDEX_WIDTH = 6;
  localparam int SHIFT_WIDTH = 3;

  // codebook and corner-turn geometry
  localparam int MATRIX_BITS = TRANSMITTERS * SYMBOLS * 2 * COEFFICIENT_WIDTH;
  localparam int CODEBOOK_ROW_BITS = MATRIX_BITS / 2;
  localparam int BANKS = 4;
  localparam int BANK_ADDRESS_WIDTH = 8;
  localparam int BANK_WIDTH = 64;

  // scan
  localparam int SCAN_CHAINS = 8;

endpackage
