--- a/tb/mimo_decoder_tb.sv
+++ b/tb/mimo_decoder_tb.sv
@@ -10,6 +10,10 @@
   localparam int CORE_RESET_CYCLES = 8;
   localparam int CTRL_RESET_CYCLES = 4;
 
+  // Core cycles from the accepted sample that ends a lane's bin to the first cycle in which SATURATED is
+  // set, for transmitter 0. The result of transmitter t comes t cycles later.
+  localparam int SATURATION_LATENCY = 11;
+
   localparam int SINK_ALWAYS = 0;
   localparam int SINK_HALF = 1;
   localparam int SINK_RANDOM = 2;
@@ -154,6 +158,9 @@
   int strobe_delay = 0;
   int strobe_countdown = -1;
   int strobe_hold = 0;
+  int source_bin_limit = -1;
+  bit source_scripted = 0;
+  logic [31:0] source_script [$];
 
   // Core-side observations
 
@@ -183,6 +190,12 @@
   longint last_aw_cycle = -1;
   longint core_reset_cycle = -1;
   longint last_b_cycle = -1;
+  longint saturation_due [$];
+  longint saturated_clear_cycle = -1;
+  longint last_saturation_cycle = -1;
+  bit saturated_before_edge = 0;
+  bit saturated_read = 0;
+  bit read_valid_previous = 0;
 
   // Random samples, with values that reach saturation and rounding ties
   function automatic logic [15:0] random_component();
@@ -235,6 +248,11 @@
 
     flags = stream.accept_sample(s_axis_tdata, s_axis_tlast);
     samples_accepted = samples_accepted + 1;
+    if ((flags & SAMPLE_LANE_DONE) != 0) begin
+      for (int t = 0; t < MODEL_TRANSMITTERS; t++) begin
+        if (stream.lane_saturated[t]) saturation_due.push_back(core_cycle + SATURATION_LATENCY + t);
+      end
+    end
     if ((flags & SAMPLE_OUTSIDE_FRAME) != 0) fail("sample accepted outside a frame");
     if ((flags & SAMPLE_UNKNOWN_MATRIX) != 0) fail("bin decoded with a codebook matrix that was never loaded");
     if ((flags & SAMPLE_TLAST_ERROR) != 0) begin
@@ -281,6 +299,7 @@
   always @(posedge core_clk) begin : core_domain
     bit reset_now;
     bit accepted;
+    bit saturation_now;
 
     core_cycle = core_cycle + 1;
     reset_now = !core_rst_n;
@@ -296,13 +315,25 @@
     if (ctrl_clk && ctrl_rst_n) begin
       if (s_axil_awvalid && s_axil_awready) last_aw_cycle = core_cycle;
       if (s_axil_bvalid && s_axil_bready) last_b_cycle = core_cycle;
+      // A clear of SATURATED acts in the first core cycle of its pulse, one after the write is taken.
+      if (s_axil_awvalid && s_axil_awready && registers.word_address(s_axil_awaddr) == ADDRESS_STATUS
+          && s_axil_wstrb[1] && s_axil_wdata[STATUS_SATURATED]) begin
+        saturated_clear_cycle = core_cycle + 1;
+      end
     end
 
+    // A read loads its data at the edge before rvalid is first seen here, so keep SATURATED as it stood
+    // before each edge.
+    if (s_axil_rvalid === 1'b1 && !read_valid_previous) saturated_read = saturated_before_edge;
+    read_valid_previous = s_axil_rvalid === 1'b1;
+    saturated_before_edge = stream.saturated_sticky;
+
     if (reset_now && !core_reset_previous) core_reset_cycle = core_cycle;
     if (reset_now) begin
       core_reset_seen = 1;
       empty_slots = 0;
       stream.reset();
+      saturation_due.delete();
       output_held = 0;
       awaiting_ready = 0;
       tile_end_cycle = -1;
@@ -343,6 +374,17 @@
       if (accepted) take_sample();
       if (strobe_registered) take_strobe();
       strobe_registered = frame_start && !frame_start_previous;
+
+      // step SATURATED
+      saturation_now = 0;
+      for (int i = saturation_due.size() - 1; i >= 0; i--) begin
+        if (saturation_due[i] <= core_cycle) begin
+          saturation_now = 1;
+          saturation_due.delete(i);
+        end
+      end
+      if (saturation_now) last_saturation_cycle = core_cycle;
+      stream.step_saturated(core_cycle == saturated_clear_cycle, saturation_now);
     end
 
     frame_start_previous = frame_start;
@@ -357,9 +399,11 @@
     end
     if (reset_now || accepted || !s_axis_tvalid) begin
       source_paused = source_pause_at_bin && source_index == 0 || source_hold_last && source_index == BIN_SAMPLES - 1;
+      if (source_bin_limit >= 0 && source_index == 0 && stream.bins_accepted >= source_bin_limit) source_paused = 1;
       if (source_on && !source_paused && $urandom_range(0, 99) >= source_gap_percent) begin
         s_axis_tvalid <= 1'b1;
         s_axis_tdata <= {random_component(), random_component()};
+        if (source_scripted) s_axis_tdata <= source_script.size() != 0 ? source_script.pop_front() : '0;
         if (tlast_flip_index == source_index || (tlast_flip_from >= 0 && core_cycle + 1 >= tlast_flip_from)) begin
           s_axis_tlast <= source_index != BIN_SAMPLES - 1;
           tlast_flip_index = -1;
@@ -664,12 +708,18 @@
     logic [1:0] expected_response;
     bit dropped;
     bit known;
+    bit saturated_now;
     axi_read_now(address, data, response, dropped);
     if (dropped) begin
       fail($sformatf("read of %h dropped", address));
       return;
     end
+
+    // Compare SATURATED as it stood when the read data was loaded, because results keep arriving.
+    saturated_now = stream.saturated_sticky;
+    stream.saturated_sticky = saturated_read;
     known = registers.read(address, !core_rst_n, expected_response, expected);
+    stream.saturated_sticky = saturated_now;
     if (response !== expected_response) begin
       fail($sformatf("read of %h: expected response %0d, seen %0d", address, expected_response, response));
     end else if (known && data !== expected) begin
@@ -1693,6 +1743,442 @@
     end
   endtask
 
+  // Saturation flag
+
+  localparam int PART_I = 0;
+  localparam int PART_Q = 1;
+  localparam logic [31:0] SATURATED_BIT = 32'h0000_0400;
+
+  typedef struct {
+    int lane;
+    int transmitter;
+    int part;
+    longint target;
+    bit excursion;
+    bit saturates;
+    int bin;
+  } saturation_case_t;
+
+  // sample that rotates to about (target_i, target_q)
+  function automatic logic [31:0] sample_toward(longint target_i, longint target_q, logic [9:0] phase);
+    longint cosine;
+    longint sine;
+    real scale;
+    phasor(phase, cosine, sine);
+    scale = 2048.0 / real'(cosine * cosine + sine * sine);
+    return complex_word(longint'(real'(target_i * cosine - target_q * sine) * scale),
+                        longint'(real'(target_i * sine + target_q * cosine) * scale));
+  endfunction
+
+  // Find a small sample that rotates to exactly (1, 0).
+  function automatic bit unit_sample(input logic [9:0] phase, output logic [31:0] sample);
+    logic [31:0] rotated;
+    for (int i = -2; i <= 2; i++) begin
+      for (int q = -2; q <= 2; q++) begin
+        sample = complex_word(i, q);
+        rotated = remove_phasor(sample, phase);
+        if (real_part(rotated) == 1 && imaginary_part(rotated) == 0) return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic longint clip_coefficient(longint value);
+    if (value > 32767) return 32767;
+    if (value < -32767) return -32767;
+    return value;
+  endfunction
+
+  function automatic longint rounded_ratio(longint numerator, longint denominator);
+    return longint'(real'(numerator) / real'(denominator));
+  endfunction
+
+  // Build the samples and matrix of one case. Two lead symbols and an adjusting symbol carry the
+  // accumulator near its target, and a symbol that rotates to (1, 0) makes it exact. In an excursion the
+  // lead symbols pass the bound and the last symbol brings the sum back. Every other result is zero, and
+  // the other part of the chosen result stays far from the bounds.
+  function automatic bit design_case(input saturation_case_t test_case, input logic [9:0] phase [MODEL_SYMBOLS],
+                                     input int shift, output logic [31:0] samples [MODEL_MAX_CHANNELS],
+                                     output logic [31:0] matrix [MODEL_MAX_CHANNELS], output longint lead_sum);
+    int fine;
+    int adjust;
+    longint gain [MODEL_SYMBOLS];
+    longint other_gain [MODEL_SYMBOLS];
+    longint lead_coefficient;
+    longint adjust_coefficient;
+    longint lead_target;
+    longint sum;
+    longint other_sum;
+    longint fine_target;
+    longint fine_other;
+    longint coefficient;
+    logic [31:0] rotated;
+
+    for (int k = 0; k < MODEL_MAX_CHANNELS; k++) begin
+      samples[k] = '0;
+      matrix[k] = '0;
+    end
+    fine = test_case.excursion ? 2 : 3;
+    adjust = test_case.excursion ? 3 : 2;
+
+    // point the lead and adjusting samples along (1, 1)
+    for (int s = 0; s < MODEL_SYMBOLS; s++) begin
+      gain[s] = 0;
+      other_gain[s] = 0;
+      if (s != fine) begin
+        samples[LANES * s + test_case.lane] = sample_toward(23000, 23000, phase[s]);
+        rotated = remove_phasor(samples[LANES * s + test_case.lane], phase[s]);
+        gain[s] = real_part(rotated) + imaginary_part(rotated);
+        other_gain[s] = test_case.part == PART_I ? imaginary_part(rotated) - real_part(rotated)
+                                                 : real_part(rotated) - imaginary_part(rotated);
+      end
+    end
+
+    // Size the coefficients. An excursion ends at 0.8 times the bound, and its lead symbols reach 1.3 times.
+    lead_target = test_case.target;
+    if (test_case.excursion) lead_target = (test_case.target / 8) * 13;
+    lead_coefficient = clip_coefficient(rounded_ratio(lead_target, gain[0] + gain[1]));
+    lead_sum = lead_coefficient * (gain[0] + gain[1]);
+    adjust_coefficient = clip_coefficient(rounded_ratio(test_case.target - lead_sum, gain[adjust]));
+    sum = lead_sum + adjust_coefficient * gain[adjust];
+    other_sum = lead_coefficient * (other_gain[0] + other_gain[1]) + adjust_coefficient * other_gain[adjust];
+    fine_target = test_case.target - sum;
+    fine_other = clip_coefficient(-other_sum);
+    if (fine_target > 32767 || fine_target < -32768) return 0;
+    if (!unit_sample(phase[fine], samples[LANES * fine + test_case.lane])) return 0;
+
+    // I takes (K, -K) and Q takes (K, K), so that either gets K times the gain
+    for (int s = 0; s < MODEL_SYMBOLS; s++) begin
+      if (s == fine) begin
+        if (test_case.part == PART_I) matrix[4 * test_case.transmitter + s] = complex_word(fine_target, fine_other);
+        else matrix[4 * test_case.transmitter + s] = complex_word(fine_other, fine_target);
+      end else begin
+        coefficient = s == adjust ? adjust_coefficient : lead_coefficient;
+        matrix[4 * test_case.transmitter + s] = complex_word(coefficient,
+                                                             test_case.part == PART_I ? -coefficient : coefficient);
+      end
+    end
+    return 1;
+  endfunction
+
+  function automatic string case_name(saturation_case_t test_case, int shift);
+    string name;
+    name = $sformatf("SHIFT %0d, lane %0d, transmitter %0d, %s", shift, test_case.lane, test_case.transmitter,
+                     test_case.part == PART_I ? "I" : "Q");
+    if (test_case.excursion) name = {name, $sformatf(" passing the bound and ending at %0d", test_case.target)};
+    else name = {name, $sformatf(" at %0d", test_case.target)};
+    if (test_case.saturates) name = {name, ", saturating"};
+    return name;
+  endfunction
+
+  // Accumulators at the edges of the 16-bit range after rounding at bit 13 + shift. A tie at the upper
+  // edge rounds to 32768 and saturates, and a tie at the lower edge rounds to -32768 and does not.
+  function automatic longint bound_target(int shift, bit upper, bit saturating);
+    longint half;
+    half = longint'(1) <<< (12 + shift);
+    if (upper) return (longint'(32767) <<< (13 + shift)) + half - (saturating ? 0 : 1);
+    return -(longint'(32768) <<< (13 + shift)) - half - (saturating ? 1 : 0);
+  endfunction
+
+  // Read STATUS against the model, and SATURATED against what the step expects.
+  task automatic check_saturated(bit expected, string what);
+    read_check(ADDRESS_STATUS);
+    $display("%s: SATURATED %0d", what, saturated_read);
+    if (saturated_read != expected) begin
+      fail($sformatf("%s: SATURATED %0d, expected %0d", what, saturated_read, expected));
+    end
+  endtask
+
+  // Place the cases on bins of one tile whose matrices are not shared, load those matrices, and queue
+  // the tile's samples. Other bins carry zeros.
+  task automatic plan_saturation_frame(input int shift, inout saturation_case_t cases [$],
+                                       output logic [31:0] phase_seed, output logic [31:0] index_seed);
+    generator_t next;
+    logic [9:0] phase [MODEL_SYMBOLS];
+    logic [5:0] index;
+    logic [31:0] samples [MODEL_MAX_CHANNELS];
+    logic [31:0] matrix [MODEL_MAX_CHANNELS];
+    longint accumulator_i [MODEL_TRANSMITTERS];
+    longint accumulator_q [MODEL_TRANSMITTERS];
+    longint lead_sum;
+    longint reached;
+    bit used [64];
+    int placed;
+
+    phase_seed = $urandom | 32'd1;
+    index_seed = $urandom | 32'd1;
+    next = '{phase_state: phase_seed, index_state: index_seed};
+    foreach (used[m]) used[m] = 0;
+    placed = 0;
+    source_script.delete();
+    write_check(ADDRESS_CONTROL, 32'h0000_0000);
+
+    for (int bin = 0; bin < MODEL_TILE_BINS; bin++) begin
+      generator_next_bin(next, phase, index);
+      for (int k = 0; k < MODEL_MAX_CHANNELS; k++) samples[k] = '0;
+      if (placed < cases.size() && !used[index]) begin
+        used[index] = 1;
+        cases[placed].bin = bin;
+        if (!design_case(cases[placed], phase, shift, samples, matrix, lead_sum)) begin
+          fail($sformatf("no stimulus for %s", case_name(cases[placed], shift)));
+        end
+
+        // check the design against the model before using it
+        lane_accumulators(samples, phase, matrix, LANES, cases[placed].lane, accumulator_i, accumulator_q);
+        reached = cases[placed].part == PART_I ? accumulator_i[cases[placed].transmitter]
+                                               : accumulator_q[cases[placed].transmitter];
+        if (reached != cases[placed].target) begin
+          fail($sformatf("%s: stimulus reaches %0d", case_name(cases[placed], shift), reached));
+        end
+        for (int t = 0; t < MODEL_TRANSMITTERS; t++) begin
+          if ((rounding_saturates(accumulator_i[t], shift) || rounding_saturates(accumulator_q[t], shift))
+              != (cases[placed].saturates && t == cases[placed].transmitter)) begin
+            fail($sformatf("%s: transmitter %0d does not saturate as planned", case_name(cases[placed], shift), t));
+          end
+        end
+        if (cases[placed].excursion && !rounding_saturates(lead_sum, shift)) begin
+          fail($sformatf("%s: partial sum %0d stays inside the bounds", case_name(cases[placed], shift), lead_sum));
+        end
+
+        // load the case's matrix
+        for (int entry = 0; entry < 16; entry++) begin
+          write_check(codebook_address(int'(index), entry / 4, entry % 4), matrix[entry]);
+        end
+        placed = placed + 1;
+      end
+      for (int k = 0; k < BIN_SAMPLES; k++) source_script.push_back(samples[k]);
+    end
+    if (placed < cases.size()) begin
+      fail($sformatf("only %0d of %0d cases found a bin of their own", placed, cases.size()));
+    end
+    $display("SHIFT %0d: %0d cases planned on bins %0d to %0d", shift, placed, cases[0].bin, cases[placed - 1].bin);
+  endtask
+
+  // Start a planned frame with the source held before its first case.
+  task automatic start_saturation_frame(int shift, saturation_case_t cases [$], logic [31:0] phase_seed,
+                                        logic [31:0] index_seed);
+    source_bin_limit = cases[0].bin;
+    source_scripted = 1;
+    source_on = 1;
+    sink_mode = SINK_ALWAYS;
+    configure_frame(1, shift, phase_seed, index_seed, 1);
+    strobe();
+  endtask
+
+  // Let the source run to the start of a bin and stop there.
+  task automatic run_to_bin(int bin);
+    source_bin_limit = bin;
+    while (stream.bins_accepted < bin) core_step();
+    core_wait(4);
+  endtask
+
+  task automatic finish_saturation_frame();
+    source_bin_limit = MODEL_TILE_BINS;
+    wait_frame_done();
+    wait_drained();
+  endtask
+
+  // Each lane, part and bound at one SHIFT, just inside and just outside the range, and partial sums
+  // that pass a bound before the bin's last symbol
+  task automatic saturation_bounds(int shift);
+    saturation_case_t cases [$];
+    saturation_case_t test_case;
+    logic [31:0] phase_seed;
+    logic [31:0] index_seed;
+    int transmitter;
+    bit writes_tried;
+    writes_tried = 0;
+    transmitter = $urandom_range(0, 3);
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int part = PART_I; part <= PART_Q; part++) begin
+        for (int upper = 0; upper < 2; upper++) begin
+          for (int saturating = 0; saturating < 2; saturating++) begin
+            test_case = '{lane: lane, transmitter: transmitter, part: part,
+                          target: bound_target(shift, upper != 0, saturating != 0), excursion: 0,
+                          saturates: saturating != 0, bin: 0};
+            cases.push_back(test_case);
+            transmitter = (transmitter + 1) % MODEL_TRANSMITTERS;
+          end
+        end
+      end
+    end
+
+    // Excursions need the two lead symbols to pass the bound, which they can up to SHIFT 3.
+    if (shift <= 3) begin
+      for (int part = PART_I; part <= PART_Q; part++) begin
+        for (int upper = 0; upper < 2; upper++) begin
+          test_case = '{lane: $urandom_range(0, LANES - 1), transmitter: $urandom_range(0, 3), part: part,
+                        target: (bound_target(shift, upper != 0, 0) / 10) * 8, excursion: 1, saturates: 0, bin: 0};
+          cases.push_back(test_case);
+        end
+      end
+    end
+
+    plan_saturation_frame(shift, cases, phase_seed, index_seed);
+    start_saturation_frame(shift, cases, phase_seed, index_seed);
+    foreach (cases[number]) begin
+      run_to_bin(cases[number].bin);
+      source_bin_limit = cases[number].bin + 1;
+      wait_bins(cases[number].bin + 1);
+      core_wait(SATURATION_LATENCY + MODEL_TRANSMITTERS + LANES);
+      ctrl_step();
+      check_saturated(cases[number].saturates, case_name(cases[number], shift));
+      if (!cases[number].saturates) continue;
+
+      // Writes of 0, of 1 without wstrb[1] and of 1 to another register leave the bit set. The first
+      // saturating case of each frame tries them.
+      if (!writes_tried) begin
+        writes_tried = 1;
+        write_check(ADDRESS_STATUS, 32'h0000_0000);
+        check_saturated(1, "after a write of 0");
+        write_check(ADDRESS_STATUS, SATURATED_BIT, 4'b1101);
+        check_saturated(1, "after a write of 1 with wstrb[1] clear");
+        write_check(ADDRESS_STATUS, ~SATURATED_BIT);
+        check_saturated(1, "after a write of 1 to every other bit");
+        write_check(ADDRESS_PHASE_SEED, 32'hFFFF_FFFF);
+        check_saturated(1, "after a write of 1 to PHASE_SEED");
+      end
+      write_check(ADDRESS_STATUS, SATURATED_BIT);
+      check_saturated(0, "after a write of 1");
+    end
+    finish_saturation_frame();
+  endtask
+
+  // Place one saturating result in each cycle around a clear of SATURATED. The clear acts one cycle after
+  // a control edge, so it can meet the result of lane r and transmitter t only at offsets of one parity,
+  // and each point picks a transmitter of the parity that its offset needs.
+  task automatic saturation_clear_sweep();
+    saturation_case_t cases [$];
+    saturation_case_t test_case;
+    logic [31:0] phase_seed;
+    logic [31:0] index_seed;
+    logic [1:0] response;
+    bit dropped;
+    int shift;
+    int planned [$];
+    int offsets [$];
+    longint write_start;
+    int write_taken;
+    bit seen_before;
+    bit seen_at;
+    bit seen_after;
+    shift = $urandom_range(0, 4);
+    for (int offset = -4; offset <= 4; offset++) begin
+      int lane;
+      lane = (offset + 4) % LANES;
+      test_case = '{lane: lane, transmitter: ((13 + SATURATION_LATENCY + lane - offset) & 1) + 2 * $urandom_range(0, 1),
+                    part: (offset & 1) == 0 ? PART_Q : PART_I,
+                    target: bound_target(shift, $urandom_range(0, 1) != 0, 1), excursion: 0, saturates: 1, bin: 0};
+      cases.push_back(test_case);
+      planned.push_back(offset);
+    end
+    plan_saturation_frame(shift, cases, phase_seed, index_seed);
+
+    // time a write from a control edge to its handshake
+    ctrl_step();
+    write_start = core_cycle;
+    write_check(ADDRESS_STATUS, 32'h0000_0000);
+    write_taken = int'(last_aw_cycle - write_start);
+    $display("a write sent after a control edge is taken %0d cycles later", write_taken);
+
+    start_saturation_frame(shift, cases, phase_seed, index_seed);
+    foreach (cases[number]) begin
+      int offset;
+      int delay;
+      run_to_bin(cases[number].bin);
+      write_check(ADDRESS_STATUS, SATURATED_BIT);
+      ctrl_step();
+
+      // Release the bin and send the clear. The lane's last sample is taken 14 + r cycles after the release.
+      delay = 14 + cases[number].lane + SATURATION_LATENCY + cases[number].transmitter - planned[number]
+              - (write_taken + 1);
+      last_saturation_cycle = -1;
+      source_bin_limit = cases[number].bin + 1;
+      core_wait(delay);
+      axi_write_now(ADDRESS_STATUS, SATURATED_BIT, 4'hF, response, dropped);
+      if (dropped || response != RESPONSE_OKAY) fail("clear of SATURATED not answered OKAY");
+      wait_bins(cases[number].bin + 1);
+      core_wait(SATURATION_LATENCY + MODEL_TRANSMITTERS + LANES);
+      ctrl_step();
+      read_check(ADDRESS_STATUS);
+
+      offset = int'(last_saturation_cycle - (last_aw_cycle + 1));
+      offsets.push_back(offset);
+      $display("%s, %0d cycles after the clear acted (planned %0d): SATURATED %0d", case_name(cases[number], shift),
+               offset, planned[number], saturated_read);
+      if (last_saturation_cycle < 0) fail("the result did not saturate");
+      if (saturated_read != (offset >= 0)) begin
+        fail($sformatf("result at offset %0d left SATURATED %0d", offset, saturated_read));
+      end
+    end
+
+    // the sweep must reach the cycle in which the clear acts and both of its neighbours
+    seen_before = 0;
+    seen_at = 0;
+    seen_after = 0;
+    foreach (offsets[i]) begin
+      if (offsets[i] == -1) seen_before = 1;
+      if (offsets[i] == 0) seen_at = 1;
+      if (offsets[i] == 1) seen_after = 1;
+    end
+    if (!(seen_before && seen_at && seen_after)) fail("the sweep missed the cycles around the clear");
+    write_check(ADDRESS_STATUS, SATURATED_BIT);
+    finish_saturation_frame();
+  endtask
+
+  task automatic test_saturated();
+    logic [31:0] value;
+    saturation_case_t cases [$];
+    saturation_case_t test_case;
+    logic [31:0] phase_seed;
+    logic [31:0] index_seed;
+    bring_up();
+
+    // check the version
+    read_value(ADDRESS_ID, value);
+    $display("ID %h, version %0d", value, value[15:8]);
+    if (value[15:8] != 8'd2) fail($sformatf("ID version %0d, expected 2", value[15:8]));
+    check_saturated(0, "after reset");
+
+    // walk the bounds at each SHIFT that can saturate
+    for (int shift = 0; shift <= 4; shift++) saturation_bounds(shift);
+
+    saturation_clear_sweep();
+
+    // set the bit, and keep it through a control reset
+    test_case = '{lane: $urandom_range(0, LANES - 1), transmitter: $urandom_range(0, 3), part: PART_I,
+                  target: bound_target(0, 0, 1), excursion: 0, saturates: 1, bin: 0};
+    cases.push_back(test_case);
+    test_case.lane = (test_case.lane + 1) % LANES;
+    test_case.part = PART_Q;
+    cases.push_back(test_case);
+    plan_saturation_frame(0, cases, phase_seed, index_seed);
+    start_saturation_frame(0, cases, phase_seed, index_seed);
+    run_to_bin(cases[1].bin);
+    core_wait(SATURATION_LATENCY + MODEL_TRANSMITTERS + LANES);
+    ctrl_step();
+    check_saturated(1, case_name(cases[0], 0));
+    ctrl_reset_pulse(CTRL_RESET_CYCLES);
+    check_saturated(1, "after a control reset");
+
+    // Reset the core two cycles after the last sample of a saturating bin. The reset clears the bit, and
+    // the results in flight never set it.
+    source_bin_limit = cases[1].bin + 1;
+    wait_bins(cases[1].bin + 1);
+    source_on = 0;
+    core_reset_pulse(CORE_RESET_CYCLES);
+    core_wait(SATURATION_LATENCY + MODEL_TRANSMITTERS + LANES);
+    ctrl_step();
+    check_saturated(0, "after a core reset");
+
+    // decode a random frame
+    source_scripted = 0;
+    source_bin_limit = -1;
+    source_on = 1;
+    run_frame(1);
+    read_check(ADDRESS_STATUS);
+  endtask
+
   // Test sequence
 
   initial begin
@@ -1713,6 +2199,7 @@
       "core_reset": test_core_reset();
       "ctrl_reset": test_ctrl_reset();
       "min_reset": test_min_reset();
+      "saturated": test_saturated();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (stream.expected.size() != 0) fail($sformatf("%0d predicted words never came out", stream.expected.size()));
