// Result store entry hold check

module result_store_hold_check
  import mimo_decoder_pkg::*;
(
  input logic                      clk,
  input logic                      reset,
  input logic [LANES-1:0]          lane_valid,
  input logic [LANES-1:0]          write_buffer,
  input logic [0:1][CHANNELS-1:0]  entry_valid,
  input logic [CHANNELS-1:0]       entry_read [2]
);

  longint results_checked = 0;
  longint failures = 0;

  // A lane's result register changes only with its next result. The entry of its last
  // transmitter in the other buffer must be read before then, or an entry clock that is always
  // enabled would copy the new result over the unread one.
  for (genvar r = 0; r < LANES; r++) begin : g_lane
    localparam int LAST_ENTRY = LANES * (TRANSMITTERS - 1) + r;

    always_ff @(posedge clk) begin
      if (!reset && lane_valid[r]) begin
        results_checked <= results_checked + 1;
        assert (write_buffer[r] ? !entry_valid[0][LAST_ENTRY] || entry_read[0][LAST_ENTRY]
                                : !entry_valid[1][LAST_ENTRY] || entry_read[1][LAST_ENTRY])
        else begin
          failures <= failures + 1;
          $error("result_store: lane %0d gave a result before entry %0d of the other buffer was read",
                 r, LAST_ENTRY);
        end
      end
    end
  end

  // Report the count, so that a check that was never bound or never reached shows.
  final begin
    $display("SURVIVOR CHECK result_store %0d results %0d failures", results_checked, failures);
  end

endmodule
