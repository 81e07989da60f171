// Multiply-accumulate lane

module mac_lane
  import mimo_decoder_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        sample_valid,
  input  logic [2*SAMPLE_WIDTH-1:0]   sample,
  input  logic [1:0]                  symbol,
  input  logic                        first_of_frame,
  input  logic [SHIFT_WIDTH-1:0]      shift,
  input  logic [MATRIX_BITS-1:0]      matrix,
  output logic                        coefficient_load,
  output logic                        result_valid,
  output logic [1:0]                  result_transmitter,
  output logic [2*SAMPLE_WIDTH-1:0]   result_data,
  output logic                        result_first_of_frame,
  output logic                        result_saturated
);

  localparam int ENTRY_WIDTH = 2 * COEFFICIENT_WIDTH;
  localparam int SUM_WIDTH = COEFFICIENT_WIDTH + SAMPLE_WIDTH + 1;
  localparam int ROWS = SAMPLE_WIDTH + 1;
  localparam int FRACTION_BITS = 13;
  localparam int MAX_SHIFT = 2 ** SHIFT_WIDTH - 1;
  localparam int ROUND_POINT = FRACTION_BITS + MAX_SHIFT;
  localparam int ALIGNED_WIDTH = ACCUMULATOR_WIDTH + MAX_SHIFT;
  localparam int TRUNCATED_WIDTH = ALIGNED_WIDTH - ROUND_POINT;
  localparam logic signed [TRUNCATED_WIDTH:0] SAMPLE_MAX = 2 ** (SAMPLE_WIDTH - 1) - 1;
  localparam logic signed [TRUNCATED_WIDTH:0] SAMPLE_MIN = -(2 ** (SAMPLE_WIDTH - 1));
  localparam logic [1:0] LAST_SYMBOL = 2'(SYMBOLS - 1);
  localparam logic [1:0] LAST_TRANSMITTER = 2'(TRANSMITTERS - 1);

  // check the lane number
  if (LANE < 0 || LANE >= LANES) begin : g_lane_range
    $error("mac_lane: LANE %0d is outside 0 to %0d", LANE, LANES - 1);
  end

  // Round half to even at bit 13 + shift, then saturate. The value is first
  // shifted left by 7 - shift so that the rounding point is fixed at bit 20.
  function automatic logic [SAMPLE_WIDTH-1:0] round_accumulator(
    input logic signed [ACCUMULATOR_WIDTH-1:0] value,
    input logic [SHIFT_WIDTH-1:0]              shift_amount
  );
    logic signed [ALIGNED_WIDTH-1:0] aligned;
    logic signed [TRUNCATED_WIDTH-1:0] truncated;
    logic signed [TRUNCATED_WIDTH:0] rounded;
    logic round_up;
    aligned = ALIGNED_WIDTH'(value);
    aligned = aligned <<< (MAX_SHIFT - int'(shift_amount));
    truncated = aligned[ALIGNED_WIDTH-1:ROUND_POINT];
    round_up = aligned[ROUND_POINT-1] && (|aligned[ROUND_POINT-2:0] || truncated[0]);
    rounded = (TRUNCATED_WIDTH + 1)'(truncated) + (TRUNCATED_WIDTH + 1)'(round_up);
    if (rounded > SAMPLE_MAX) begin
      return SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end
    if (rounded < SAMPLE_MIN) begin
      return SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end
    return rounded[SAMPLE_WIDTH-1:0];
  endfunction

  // same rounding as above, true where the result saturates
  function automatic logic rounding_saturates(
    input logic signed [ACCUMULATOR_WIDTH-1:0] value,
    input logic [SHIFT_WIDTH-1:0]              shift_amount
  );
    logic signed [ALIGNED_WIDTH-1:0] aligned;
    logic signed [TRUNCATED_WIDTH-1:0] truncated;
    logic signed [TRUNCATED_WIDTH:0] rounded;
    logic round_up;
    aligned = ALIGNED_WIDTH'(value);
    aligned = aligned <<< (MAX_SHIFT - int'(shift_amount));
    truncated = aligned[ALIGNED_WIDTH-1:ROUND_POINT];
    round_up = aligned[ROUND_POINT-1] && (|aligned[ROUND_POINT-2:0] || truncated[0]);
    rounded = (TRUNCATED_WIDTH + 1)'(truncated) + (TRUNCATED_WIDTH + 1)'(round_up);
    return rounded > SAMPLE_MAX || rounded < SAMPLE_MIN;
  endfunction

  // add three words into a sum and a carry word, with a carry into bit 0
  function automatic logic [2*SUM_WIDTH-1:0] add_carry_save(
    input logic [SUM_WIDTH-1:0] first,
    input logic [SUM_WIDTH-1:0] second,
    input logic [SUM_WIDTH-1:0] third,
    input logic                 carry_in
  );
    logic [SUM_WIDTH-1:0] carry;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    carry[0] = carry_in;
    return {carry, first ^ second ^ third};
  endfunction

  // Multiply into a sum and a carry word, one row per sample bit. The sign
  // row takes the inverted coefficient, and the last row adds the one that
  // completes its negation. Every row keeps 16 bits with its sign bit
  // inverted instead of being sign-extended, and the last row also takes
  // back the 2^(row + 15) that each inversion adds. Both words are as wide
  // as the complex sum, because only their sum is exact.
  function automatic logic [2*SUM_WIDTH-1:0] multiply_carry_save(
    input logic [COEFFICIENT_WIDTH-1:0] coefficient,
    input logic [SAMPLE_WIDTH-1:0]      multiplier
  );
    logic [SUM_WIDTH-1:0]         rows [ROWS];
    logic [COEFFICIENT_WIDTH-1:0] partial;
    logic [SUM_WIDTH-1:0]         offset;
    int count;
    int kept;
    offset = '0;
    for (int row = 0; row < SAMPLE_WIDTH; row++) begin
      if (row == SAMPLE_WIDTH - 1) begin
        partial = multiplier[row] ? ~coefficient : '0;
      end else begin
        partial = multiplier[row] ? coefficient : '0;
      end
      partial[COEFFICIENT_WIDTH-1] = !partial[COEFFICIENT_WIDTH-1];
      rows[row] = SUM_WIDTH'(partial) << row;
      offset -= SUM_WIDTH'(1) << (row + COEFFICIENT_WIDTH - 1);
    end
    rows[SAMPLE_WIDTH] = offset + (SUM_WIDTH'(multiplier[SAMPLE_WIDTH-1]) << (SAMPLE_WIDTH - 1));

    // compress three rows into two until two are left
    count = ROWS;
    while (count > 2) begin
      kept = 0;
      for (int row = 0; row + 2 < count; row += 3) begin
        {rows[kept+1], rows[kept]} = add_carry_save(rows[row], rows[row+1], rows[row+2], 1'b0);
        kept += 2;
      end
      for (int row = count - count % 3; row < count; row++) begin
        rows[kept] = rows[row];
        kept += 1;
      end
      count = kept;
    end
    return {rows[1], rows[0]};
  endfunction

  // capture the sample
  logic                      sample_clk;
  logic [2*SAMPLE_WIDTH-1:0] held_sample;
  logic [1:0]                held_symbol;

  clock_gate u_sample_gate (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    held_sample <= sample;
    held_symbol <= symbol;
  end

  // Load the coefficients straight from the matrix bus, without logic in
  // between, because the word must reach every lane in one cycle. The bin's
  // shift and frame mark are latched with them.
  logic                   coefficient_clk;
  logic [MATRIX_BITS-1:0] coefficients;
  logic [SHIFT_WIDTH-1:0] bin_shift;
  logic                   bin_first_of_frame;

  assign coefficient_load = sample_valid && symbol == 2'd0;

  clock_gate u_coefficient_gate (
    .clk        (clk),
    .enable     (coefficient_load),
    .test_enable(scan_en),
    .gated_clk  (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficients <= matrix;
    bin_shift <= shift;
    bin_first_of_frame <= first_of_frame;
  end

  // issue one operation per transmitter
  logic       issue_valid;
  logic [1:0] issue_transmitter;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_transmitter <= 2'd0;
    end else if (sample_valid) begin
      issue_valid <= 1'b1;
      issue_transmitter <= 2'd0;
    end else if (issue_valid) begin
      issue_valid <= issue_transmitter != LAST_TRANSMITTER;
      issue_transmitter <= issue_transmitter + 2'd1;
    end
  end

  // select the operand
  logic                      operand_clk;
  logic                      operand_valid;
  logic [3:0]                operand_entry;
  logic [ENTRY_WIDTH-1:0]    operand_coefficient;
  logic [2*SAMPLE_WIDTH-1:0] operand_sample;
  logic [1:0]                operand_transmitter;
  logic                      operand_load;
  logic                      operand_last;
  logic [SHIFT_WIDTH-1:0]    operand_shift;
  logic                      operand_first_of_frame;

  // entry 4t + s
  assign operand_entry = {issue_transmitter, held_symbol};

  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (issue_valid),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_coefficient <= coefficients[ENTRY_WIDTH*operand_entry +: ENTRY_WIDTH];
    operand_sample <= held_sample;
    operand_transmitter <= issue_transmitter;
    operand_load <= held_symbol == 2'd0;
    operand_last <= held_symbol == LAST_SYMBOL;
    operand_shift <= bin_shift;
    operand_first_of_frame <= bin_first_of_frame;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  // Multiply without the final add, because a whole 16x16 product with its
  // carry-propagate add does not fit in one cycle at the slow corner. Names
  // give the coefficient part first and the sample part second.
  logic                                product_clk;
  logic                                product_valid;
  logic [COEFFICIENT_WIDTH-1:0]        coefficient_i;
  logic [COEFFICIENT_WIDTH-1:0]        coefficient_q;
  logic [SAMPLE_WIDTH-1:0]             sample_i;
  logic [SAMPLE_WIDTH-1:0]             sample_q;
  logic [SUM_WIDTH-1:0]                product_ii_sum;
  logic [SUM_WIDTH-1:0]                product_ii_carry;
  logic [SUM_WIDTH-1:0]                product_qq_sum;
  logic [SUM_WIDTH-1:0]                product_qq_carry;
  logic [SUM_WIDTH-1:0]                product_iq_sum;
  logic [SUM_WIDTH-1:0]                product_iq_carry;
  logic [SUM_WIDTH-1:0]                product_qi_sum;
  logic [SUM_WIDTH-1:0]                product_qi_carry;
  logic [1:0]                          product_transmitter;
  logic                                product_load;
  logic                                product_last;
  logic [SHIFT_WIDTH-1:0]              product_shift;
  logic                                product_first_of_frame;

  assign coefficient_i = operand_coefficient[COEFFICIENT_WIDTH-1:0];
  assign coefficient_q = operand_coefficient[ENTRY_WIDTH-1:COEFFICIENT_WIDTH];
  assign sample_i = operand_sample[SAMPLE_WIDTH-1:0];
  assign sample_q = operand_sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (operand_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    {product_ii_carry, product_ii_sum} <= multiply_carry_save(coefficient_i, sample_i);
    {product_qq_carry, product_qq_sum} <= multiply_carry_save(coefficient_q, sample_q);
    {product_iq_carry, product_iq_sum} <= multiply_carry_save(coefficient_i, sample_q);
    {product_qi_carry, product_qi_sum} <= multiply_carry_save(coefficient_q, sample_i);
    product_transmitter <= operand_transmitter;
    product_load <= operand_load;
    product_last <= operand_last;
    product_shift <= operand_shift;
    product_first_of_frame <= operand_first_of_frame;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  // Add the complex parts. The four product words of each part are first
  // compressed to two, so that a single two-word add remains. The qq words
  // are subtracted by inverting them, and the two ones that this needs go
  // into the free lowest bits of the carry words.
  logic                          sum_clk;
  logic                          sum_valid;
  logic [SUM_WIDTH-1:0]          partial_i_sum;
  logic [SUM_WIDTH-1:0]          partial_i_carry;
  logic [SUM_WIDTH-1:0]          partial_q_sum;
  logic [SUM_WIDTH-1:0]          partial_q_carry;
  logic [SUM_WIDTH-1:0]          compressed_i_sum;
  logic [SUM_WIDTH-1:0]          compressed_i_carry;
  logic [SUM_WIDTH-1:0]          compressed_q_sum;
  logic [SUM_WIDTH-1:0]          compressed_q_carry;
  logic signed [SUM_WIDTH-1:0]   sum_i;
  logic signed [SUM_WIDTH-1:0]   sum_q;
  logic [TRANSMITTERS-1:0]       sum_select;
  logic [1:0]                    sum_transmitter;
  logic                          sum_last;
  logic [SHIFT_WIDTH-1:0]        sum_shift;
  logic                          sum_first_of_frame;

  always_comb begin
    {partial_i_carry, partial_i_sum} = add_carry_save(product_ii_sum, product_ii_carry, ~product_qq_sum, 1'b1);
    {compressed_i_carry, compressed_i_sum} = add_carry_save(partial_i_sum, partial_i_carry, ~product_qq_carry, 1'b1);
    {partial_q_carry, partial_q_sum} = add_carry_save(product_iq_sum, product_iq_carry, product_qi_sum, 1'b0);
    {compressed_q_carry, compressed_q_sum} = add_carry_save(partial_q_sum, partial_q_carry, product_qi_carry, 1'b0);
  end

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  // Decode the accumulator to add here, one-hot and empty for symbol 0, so
  // that the accumulate stage selects with a single AND-OR level.
  always_ff @(posedge sum_clk) begin
    sum_i <= compressed_i_sum + compressed_i_carry;
    sum_q <= compressed_q_sum + compressed_q_carry;
    for (int t = 0; t < TRANSMITTERS; t++) begin
      sum_select[t] <= !product_load && product_transmitter == 2'(t);
    end
    sum_transmitter <= product_transmitter;
    sum_last <= product_last;
    sum_shift <= product_shift;
    sum_first_of_frame <= product_first_of_frame;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  // Share one adder between the four accumulators. Symbol 0 selects no
  // accumulator, so it loads the sum.
  /* verilator lint_off MULTIDRIVEN */
  // Each accumulator pair is written on its own gated clock. The arrays are
  // packed with accumulator 0 at the top, so that the flops keep the flat bit
  // names that the bit-slice script indexes.
  logic [0:TRANSMITTERS-1][ACCUMULATOR_WIDTH-1:0] accumulator_i;
  logic [0:TRANSMITTERS-1][ACCUMULATOR_WIDTH-1:0] accumulator_q;
  /* verilator lint_on MULTIDRIVEN */
  logic signed [ACCUMULATOR_WIDTH-1:0] addend_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] addend_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulated_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulated_q;

  always_comb begin
    addend_i = '0;
    addend_q = '0;
    for (int t = 0; t < TRANSMITTERS; t++) begin
      addend_i |= sum_select[t] ? accumulator_i[t] : '0;
      addend_q |= sum_select[t] ? accumulator_q[t] : '0;
    end
    accumulated_i = addend_i + ACCUMULATOR_WIDTH'(sum_i);
    accumulated_q = addend_q + ACCUMULATOR_WIDTH'(sum_q);
  end

  for (genvar t = 0; t < TRANSMITTERS; t++) begin : g_accumulator
    logic accumulator_clk;

    clock_gate u_accumulator_gate (
      .clk        (clk),
      .enable     (sum_valid && sum_transmitter == 2'(t)),
      .test_enable(scan_en),
      .gated_clk  (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      accumulator_i[t] <= accumulated_i;
      accumulator_q[t] <= accumulated_q;
    end
  end

  // Carry the bin's shift and frame mark along with its last symbol, because
  // the next bin may already have replaced the latched copies.
  logic                   round_clk;
  logic                   round_request;
  logic                   round_valid;
  logic [1:0]             round_transmitter;
  logic [SHIFT_WIDTH-1:0] round_shift;
  logic                   round_first_of_frame;

  assign round_request = sum_valid && sum_last;

  clock_gate u_round_gate (
    .clk        (clk),
    .enable     (round_request),
    .test_enable(scan_en),
    .gated_clk  (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_transmitter <= sum_transmitter;
    round_shift <= sum_shift;
    round_first_of_frame <= sum_first_of_frame;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= round_request;
    end
  end

  // round and saturate
  logic result_clk;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (round_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data[SAMPLE_WIDTH-1:0] <= round_accumulator(accumulator_i[round_transmitter], round_shift);
    result_data[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH] <= round_accumulator(accumulator_q[round_transmitter], round_shift);
    result_transmitter <= round_transmitter;
    result_first_of_frame <= round_first_of_frame;
    result_saturated <= rounding_saturates(accumulator_i[round_transmitter], round_shift)
                        || rounding_saturates(accumulator_q[round_transmitter], round_shift);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= round_valid;
    end
  end

endmodule
