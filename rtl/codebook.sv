// Inverse code matrix store

module codebook
  import mimo_decoder_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   ctrl_clk,
  input  logic                   core_reset,
  input  logic                   ctrl_reset,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic                   read,
  input  logic [9:0]             address,
  input  logic [31:0]            write_data,
  input  logic [3:0]             write_strobe,
  output logic                   done,
  output logic                   error,
  output logic [31:0]            read_data,

  input  logic                   decoder_read,
  input  logic [INDEX_WIDTH-1:0] decoder_index,
  output logic                   matrix_loaded,
  output logic [MATRIX_BITS-1:0] matrix,
  input  logic                   frame_active
);

  localparam int ROW_WORDS = CODEBOOK_ROW_BITS / 32;

  // split word address
  logic [INDEX_WIDTH-1:0] row;
  logic                   memory_select;
  logic [2:0]             row_word;
  logic                   last_word;

  assign row = address[9:4];
  assign memory_select = address[3];
  assign row_word = address[2:0];
  assign last_word = (row_word == 3'(ROW_WORDS - 1));

  // handshake between the clocks
  logic commit_request;
  logic read_request;
  logic request_pending;
  logic acknowledge;
  logic refused;

  assign request_pending = commit_request | read_request;

  // core reset state
  logic core_reset_seen;

  always_ff @(posedge ctrl_clk) begin
    core_reset_seen <= core_reset;
  end

  // Requests hold until the core acknowledges or is seen in reset. The acknowledge is checked first,
  // so a row that the core has taken always completes without error.
  always_ff @(posedge ctrl_clk) begin
    commit_request <= ~ctrl_reset & ~core_reset_seen & (write & last_word | commit_request & ~acknowledge);
    read_request <= ~ctrl_reset & ~core_reset_seen & (read | read_request & ~acknowledge);
    done <= ~ctrl_reset & (write & (~last_word | core_reset_seen) | read & core_reset_seen | request_pending & (acknowledge | core_reset_seen));
    error <= acknowledge ? refused : core_reset_seen;
  end

  // Each staging word has its own clock gate, so the word slices are driven from separate blocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [CODEBOOK_ROW_BITS-1:0] staging;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar word = 0; word < ROW_WORDS; word++) begin : g_staging
    logic word_clock;

    clock_gate u_gate (
      .clk        (ctrl_clk),
      .enable     (write & ~core_reset_seen & (row_word == 3'(word))),
      .test_enable(scan_en),
      .gated_clk  (word_clock)
    );

    always_ff @(posedge word_clock) begin
      for (int b = 0; b < 4; b++) begin
        if (write_strobe[b]) begin
          staging[32*word + 8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // take a request in a cycle without decoder read
  logic take;
  logic refuse;
  logic read_issued;
  logic read_returning;

  assign take = request_pending & ~acknowledge & ~read_issued & ~read_returning & ~decoder_read & ~core_reset;
  assign refuse = commit_request & frame_active;

  // The acknowledge has no reset of its own. It falls with the request, so a commit taken just
  // before a core reset is still reported as written.
  always_ff @(posedge core_clk) begin
    read_issued <= take & read_request;
    read_returning <= read_issued;
    acknowledge <= request_pending & (acknowledge | take & commit_request | read_returning);
    if (take) begin
      refused <= refuse;
    end
  end

  // register memory inputs
  logic [1:0]             memory_enable;
  logic                   memory_write;
  logic [INDEX_WIDTH-1:0] memory_address;
  logic                   decoder_issued;
  logic                   decoder_returning;

  always_ff @(posedge core_clk) begin
    for (int half = 0; half < 2; half++) begin
      memory_enable[half] <= decoder_read | take & ~refuse & (memory_select == 1'(half));
    end
    memory_write <= commit_request & ~decoder_read;
    memory_address <= decoder_read ? decoder_index : row;
    decoder_issued <= decoder_read;
    decoder_returning <= decoder_issued;
    matrix_loaded <= decoder_returning;
  end

  // memories
  logic [MATRIX_BITS-1:0] memory_data;

  for (genvar i = 0; i < 2; i++) begin : g_sram
    sram_64x256 u_sram (
      .clk         (core_clk),
      .scan_en     (scan_en),
      .chip_enable (memory_enable[i]),
      .write_enable(memory_write),
      .address     (memory_address),
      .write_data  (staging),
      .read_data   (memory_data[CODEBOOK_ROW_BITS*i +: CODEBOOK_ROW_BITS])
    );
  end

  // load read register
  logic matrix_clock;

  clock_gate u_matrix_gate (
    .clk        (core_clk),
    .enable     (decoder_returning),
    .test_enable(scan_en),
    .gated_clk  (matrix_clock)
  );

  always_ff @(posedge matrix_clock) begin
    matrix <= memory_data;
  end

  // load read response
  logic response_clock;

  clock_gate u_response_gate (
    .clk        (core_clk),
    .enable     (read_returning),
    .test_enable(scan_en),
    .gated_clk  (response_clock)
  );

  always_ff @(posedge response_clock) begin
    read_data <= memory_data[32*address[3:0] +: 32];
  end

endmodule
