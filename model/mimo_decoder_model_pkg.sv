// MIMO decoder reference model

package mimo_decoder_model_pkg;

  // register map
  localparam logic [12:0] ADDRESS_ID = 13'h000;
  localparam logic [12:0] ADDRESS_CONTROL = 13'h004;
  localparam logic [12:0] ADDRESS_TILES = 13'h008;
  localparam logic [12:0] ADDRESS_PHASE_SEED = 13'h00C;
  localparam logic [12:0] ADDRESS_INDEX_SEED = 13'h010;
  localparam logic [12:0] ADDRESS_STATUS = 13'h014;
  localparam logic [12:0] ADDRESS_RESTART_COUNT = 13'h018;
  localparam logic [12:0] ADDRESS_FRAME_COUNT = 13'h01C;
  localparam logic [12:0] ADDRESS_CODEBOOK = 13'h1000;

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  localparam int STATUS_FRAME_ACTIVE = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_RESTART = 8;
  localparam int STATUS_TLAST_ERROR = 9;

  localparam int MODEL_SYMBOLS = 4;
  localparam int MODEL_TRANSMITTERS = 4;
  localparam int MODEL_MAX_CHANNELS = 16;
  localparam int MODEL_TILE_BINS = 128;
  localparam int MODEL_PAIRS = MODEL_TILE_BINS / 2;
  localparam real MODEL_PI = 3.14159265358979323846;

  // results of one accepted sample
  localparam int SAMPLE_OUTSIDE_FRAME = 1;
  localparam int SAMPLE_TLAST_ERROR = 2;
  localparam int SAMPLE_BIN_DONE = 4;
  localparam int SAMPLE_TILE_DONE = 8;
  localparam int SAMPLE_FRAME_DONE = 16;
  localparam int SAMPLE_RESTARTED = 32;
  localparam int SAMPLE_UNKNOWN_MATRIX = 64;

  // results of a strobe
  localparam int STROBE_IGNORED = 0;
  localparam int STROBE_STARTED = 1;
  localparam int STROBE_EARLY_AT_ONCE = 2;
  localparam int STROBE_EARLY_PENDING = 3;

  typedef struct {
    logic [31:0] phase_state;
    logic [31:0] index_state;
  } generator_t;

  typedef struct {
    int shift;
    int tiles;
    logic [31:0] phase_seed;
    logic [31:0] index_seed;
  } frame_settings_t;

  typedef struct {
    logic [63:0] data;
    bit last;
    bit user;
    int frame;
    int tile;
    int word;
  } output_word_t;

  // Sequence generator

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic void generator_next_bin(inout generator_t generator,
                                             output logic [9:0] phase [MODEL_SYMBOLS],
                                             output logic [5:0] index);
    for (int s = 0; s < MODEL_SYMBOLS; s++) begin
      generator.phase_state = xorshift32(generator.phase_state);
      phase[s] = generator.phase_state[31:22];
    end
    generator.index_state = xorshift32(generator.index_state);
    index = generator.index_state[31:26];
  endfunction

  // Sine table

  function automatic int quarter_wave(int k);
    return int'(2047.0 * $cos(MODEL_PI * real'(k) / 512.0));
  endfunction

  function automatic void phasor(input logic [9:0] phase, output longint cosine, output longint sine);
    int m;
    m = int'(phase[7:0]);
    case (phase[9:8])
      2'd0: begin
        cosine = quarter_wave(m);
        sine = quarter_wave(256 - m);
      end
      2'd1: begin
        cosine = -quarter_wave(256 - m);
        sine = quarter_wave(m);
      end
      2'd2: begin
        cosine = -quarter_wave(m);
        sine = -quarter_wave(256 - m);
      end
      default: begin
        cosine = quarter_wave(256 - m);
        sine = -quarter_wave(m);
      end
    endcase
  endfunction

  // Rounding

  function automatic longint rhe(longint value, int shift);
    longint floor_value;
    longint remainder;
    longint half;
    if (shift == 0) return value;
    floor_value = value >>> shift;
    remainder = value - (floor_value <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && floor_value[0])) floor_value = floor_value + 1;
    return floor_value;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint real_part(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint imaginary_part(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] complex_word(longint i, longint q);
    logic [63:0] i_bits;
    logic [63:0] q_bits;
    i_bits = i;
    q_bits = q;
    return {q_bits[15:0], i_bits[15:0]};
  endfunction

  // Base-symbol removal

  function automatic logic [31:0] remove_phasor(logic [31:0] sample, logic [9:0] phase);
    longint cosine;
    longint sine;
    longint yi;
    longint yq;
    longint ri;
    longint rq;
    phasor(phase, cosine, sine);
    yi = real_part(sample);
    yq = imaginary_part(sample);
    ri = yi * cosine + yq * sine;
    rq = yq * cosine - yi * sine;
    return complex_word(sat16(rhe(ri, 11)), sat16(rhe(rq, 11)));
  endfunction

  // Decode of one bin

  // Sample k = lanes * s + r, matrix entry 4t + s, result v = lanes * t + r.
  function automatic void decode_bin(input logic [31:0] samples [MODEL_MAX_CHANNELS],
                                     input logic [9:0] phase [MODEL_SYMBOLS],
                                     input logic [31:0] matrix [MODEL_MAX_CHANNELS],
                                     input int shift,
                                     input int lanes,
                                     output logic [31:0] results [MODEL_MAX_CHANNELS]);
    logic [31:0] rotated [MODEL_MAX_CHANNELS];
    longint accumulator_i;
    longint accumulator_q;
    longint ci;
    longint cq;
    longint yi;
    longint yq;

    for (int k = 0; k < MODEL_MAX_CHANNELS; k++) begin
      rotated[k] = '0;
      results[k] = '0;
    end

    for (int k = 0; k < MODEL_SYMBOLS * lanes; k++) begin
      rotated[k] = remove_phasor(samples[k], phase[k / lanes]);
    end

    for (int r = 0; r < lanes; r++) begin
      for (int t = 0; t < MODEL_TRANSMITTERS; t++) begin
        accumulator_i = 0;
        accumulator_q = 0;
        for (int s = 0; s < MODEL_SYMBOLS; s++) begin
          ci = real_part(matrix[4 * t + s]);
          cq = imaginary_part(matrix[4 * t + s]);
          yi = real_part(rotated[lanes * s + r]);
          yq = imaginary_part(rotated[lanes * s + r]);
          accumulator_i = accumulator_i + ci * yi - cq * yq;
          accumulator_q = accumulator_q + ci * yq + cq * yi;
        end
        results[lanes * t + r] = complex_word(sat16(rhe(accumulator_i, 13 + shift)),
                                              sat16(rhe(accumulator_q, 13 + shift)));
      end
    end
  endfunction

  // Corner-turn word order

  function automatic int tile_words(int lanes);
    return MODEL_PAIRS * MODEL_TRANSMITTERS * lanes;
  endfunction

  function automatic int word_channel(int word);
    return word / MODEL_PAIRS;
  endfunction

  function automatic int word_pair(int word);
    return word % MODEL_PAIRS;
  endfunction

  // Codebook addressing

  function automatic logic [12:0] codebook_address(int matrix, int t, int s);
    return ADDRESS_CODEBOOK + 13'(4 * (16 * matrix + 4 * t + s));
  endfunction

  function automatic bit is_codebook(logic [12:0] address);
    return address[12];
  endfunction

  // locate SRAM t div 2, row m, word 4 (t mod 2) + s
  function automatic void codebook_location(input logic [12:0] address, output int sram,
                                            output int row, output int word);
    int entry;
    int t;
    int s;
    entry = int'(address[11:2]);
    row = entry / 16;
    t = (entry / 4) % 4;
    s = entry % 4;
    sram = t / 2;
    word = 4 * (t % 2) + s;
  endfunction

  function automatic logic [31:0] id_value(int lanes);
    return {16'h4D44, 8'd1, 8'(lanes)};
  endfunction

  // Codebook contents

  class codebook_model;

    logic [31:0] rows [2][64][8];
    bit row_known [2][64][8];
    logic [31:0] staging [8];
    logic [3:0] staging_known [8];

    function new();
      for (int sram = 0; sram < 2; sram++) begin
        for (int row = 0; row < 64; row++) begin
          for (int word = 0; word < 8; word++) begin
            rows[sram][row][word] = '0;
            row_known[sram][row][word] = 0;
          end
        end
      end
      forget_staging();
    endfunction

    // Drop the staging register after a control reset or a commit that a core reset refused, because its
    // content is undefined then.
    function void forget_staging();
      for (int word = 0; word < 8; word++) begin
        staging[word] = '0;
        staging_known[word] = '0;
      end
    endfunction

    // stage one word without a commit
    function void stage(logic [12:0] address, logic [31:0] data, logic [3:0] strobe);
      int sram;
      int row;
      int word;
      codebook_location(address, sram, row, word);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          staging[word][8 * b +: 8] = data[8 * b +: 8];
          staging_known[word][b] = 1'b1;
        end
      end
    endfunction

    function void write(logic [12:0] address, logic [31:0] data, logic [3:0] strobe);
      int sram;
      int row;
      int word;
      codebook_location(address, sram, row, word);
      stage(address, data, strobe);
      if (word == 7) begin
        for (int p = 0; p < 8; p++) begin
          rows[sram][row][p] = staging[p];
          row_known[sram][row][p] = &staging_known[p];
        end
      end
    endfunction

    function bit read(input logic [12:0] address, output logic [31:0] data);
      int sram;
      int row;
      int word;
      codebook_location(address, sram, row, word);
      data = rows[sram][row][word];
      return row_known[sram][row][word];
    endfunction

    function bit matrix(input int index, output logic [31:0] entries [MODEL_MAX_CHANNELS]);
      bit known;
      known = 1;
      for (int t = 0; t < MODEL_TRANSMITTERS; t++) begin
        for (int s = 0; s < MODEL_SYMBOLS; s++) begin
          entries[4 * t + s] = rows[t / 2][index][4 * (t % 2) + s];
          known = known & row_known[t / 2][index][4 * (t % 2) + s];
        end
      end
      return known;
    endfunction

    function void set_word(logic [12:0] address, logic [31:0] data);
      int sram;
      int row;
      int word;
      codebook_location(address, sram, row, word);
      rows[sram][row][word] = data;
      row_known[sram][row][word] = 1;
    endfunction

    function void set_row(int sram, int row, logic [31:0] words [8]);
      for (int p = 0; p < 8; p++) begin
        rows[sram][row][p] = words[p];
        row_known[sram][row][p] = 1;
      end
    endfunction

  endclass

  // Frames, bins and tiles as seen at the sample input

  class stream_model;

    int lanes;
    codebook_model codebook;

    bit frame_open;
    bit strobe_pending;
    frame_settings_t settings;
    frame_settings_t pending_settings;
    generator_t generator;
    int frame_number;
    int bins_accepted;
    int sample_count;
    logic [31:0] bin_samples [MODEL_MAX_CHANNELS];
    logic [31:0] tile_results [MODEL_TILE_BINS][MODEL_MAX_CHANNELS];

    bit restart_sticky;
    bit tlast_error_sticky;
    int restart_count;
    int frame_count;

    output_word_t expected [$];

    function new(int lanes, codebook_model codebook);
      this.lanes = lanes;
      this.codebook = codebook;
      frame_number = 0;
      reset();
    endfunction

    // Core reset
    function void reset();
      frame_open = 0;
      strobe_pending = 0;
      bins_accepted = 0;
      sample_count = 0;
      restart_sticky = 0;
      tlast_error_sticky = 0;
      restart_count = 0;
      frame_count = 0;
      settings = '{shift: 0, tiles: 0, phase_seed: '0, index_seed: '0};
      pending_settings = settings;
      generator = '{phase_state: '0, index_state: '0};
      expected.delete();
    endfunction

    function int bin_samples_count();
      return MODEL_SYMBOLS * lanes;
    endfunction

    function bit in_frame();
      return frame_open || strobe_pending;
    endfunction

    function bit tile_in_progress();
      return frame_open && (sample_count != 0 || bins_accepted % MODEL_TILE_BINS != 0);
    endfunction

    function int tile_index();
      return bins_accepted / MODEL_TILE_BINS;
    endfunction

    function logic [31:0] status(bit core_reset);
      logic [31:0] value;
      value = '0;
      value[STATUS_FRAME_ACTIVE] = in_frame();
      value[STATUS_CORE_RESET] = core_reset;
      value[STATUS_RESTART] = restart_sticky;
      value[STATUS_TLAST_ERROR] = tlast_error_sticky;
      return value;
    endfunction

    function void clear_sticky(logic [31:0] mask);
      if (mask[STATUS_RESTART]) restart_sticky = 0;
      if (mask[STATUS_TLAST_ERROR]) tlast_error_sticky = 0;
    endfunction

    function void start_frame(frame_settings_t new_settings);
      settings = new_settings;
      generator.phase_state = new_settings.phase_seed;
      generator.index_state = new_settings.index_seed;
      frame_number = frame_number + 1;
      bins_accepted = 0;
      sample_count = 0;
      strobe_pending = 0;
      frame_open = new_settings.tiles != 0;
    endfunction

    // Call at the edge after the one that samples the strobe, once that edge's sample has been taken. A bin
    // with a sample by then finishes in the current frame.
    function int strobe(frame_settings_t new_settings, bit enable);
      if (!enable) return STROBE_IGNORED;
      frame_count = (frame_count + 1) % 65536;
      if (!frame_open) begin
        start_frame(new_settings);
        return STROBE_STARTED;
      end
      restart_sticky = 1;
      restart_count = (restart_count + 1) % 65536;
      if (sample_count == 0) begin
        start_frame(new_settings);
        return STROBE_EARLY_AT_ONCE;
      end
      strobe_pending = 1;
      pending_settings = new_settings;
      return STROBE_EARLY_PENDING;
    endfunction

    function void push_tile(int tile);
      output_word_t word;
      int v;
      int k;
      for (int w = 0; w < tile_words(lanes); w++) begin
        v = word_channel(w);
        k = word_pair(w);
        word.data = {tile_results[2 * k + 1][v], tile_results[2 * k][v]};
        word.last = k == MODEL_PAIRS - 1;
        word.user = tile == 0 && w == 0;
        word.frame = frame_number;
        word.tile = tile;
        word.word = w;
        expected.push_back(word);
      end
    endfunction

    function int decode(int bin);
      logic [9:0] phase [MODEL_SYMBOLS];
      logic [5:0] index;
      logic [31:0] entries [MODEL_MAX_CHANNELS];
      logic [31:0] results [MODEL_MAX_CHANNELS];
      int flags;
      flags = 0;
      generator_next_bin(generator, phase, index);
      if (!codebook.matrix(int'(index), entries)) flags = SAMPLE_UNKNOWN_MATRIX;
      decode_bin(bin_samples, phase, entries, settings.shift, lanes, results);
      for (int v = 0; v < MODEL_MAX_CHANNELS; v++) tile_results[bin][v] = results[v];
      return flags;
    endfunction

    function int accept_sample(logic [31:0] data, bit tlast);
      int flags;
      if (!frame_open) return SAMPLE_OUTSIDE_FRAME;
      flags = 0;
      if (tlast != (sample_count == bin_samples_count() - 1)) begin
        tlast_error_sticky = 1;
        flags = flags | SAMPLE_TLAST_ERROR;
      end
      bin_samples[sample_count] = data;
      sample_count = sample_count + 1;
      if (sample_count < bin_samples_count()) return flags;

      // decode a complete bin
      sample_count = 0;
      flags = flags | SAMPLE_BIN_DONE | decode(bins_accepted % MODEL_TILE_BINS);
      bins_accepted = bins_accepted + 1;
      if (bins_accepted % MODEL_TILE_BINS == 0) begin
        push_tile(bins_accepted / MODEL_TILE_BINS - 1);
        flags = flags | SAMPLE_TILE_DONE;
      end
      if (bins_accepted == MODEL_TILE_BINS * settings.tiles) begin
        frame_open = 0;
        flags = flags | SAMPLE_FRAME_DONE;
      end
      if (strobe_pending) begin
        start_frame(pending_settings);
        flags = flags | SAMPLE_RESTARTED;
      end
      return flags;
    endfunction

  endclass

  // Control registers

  class register_model;

    int lanes;
    stream_model stream;
    codebook_model codebook;

    bit enable;
    logic [2:0] shift;
    logic [7:0] tiles;
    logic [31:0] phase_seed;
    logic [31:0] index_seed;

    function new(int lanes, stream_model stream, codebook_model codebook);
      this.lanes = lanes;
      this.stream = stream;
      this.codebook = codebook;
      reset();
    endfunction

    // Control reset
    function void reset();
      enable = 0;
      shift = '0;
      tiles = 8'd1;
      phase_seed = '0;
      index_seed = '0;
    endfunction

    function frame_settings_t frame_settings();
      frame_settings_t value;
      value.shift = int'(shift);
      value.tiles = int'(tiles);
      value.phase_seed = phase_seed;
      value.index_seed = index_seed;
      return value;
    endfunction

    // Address bits 1 and 0 are ignored.
    function logic [12:0] word_address(logic [12:0] address);
      return {address[12:2], 2'b00};
    endfunction

    function bit mapped(logic [12:0] address);
      return is_codebook(address) || word_address(address) <= ADDRESS_FRAME_COUNT;
    endfunction

    function bit codebook_write_allowed();
      return !stream.in_frame() && !enable;
    endfunction

    function logic [1:0] write_response(logic [12:0] address);
      if (!mapped(address)) return RESPONSE_SLVERR;
      if (is_codebook(address) && !codebook_write_allowed()) return RESPONSE_SLVERR;
      return RESPONSE_OKAY;
    endfunction

    // Apply a write that was answered OKAY, byte by byte under its strobes.
    function void write(logic [12:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      if (is_codebook(address)) begin
        codebook.write(address, data, strobe);
        return;
      end
      for (int b = 0; b < 4; b++) mask[8 * b +: 8] = {8{strobe[b]}};
      case (word_address(address))
        ADDRESS_CONTROL: begin
          if (strobe[0]) enable = data[0];
          if (strobe[1]) shift = data[10:8];
        end
        ADDRESS_TILES: if (strobe[0]) tiles = data[7:0];
        ADDRESS_PHASE_SEED: phase_seed = (phase_seed & ~mask) | (data & mask);
        ADDRESS_INDEX_SEED: index_seed = (index_seed & ~mask) | (data & mask);
        ADDRESS_STATUS: stream.clear_sticky(data & mask);
        default: ;
      endcase
    endfunction

    // Give the expected read, and return 0 where the data is not known.
    function bit read(input logic [12:0] address, input bit core_reset, output logic [1:0] response,
                      output logic [31:0] data);
      response = RESPONSE_OKAY;
      data = '0;
      if (!mapped(address)) begin
        response = RESPONSE_SLVERR;
        return 1;
      end
      if (is_codebook(address)) return codebook.read(address, data);
      case (word_address(address))
        ADDRESS_ID: data = id_value(lanes);
        ADDRESS_CONTROL: data = {21'd0, shift, 7'd0, enable};
        ADDRESS_TILES: data = {24'd0, tiles};
        ADDRESS_PHASE_SEED: data = phase_seed;
        ADDRESS_INDEX_SEED: data = index_seed;
        ADDRESS_STATUS: data = stream.status(core_reset);
        ADDRESS_RESTART_COUNT: data = 32'(stream.restart_count);
        ADDRESS_FRAME_COUNT: data = 32'(stream.frame_count);
        default: ;
      endcase
      return 1;
    endfunction

  endclass

endpackage
