// Phase and matrix index generator

module sequence_generator
  import mimo_decoder_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   restart,
  input  logic [31:0]            phase_seed,
  input  logic [31:0]            index_seed,
  input  logic                   advance,
  output logic                   ready,
  output logic [PHASE_WIDTH-1:0] phases [SYMBOLS],
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int STEP_WIDTH = $clog2(SYMBOLS);
  localparam logic [STEP_WIDTH-1:0] LAST_STEP = STEP_WIDTH'(SYMBOLS - 1);

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Step both generators in the cycle of a restart or an advance, then step
  // the phase generator once a cycle until the bin has all its phases.
  logic                                stepping;
  logic                                busy;
  logic [STEP_WIDTH-1:0]               step;
  logic [31:0]                         phase_state;
  logic [31:0]                         index_state;
  logic [0:SYMBOLS-2][PHASE_WIDTH-1:0] phase_history;

  assign stepping = restart || advance || busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      ready <= 1'b0;
      step <= '0;
    end else if (restart || advance) begin
      busy <= 1'b1;
      ready <= 1'b0;
      step <= STEP_WIDTH'(1);
    end else if (busy) begin
      busy <= step != LAST_STEP;
      ready <= step == LAST_STEP;
      step <= step + STEP_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (stepping) begin
      phase_state <= xorshift(restart ? phase_seed : phase_state);
    end
  end

  always_ff @(posedge clk) begin
    if (restart || advance) begin
      index_state <= xorshift(restart ? index_seed : index_state);
    end
  end

  // Shift the earlier phases of the bin into a history, oldest at 0. The
  // newest phase is read straight from the state.
  always_ff @(posedge clk) begin
    if (stepping) begin
      for (int s = 0; s < SYMBOLS - 2; s++) begin
        phase_history[s] <= phase_history[s+1];
      end
      phase_history[SYMBOLS-2] <= phase_state[31:32-PHASE_WIDTH];
    end
  end

  for (genvar s = 0; s < SYMBOLS - 1; s++) begin : g_phase
    assign phases[s] = phase_history[s];
  end

  assign phases[SYMBOLS-1] = phase_state[31:32-PHASE_WIDTH];

  assign index = index_state[31:32-INDEX_WIDTH];

endmodule
