--- a/model/mimo_decoder_model_pkg.sv
+++ b/model/mimo_decoder_model_pkg.sv
@@ -20,6 +20,7 @@
   localparam int STATUS_CORE_RESET = 1;
   localparam int STATUS_RESTART = 8;
   localparam int STATUS_TLAST_ERROR = 9;
+  localparam int STATUS_SATURATED = 10;
 
   localparam int MODEL_SYMBOLS = 4;
   localparam int MODEL_TRANSMITTERS = 4;
@@ -36,6 +37,7 @@
   localparam int SAMPLE_FRAME_DONE = 16;
   localparam int SAMPLE_RESTARTED = 32;
   localparam int SAMPLE_UNKNOWN_MATRIX = 64;
+  localparam int SAMPLE_LANE_DONE = 128;
 
   // results of a strobe
   localparam int STROBE_IGNORED = 0;
@@ -133,6 +135,13 @@
     return value;
   endfunction
 
+  // rounding that leaves the 16-bit range
+  function automatic bit rounding_saturates(longint value, int shift);
+    longint rounded;
+    rounded = rhe(value, 13 + shift);
+    return rounded > 32767 || rounded < -32768;
+  endfunction
+
   function automatic longint real_part(logic [31:0] word);
     return longint'($signed(word[15:0]));
   endfunction
@@ -210,6 +219,52 @@
     end
   endfunction
 
+  // Accumulators of one lane, from its own samples k = lanes * s + lane
+  function automatic void lane_accumulators(input logic [31:0] samples [MODEL_MAX_CHANNELS],
+                                            input logic [9:0] phase [MODEL_SYMBOLS],
+                                            input logic [31:0] matrix [MODEL_MAX_CHANNELS],
+                                            input int lanes,
+                                            input int lane,
+                                            output longint accumulator_i [MODEL_TRANSMITTERS],
+                                            output longint accumulator_q [MODEL_TRANSMITTERS]);
+    logic [31:0] rotated;
+    longint ci;
+    longint cq;
+    longint yi;
+    longint yq;
+    for (int t = 0; t < MODEL_TRANSMITTERS; t++) begin
+      accumulator_i[t] = 0;
+      accumulator_q[t] = 0;
+    end
+    for (int s = 0; s < MODEL_SYMBOLS; s++) begin
+      rotated = remove_phasor(samples[lanes * s + lane], phase[s]);
+      yi = real_part(rotated);
+      yq = imaginary_part(rotated);
+      for (int t = 0; t < MODEL_TRANSMITTERS; t++) begin
+        ci = real_part(matrix[4 * t + s]);
+        cq = imaginary_part(matrix[4 * t + s]);
+        accumulator_i[t] = accumulator_i[t] + ci * yi - cq * yq;
+        accumulator_q[t] = accumulator_q[t] + ci * yq + cq * yi;
+      end
+    end
+  endfunction
+
+  // saturating results of one lane
+  function automatic void lane_saturation(input logic [31:0] samples [MODEL_MAX_CHANNELS],
+                                          input logic [9:0] phase [MODEL_SYMBOLS],
+                                          input logic [31:0] matrix [MODEL_MAX_CHANNELS],
+                                          input int shift,
+                                          input int lanes,
+                                          input int lane,
+                                          output bit saturated [MODEL_TRANSMITTERS]);
+    longint accumulator_i [MODEL_TRANSMITTERS];
+    longint accumulator_q [MODEL_TRANSMITTERS];
+    lane_accumulators(samples, phase, matrix, lanes, lane, accumulator_i, accumulator_q);
+    for (int t = 0; t < MODEL_TRANSMITTERS; t++) begin
+      saturated[t] = rounding_saturates(accumulator_i[t], shift) || rounding_saturates(accumulator_q[t], shift);
+    end
+  endfunction
+
   // Corner-turn word order
 
   function automatic int tile_words(int lanes);
@@ -249,7 +304,7 @@
   endfunction
 
   function automatic logic [31:0] id_value(int lanes);
-    return {16'h4D44, 8'd1, 8'(lanes)};
+    return {16'h4D44, 8'd2, 8'(lanes)};
   endfunction
 
   // Codebook contents
@@ -369,11 +424,15 @@
 
     bit restart_sticky;
     bit tlast_error_sticky;
+    bit saturated_sticky;
     int restart_count;
     int frame_count;
 
     output_word_t expected [$];
 
+    // saturating results of the lane that has just finished its bin
+    bit lane_saturated [MODEL_TRANSMITTERS];
+
     function new(int lanes, codebook_model codebook);
       this.lanes = lanes;
       this.codebook = codebook;
@@ -389,6 +448,7 @@
       sample_count = 0;
       restart_sticky = 0;
       tlast_error_sticky = 0;
+      saturated_sticky = 0;
       restart_count = 0;
       frame_count = 0;
       settings = '{shift: 0, tiles: 0, phase_seed: '0, index_seed: '0};
@@ -420,6 +480,7 @@
       value[STATUS_CORE_RESET] = core_reset;
       value[STATUS_RESTART] = restart_sticky;
       value[STATUS_TLAST_ERROR] = tlast_error_sticky;
+      value[STATUS_SATURATED] = saturated_sticky;
       return value;
     endfunction
 
@@ -428,6 +489,26 @@
       if (mask[STATUS_TLAST_ERROR]) tlast_error_sticky = 0;
     endfunction
 
+    // Step SATURATED by one core cycle. Results keep arriving while a write is answered, so the caller
+    // clears it in the cycle in which the clear acts rather than through clear_sticky, and an event in
+    // that cycle wins.
+    function void step_saturated(bit clear, bit saturation);
+      saturated_sticky = (saturated_sticky && !clear) || saturation;
+    endfunction
+
+    // Find which results of a lane saturate, once its last sample of the bin is in. The bin's phases and
+    // matrix are read from a copy of the generator, because the bin is not decoded yet.
+    function void finish_lane(int lane);
+      generator_t next;
+      logic [9:0] phase [MODEL_SYMBOLS];
+      logic [5:0] index;
+      logic [31:0] entries [MODEL_MAX_CHANNELS];
+      next = generator;
+      generator_next_bin(next, phase, index);
+      void'(codebook.matrix(int'(index), entries));
+      lane_saturation(bin_samples, phase, entries, settings.shift, lanes, lane, lane_saturated);
+    endfunction
+
     function void start_frame(frame_settings_t new_settings);
       settings = new_settings;
       generator.phase_state = new_settings.phase_seed;
@@ -499,6 +580,10 @@
         flags = flags | SAMPLE_TLAST_ERROR;
       end
       bin_samples[sample_count] = data;
+      if (sample_count >= bin_samples_count() - lanes) begin
+        finish_lane(sample_count - (bin_samples_count() - lanes));
+        flags = flags | SAMPLE_LANE_DONE;
+      end
       sample_count = sample_count + 1;
       if (sample_count < bin_samples_count()) return flags;
 
