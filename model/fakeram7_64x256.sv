// Codebook SRAM macro model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always @(posedge clk) begin
    if (ce_in) begin
      // An unknown write enable or address corrupts the whole array, as the kit's models do.
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int row = 0; row < 64; row++) begin
          memory[row] <= 'x;
        end
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end

      // read before write
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
