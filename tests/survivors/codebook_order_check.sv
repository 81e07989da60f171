// Codebook request order check

module codebook_order_check (
  input logic core_clk,
  input logic core_reset,
  input logic ctrl_reset,
  input logic write,
  input logic read,
  input logic commit_request,
  input logic request_pending,
  input logic acknowledge,
  input logic read_issued,
  input logic read_returning,
  input logic refuse,
  input logic refused
);

  longint commits_checked = 0;
  longint accesses_checked = 0;
  longint failures = 0;

  // A take that repeats must record the same refusal as the first one, and a new access must
  // find the read path empty, because the read data is loaded two cycles after the take.
  always_ff @(posedge core_clk) begin
    if (!core_reset && !ctrl_reset) begin
      if (acknowledge && commit_request) begin
        commits_checked <= commits_checked + 1;
        assert (refuse == refused)
        else begin
          failures <= failures + 1;
          $error("codebook: the frame state changed while a taken commit was waiting for its response");
        end
      end
      if (write || read) begin
        accesses_checked <= accesses_checked + 1;
        assert (!request_pending && !acknowledge && !read_issued && !read_returning)
        else begin
          failures <= failures + 1;
          $error("codebook: a codebook access began while the previous one was still in progress");
        end
      end
    end
  end

  // Report the counts, so that a check that was never bound or never reached shows.
  final begin
    $display("SURVIVOR CHECK codebook %0d commit cycles %0d access cycles %0d failures",
             commits_checked, accesses_checked, failures);
  end

endmodule
