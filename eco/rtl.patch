diff -ru a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -46,6 +46,8 @@
   input  logic [15:0]            frame_count,
   output logic                   restart_clear,
   output logic                   tlast_error_clear,
+  input  logic                   saturated_sticky,
+  output logic                   saturated_clear,
 
   output logic                   codebook_write,
   output logic                   codebook_read,
@@ -66,7 +68,7 @@
   localparam logic [2:0] REGISTER_RESTART_COUNT = 3'd6;
   localparam logic [2:0] REGISTER_FRAME_COUNT   = 3'd7;
 
-  localparam logic [31:0] IDENTITY = {16'h4D44, 8'd1, 8'(LANES)};
+  localparam logic [31:0] IDENTITY = {16'h4D44, 8'd2, 8'(LANES)};
 
   localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
@@ -265,6 +267,7 @@
   always_ff @(posedge ctrl_clk) begin
     restart_clear <= status_write & write_strobe[1] & write_data[8];
     tlast_error_clear <= status_write & write_strobe[1] & write_data[9];
+    saturated_clear <= status_write & write_strobe[1] & write_data[10];
   end
 
   // capture read request
@@ -315,7 +318,8 @@
         REGISTER_TILES:         register_value = {24'd0, tiles};
         REGISTER_PHASE_SEED:    register_value = phase_seed;
         REGISTER_INDEX_SEED:    register_value = index_seed;
-        REGISTER_STATUS:        register_value = {22'd0, tlast_error_sticky, restart_sticky, 6'd0, core_reset_seen, frame_active};
+        REGISTER_STATUS:        register_value = {21'd0, saturated_sticky, tlast_error_sticky, restart_sticky, 6'd0, core_reset_seen,
+                                                  frame_active};
         REGISTER_RESTART_COUNT: register_value = {16'd0, restart_count};
         REGISTER_FRAME_COUNT:   register_value = {16'd0, frame_count};
       endcase
diff -ru a/rtl/frame_control.sv b/rtl/frame_control.sv
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -50,6 +50,9 @@
   output logic [15:0]                  frame_count,
   input  logic                         restart_clear,
   input  logic                         tlast_error_clear,
+  input  logic                         saturation,
+  output logic                         saturated_sticky,
+  input  logic                         saturated_clear,
 
   output logic                         bin_last_accepted
 );
@@ -63,15 +66,18 @@
   logic frame_start_previous;
   logic restart_clear_previous;
   logic tlast_error_clear_previous;
+  logic saturated_clear_previous;
   logic frame_strobe;
   logic restart_clear_edge;
   logic tlast_error_clear_edge;
+  logic saturated_clear_edge;
 
   always_ff @(posedge clk) begin
     frame_start_sampled <= frame_start;
     frame_start_previous <= frame_start_sampled;
     restart_clear_previous <= restart_clear;
     tlast_error_clear_previous <= tlast_error_clear;
+    saturated_clear_previous <= saturated_clear;
   end
 
   assign frame_strobe = frame_start_sampled && !frame_start_previous;
@@ -80,6 +86,7 @@
   // second cycle of the control pulse is kept.
   assign restart_clear_edge = restart_clear && !restart_clear_previous;
   assign tlast_error_clear_edge = tlast_error_clear && !tlast_error_clear_previous;
+  assign saturated_clear_edge = saturated_clear && !saturated_clear_previous;
 
   // frame state
   logic [SLOT_WIDTH-1:0] slot;
@@ -291,4 +298,13 @@
     end
   end
 
+  // SATURATED, set a cycle after a saturated result
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturated_sticky <= 1'b0;
+    end else begin
+      saturated_sticky <= (saturated_sticky && !saturated_clear_edge) || saturation;
+    end
+  end
+
 endmodule
diff -ru a/rtl/mac_lane.sv b/rtl/mac_lane.sv
--- a/rtl/mac_lane.sv
+++ b/rtl/mac_lane.sv
@@ -18,7 +18,8 @@
   output logic                        result_valid,
   output logic [1:0]                  result_transmitter,
   output logic [2*SAMPLE_WIDTH-1:0]   result_data,
-  output logic                        result_first_of_frame
+  output logic                        result_first_of_frame,
+  output logic                        result_saturated
 );
 
   localparam int ENTRY_WIDTH = 2 * COEFFICIENT_WIDTH;
@@ -63,6 +64,23 @@
     return rounded[SAMPLE_WIDTH-1:0];
   endfunction
 
+  // same rounding as above, true where the result saturates
+  function automatic logic rounding_saturates(
+    input logic signed [ACCUMULATOR_WIDTH-1:0] value,
+    input logic [SHIFT_WIDTH-1:0]              shift_amount
+  );
+    logic signed [ALIGNED_WIDTH-1:0] aligned;
+    logic signed [TRUNCATED_WIDTH-1:0] truncated;
+    logic signed [TRUNCATED_WIDTH:0] rounded;
+    logic round_up;
+    aligned = ALIGNED_WIDTH'(value);
+    aligned = aligned <<< (MAX_SHIFT - int'(shift_amount));
+    truncated = aligned[ALIGNED_WIDTH-1:ROUND_POINT];
+    round_up = aligned[ROUND_POINT-1] && (|aligned[ROUND_POINT-2:0] || truncated[0]);
+    rounded = (TRUNCATED_WIDTH + 1)'(truncated) + (TRUNCATED_WIDTH + 1)'(round_up);
+    return rounded > SAMPLE_MAX || rounded < SAMPLE_MIN;
+  endfunction
+
   // add three words into a sum and a carry word, with a carry into bit 0
   function automatic logic [2*SUM_WIDTH-1:0] add_carry_save(
     input logic [SUM_WIDTH-1:0] first,
@@ -419,6 +437,8 @@
     result_data[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH] <= round_accumulator(accumulator_q[round_transmitter], round_shift);
     result_transmitter <= round_transmitter;
     result_first_of_frame <= round_first_of_frame;
+    result_saturated <= rounding_saturates(accumulator_i[round_transmitter], round_shift)
+                        || rounding_saturates(accumulator_q[round_transmitter], round_shift);
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/mimo_decoder.sv b/rtl/mimo_decoder.sv
--- a/rtl/mimo_decoder.sv
+++ b/rtl/mimo_decoder.sv
@@ -77,6 +77,8 @@
   logic [15:0]            frame_count;
   logic                   restart_clear;
   logic                   tlast_error_clear;
+  logic                   saturated_sticky;
+  logic                   saturated_clear;
   logic                   codebook_write;
   logic                   codebook_read;
   logic [9:0]             codebook_address;
@@ -122,6 +124,8 @@
     .frame_count          (frame_count),
     .restart_clear        (restart_clear),
     .tlast_error_clear    (tlast_error_clear),
+    .saturated_sticky     (saturated_sticky),
+    .saturated_clear      (saturated_clear),
     .codebook_write       (codebook_write),
     .codebook_read        (codebook_read),
     .codebook_address     (codebook_address),
@@ -177,6 +181,7 @@
   logic [SHIFT_WIDTH-1:0]        sample_shift;
   logic [1:0]                    half_released;
   logic                          bin_last_accepted;
+  logic                          saturation;
 
   frame_control u_frame_control (
     .clk                  (core_clk),
@@ -219,6 +224,9 @@
     .frame_count          (frame_count),
     .restart_clear        (restart_clear),
     .tlast_error_clear    (tlast_error_clear),
+    .saturation           (saturation),
+    .saturated_sticky     (saturated_sticky),
+    .saturated_clear      (saturated_clear),
     .bin_last_accepted    (bin_last_accepted)
   );
 
@@ -267,6 +275,7 @@
   logic [1:0]                lane_transmitter [LANES];
   logic [2*SAMPLE_WIDTH-1:0] lane_data [LANES];
   logic [LANES-1:0]          lane_first_of_frame;
+  logic [LANES-1:0]          lane_saturated;
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
@@ -291,10 +300,14 @@
       .result_valid         (lane_valid[lane]),
       .result_transmitter   (lane_transmitter[lane]),
       .result_data          (lane_data[lane]),
-      .result_first_of_frame(lane_first_of_frame[lane])
+      .result_first_of_frame(lane_first_of_frame[lane]),
+      .result_saturated     (lane_saturated[lane])
     );
   end
 
+  // saturated result in any lane
+  assign saturation = |(lane_valid & lane_saturated);
+
   assign last_lane_loaded = lane_load[LANES-1];
 
   // result store
