// Phasor rotator

module phasor_rotator
  import mimo_decoder_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] in_sample,
  input  logic [PHASE_WIDTH-1:0]    in_phase,
  input  logic [TAG_WIDTH-1:0]      in_tag,
  output logic                      out_valid,
  output logic [2*SAMPLE_WIDTH-1:0] out_sample,
  output logic [TAG_WIDTH-1:0]      out_tag
);

  localparam int ROTATED_WIDTH = SAMPLE_WIDTH + PHASOR_WIDTH + 1;
  localparam int ROWS = PHASOR_WIDTH + 1;
  localparam int FRACTION_BITS = PHASOR_WIDTH - 1;
  localparam int TRUNCATED_WIDTH = ROTATED_WIDTH - FRACTION_BITS;
  localparam logic signed [TRUNCATED_WIDTH:0] SAMPLE_MAX = 2 ** (SAMPLE_WIDTH - 1) - 1;
  localparam logic signed [TRUNCATED_WIDTH:0] SAMPLE_MIN = -(2 ** (SAMPLE_WIDTH - 1));

  // round half to even at bit 11, then saturate
  function automatic logic [SAMPLE_WIDTH-1:0] round_rotated(input logic signed [ROTATED_WIDTH-1:0] value);
    logic signed [TRUNCATED_WIDTH-1:0] truncated;
    logic signed [TRUNCATED_WIDTH:0] rounded;
    logic round_up;
    truncated = value[ROTATED_WIDTH-1:FRACTION_BITS];
    round_up = value[FRACTION_BITS-1] && (|value[FRACTION_BITS-2:0] || truncated[0]);
    rounded = (TRUNCATED_WIDTH + 1)'(truncated) + (TRUNCATED_WIDTH + 1)'(round_up);
    if (rounded > SAMPLE_MAX) begin
      return SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end
    if (rounded < SAMPLE_MIN) begin
      return SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end
    return rounded[SAMPLE_WIDTH-1:0];
  endfunction

  // add three words into a sum and a carry word, with a carry into bit 0
  function automatic logic [2*ROTATED_WIDTH-1:0] add_carry_save(
    input logic [ROTATED_WIDTH-1:0] first,
    input logic [ROTATED_WIDTH-1:0] second,
    input logic [ROTATED_WIDTH-1:0] third,
    input logic                     carry_in
  );
    logic [ROTATED_WIDTH-1:0] carry;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    carry[0] = carry_in;
    return {carry, first ^ second ^ third};
  endfunction

  // Multiply into a sum and a carry word, one row per phasor bit. The sign
  // row takes the inverted sample, and the last row adds the one that
  // completes its negation. Every row keeps 16 bits with its sign bit
  // inverted instead of being sign-extended, and the last row also takes
  // back the 2^(row + 15) that each inversion adds. Both words are as wide
  // as the rotated sum, because only their sum is exact.
  function automatic logic [2*ROTATED_WIDTH-1:0] multiply_carry_save(
    input logic [SAMPLE_WIDTH-1:0] multiplicand,
    input logic [PHASOR_WIDTH-1:0] multiplier
  );
    logic [ROTATED_WIDTH-1:0] rows [ROWS];
    logic [SAMPLE_WIDTH-1:0]  partial;
    logic [ROTATED_WIDTH-1:0] offset;
    int count;
    int kept;
    offset = '0;
    for (int row = 0; row < PHASOR_WIDTH; row++) begin
      if (row == PHASOR_WIDTH - 1) begin
        partial = multiplier[row] ? ~multiplicand : '0;
      end else begin
        partial = multiplier[row] ? multiplicand : '0;
      end
      partial[SAMPLE_WIDTH-1] = !partial[SAMPLE_WIDTH-1];
      rows[row] = ROTATED_WIDTH'(partial) << row;
      offset -= ROTATED_WIDTH'(1) << (row + SAMPLE_WIDTH - 1);
    end
    rows[PHASOR_WIDTH] = offset + (ROTATED_WIDTH'(multiplier[PHASOR_WIDTH-1]) << (PHASOR_WIDTH - 1));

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

  // look up the phasor
  logic                             table_clk;
  logic signed [PHASOR_WIDTH-1:0]   table_cosine;
  logic signed [PHASOR_WIDTH-1:0]   table_sine;
  logic                             phasor_valid;
  logic signed [PHASOR_WIDTH-1:0]   phasor_cosine;
  logic signed [PHASOR_WIDTH-1:0]   phasor_sine;
  logic [2*SAMPLE_WIDTH-1:0]        phasor_sample;
  logic [TAG_WIDTH-1:0]             phasor_tag;

  sine_table u_sine_table (
    .phase (in_phase),
    .cosine(table_cosine),
    .sine  (table_sine)
  );

  clock_gate u_table_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    phasor_cosine <= table_cosine;
    phasor_sine <= table_sine;
    phasor_sample <= in_sample;
    phasor_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phasor_valid <= 1'b0;
    end else begin
      phasor_valid <= in_valid;
    end
  end

  // Multiply without the final add, because a whole 16x12 product with its
  // carry-propagate add does not fit in one cycle at the slow corner. Names
  // give the sample part first and the phasor part second.
  logic                     product_clk;
  logic                     product_valid;
  logic [SAMPLE_WIDTH-1:0]  sample_i;
  logic [SAMPLE_WIDTH-1:0]  sample_q;
  logic [ROTATED_WIDTH-1:0] product_ic_sum;
  logic [ROTATED_WIDTH-1:0] product_ic_carry;
  logic [ROTATED_WIDTH-1:0] product_qs_sum;
  logic [ROTATED_WIDTH-1:0] product_qs_carry;
  logic [ROTATED_WIDTH-1:0] product_qc_sum;
  logic [ROTATED_WIDTH-1:0] product_qc_carry;
  logic [ROTATED_WIDTH-1:0] product_is_sum;
  logic [ROTATED_WIDTH-1:0] product_is_carry;
  logic [TAG_WIDTH-1:0]     product_tag;

  assign sample_i = phasor_sample[SAMPLE_WIDTH-1:0];
  assign sample_q = phasor_sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (phasor_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    {product_ic_carry, product_ic_sum} <= multiply_carry_save(sample_i, phasor_cosine);
    {product_qs_carry, product_qs_sum} <= multiply_carry_save(sample_q, phasor_sine);
    {product_qc_carry, product_qc_sum} <= multiply_carry_save(sample_q, phasor_cosine);
    {product_is_carry, product_is_sum} <= multiply_carry_save(sample_i, phasor_sine);
    product_tag <= phasor_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= phasor_valid;
    end
  end

  // Rotate by the conjugate phasor. The four product words of each part are
  // first compressed to two, so that a single two-word add remains. The is
  // words are subtracted by inverting them, and the two ones that this needs
  // go into the free lowest bits of the carry words.
  logic                            rotated_clk;
  logic                            rotated_valid;
  logic [ROTATED_WIDTH-1:0]        partial_i_sum;
  logic [ROTATED_WIDTH-1:0]        partial_i_carry;
  logic [ROTATED_WIDTH-1:0]        partial_q_sum;
  logic [ROTATED_WIDTH-1:0]        partial_q_carry;
  logic [ROTATED_WIDTH-1:0]        compressed_i_sum;
  logic [ROTATED_WIDTH-1:0]        compressed_i_carry;
  logic [ROTATED_WIDTH-1:0]        compressed_q_sum;
  logic [ROTATED_WIDTH-1:0]        compressed_q_carry;
  logic signed [ROTATED_WIDTH-1:0] rotated_i;
  logic signed [ROTATED_WIDTH-1:0] rotated_q;
  logic [TAG_WIDTH-1:0]            rotated_tag;

  always_comb begin
    {partial_i_carry, partial_i_sum} = add_carry_save(product_ic_sum, product_ic_carry, product_qs_sum, 1'b0);
    {compressed_i_carry, compressed_i_sum} = add_carry_save(partial_i_sum, partial_i_carry, product_qs_carry, 1'b0);
    {partial_q_carry, partial_q_sum} = add_carry_save(product_qc_sum, product_qc_carry, ~product_is_sum, 1'b1);
    {compressed_q_carry, compressed_q_sum} = add_carry_save(partial_q_sum, partial_q_carry, ~product_is_carry, 1'b1);
  end

  clock_gate u_rotated_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated_i <= compressed_i_sum + compressed_i_carry;
    rotated_q <= compressed_q_sum + compressed_q_carry;
    rotated_tag <= product_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= product_valid;
    end
  end

  // round and saturate
  logic output_clk;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (rotated_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_sample <= {round_rotated(rotated_q), round_rotated(rotated_i)};
    out_tag <= rotated_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rotated_valid;
    end
  end

endmodule
