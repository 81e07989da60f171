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

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + PHASOR_WIDTH;
  localparam int ROTATED_WIDTH = PRODUCT_WIDTH + 1;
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

  // multiply, naming the sample part first and the phasor part second
  logic                            product_clk;
  logic                            product_valid;
  logic signed [SAMPLE_WIDTH-1:0]  sample_i;
  logic signed [SAMPLE_WIDTH-1:0]  sample_q;
  logic signed [PRODUCT_WIDTH-1:0] product_ic;
  logic signed [PRODUCT_WIDTH-1:0] product_qs;
  logic signed [PRODUCT_WIDTH-1:0] product_qc;
  logic signed [PRODUCT_WIDTH-1:0] product_is;
  logic [TAG_WIDTH-1:0]            product_tag;

  assign sample_i = phasor_sample[SAMPLE_WIDTH-1:0];
  assign sample_q = phasor_sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (phasor_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ic <= sample_i * phasor_cosine;
    product_qs <= sample_q * phasor_sine;
    product_qc <= sample_q * phasor_cosine;
    product_is <= sample_i * phasor_sine;
    product_tag <= phasor_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= phasor_valid;
    end
  end

  // rotate by the conjugate phasor and round
  logic                            output_clk;
  logic signed [ROTATED_WIDTH-1:0] rotated_i;
  logic signed [ROTATED_WIDTH-1:0] rotated_q;

  assign rotated_i = ROTATED_WIDTH'(product_ic) + ROTATED_WIDTH'(product_qs);
  assign rotated_q = ROTATED_WIDTH'(product_qc) - ROTATED_WIDTH'(product_is);

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_sample <= {round_rotated(rotated_q), round_rotated(rotated_i)};
    out_tag <= product_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

endmodule
