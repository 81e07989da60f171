// MIMO decoder testbench

module mimo_decoder_tb;

  import mimo_decoder_pkg::LANES;
  import mimo_decoder_model_pkg::*;

  localparam int BIN_SAMPLES = 4 * LANES;
  localparam int WORDS_PER_TILE = MODEL_PAIRS * 4 * LANES;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTRL_RESET_CYCLES = 4;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_HALF = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_STOPPED = 3;

  // Ports

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic frame_start = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic m_axis_tuser;

  logic [12:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [12:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mimo_decoder dut (
    .core_clk      (core_clk),
    .ctrl_clk      (ctrl_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .frame_start   (frame_start),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Models

  codebook_model codebook;
  stream_model stream;
  register_model registers;

  // Run state

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.90909;
  int error_count = 0;
  longint core_cycle = 0;
  longint words_checked = 0;

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= 40) $display("ERROR at core cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks

  // Toggle ctrl_clk on every core_clk rising edge, in the same step, so that both domains see one edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Stimulus controls, set by the test sequence

  bit source_on = 0;
  int source_gap_percent = 0;
  bit source_pause_at_bin = 0;
  bit source_hold_last = 0;
  bit source_paused = 0;
  longint tlast_flip_from = -1;
  int tlast_flip_index = -1;
  int sink_mode = SINK_ALWAYS;
  int sink_ready_percent = 100;
  int strobe_length = 0;
  bit strobe_after_frame = 0;
  int strobe_at_sample = -1;
  int strobe_delay = 0;
  int strobe_countdown = -1;
  int strobe_hold = 0;

  // Core-side observations

  bit core_reset_seen = 0;
  bit core_reset_previous = 0;
  int core_run_age = 0;
  int source_index = 0;
  bit output_held = 0;
  logic [65:0] output_held_value = '0;
  bit frame_start_previous = 0;
  bit strobe_registered = 0;
  int strobes_seen = 0;
  int last_strobe_result = -1;
  longint strobe_cycle = -1;
  bit awaiting_ready = 0;
  longint last_start_delay = -1;
  longint frame_first_cycle = -1;
  longint frame_last_cycle = -1;
  longint measured_cycles = 0;
  longint measured_bins = 0;
  longint tile_end_cycle = -1;
  longint longest_tile_hold = 0;
  longint tlast_error_cycle = -1;
  int tlast_errors = 0;
  int samples_accepted = 0;
  int empty_slots = 0;
  longint last_aw_cycle = -1;
  longint core_reset_cycle = -1;
  longint last_b_cycle = -1;

  // Random samples, with values that reach saturation and rounding ties
  function automatic logic [15:0] random_component();
    case ($urandom_range(0, 15))
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'(1024 + 2048 * $urandom_range(0, 31));
      3: return 16'($urandom_range(0, 8)) - 16'd4;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic void report_output_word();
    output_word_t word;
    if (stream.expected.size() == 0) begin
      fail($sformatf("unexpected output word %h last %0d user %0d", m_axis_tdata, m_axis_tlast, m_axis_tuser));
      return;
    end
    word = stream.expected.pop_front();
    if (m_axis_tdata !== word.data || m_axis_tlast !== word.last || m_axis_tuser !== word.user) begin
      fail($sformatf("frame %0d tile %0d word %0d (channel %0d, pair %0d): expected %h last %0d user %0d, seen %h last %0d user %0d",
                     word.frame, word.tile, word.word, word_channel(word.word), word_pair(word.word),
                     word.data, word.last, word.user, m_axis_tdata, m_axis_tlast, m_axis_tuser));
    end
    words_checked = words_checked + 1;
    if (word.word == WORDS_PER_TILE - 1) begin
      $display("frame %0d tile %0d delivered at cycle %0d, %0d words checked", word.frame, word.tile, core_cycle,
               words_checked);
    end
  endfunction

  function automatic void note_frame_start();
    frame_settings_t settings;
    settings = stream.settings;
    $display("frame %0d started at cycle %0d: TILES %0d SHIFT %0d PHASE_SEED %h INDEX_SEED %h", stream.frame_number,
             core_cycle, settings.tiles, settings.shift, settings.phase_seed, settings.index_seed);
    strobe_cycle = core_cycle;
    awaiting_ready = settings.tiles != 0;
    tile_end_cycle = -1;
  endfunction

  function automatic void take_sample();
    int flags;
    bit tile_start;
    tile_start = stream.frame_open && stream.sample_count == 0 && stream.bins_accepted % MODEL_TILE_BINS == 0;
    if (tile_start && stream.bins_accepted == 0) frame_first_cycle = core_cycle;
    if (tile_start && tile_end_cycle >= 0 && core_cycle - tile_end_cycle - 1 > longest_tile_hold) begin
      longest_tile_hold = core_cycle - tile_end_cycle - 1;
    end

    flags = stream.accept_sample(s_axis_tdata, s_axis_tlast);
    samples_accepted = samples_accepted + 1;
    if ((flags & SAMPLE_OUTSIDE_FRAME) != 0) fail("sample accepted outside a frame");
    if ((flags & SAMPLE_UNKNOWN_MATRIX) != 0) fail("bin decoded with a codebook matrix that was never loaded");
    if ((flags & SAMPLE_TLAST_ERROR) != 0) begin
      tlast_error_cycle = core_cycle;
      tlast_errors = tlast_errors + 1;
    end
    if ((flags & SAMPLE_TILE_DONE) != 0) tile_end_cycle = core_cycle;
    if ((flags & SAMPLE_FRAME_DONE) != 0) begin
      frame_last_cycle = core_cycle;
      // count the empty slots after the last sample, which still belong to the frame's last bin
      measured_cycles = frame_last_cycle - frame_first_cycle + 1 + (4 - LANES);
      measured_bins = longint'(stream.bins_accepted);
      $display("frame %0d took its last sample at cycle %0d", stream.frame_number, core_cycle);
      if (strobe_after_frame) begin
        strobe_hold = 1;
        strobe_after_frame = 0;
      end
    end
    if ((flags & SAMPLE_RESTARTED) != 0) note_frame_start();
    if (strobe_at_sample >= 0 && stream.sample_count == strobe_at_sample) begin
      strobe_countdown = strobe_delay;
      strobe_at_sample = -1;
    end
  endfunction

  function automatic void take_strobe();
    int result;
    strobes_seen = strobes_seen + 1;
    result = stream.strobe(registers.frame_settings(), registers.enable);
    last_strobe_result = result;
    case (result)
      STROBE_IGNORED: $display("strobe at cycle %0d ignored, ENABLE clear", core_cycle);
      STROBE_EARLY_PENDING: $display("early strobe at cycle %0d, sample %0d of bin %0d", core_cycle,
                                     stream.sample_count, stream.bins_accepted);
      default: begin
        if (result == STROBE_EARLY_AT_ONCE) $display("early strobe at a bin boundary, cycle %0d", core_cycle);
        note_frame_start();
      end
    endcase
  endfunction

  // Core domain: checks, prediction and stimulus

  always @(posedge core_clk) begin : core_domain
    bit reset_now;
    bit accepted;

    core_cycle = core_cycle + 1;
    reset_now = !core_rst_n;
    accepted = 0;

    // check the ports held in core reset
    if (core_reset_seen && core_reset_previous) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high during core reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during core reset");
    end

    // note AXI4-Lite handshakes in core cycles
    if (ctrl_clk && ctrl_rst_n) begin
      if (s_axil_awvalid && s_axil_awready) last_aw_cycle = core_cycle;
      if (s_axil_bvalid && s_axil_bready) last_b_cycle = core_cycle;
    end

    if (reset_now && !core_reset_previous) core_reset_cycle = core_cycle;
    if (reset_now) begin
      core_reset_seen = 1;
      empty_slots = 0;
      stream.reset();
      output_held = 0;
      awaiting_ready = 0;
      tile_end_cycle = -1;
      strobe_registered = 0;
    end else if (core_reset_seen) begin

      // check the decoded output
      if (output_held && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== output_held_value)) begin
        fail("m_axis word changed while m_axis_tready was low");
      end
      if (m_axis_tvalid && m_axis_tready) report_output_word();
      output_held = m_axis_tvalid && !m_axis_tready;
      output_held_value = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      // check the sample input ready, low in the 4 - LANES empty slots after each lane group
      if (!core_reset_previous) begin
        if (!stream.in_frame() && s_axis_tready) fail("s_axis_tready high outside a frame");
        if (empty_slots > 0) begin
          if (s_axis_tready) begin
            fail($sformatf("s_axis_tready high in an empty slot, bin %0d sample %0d", stream.bins_accepted,
                           stream.sample_count));
          end
        end else if (stream.tile_in_progress() && !stream.strobe_pending && !s_axis_tready) begin
          fail($sformatf("s_axis_tready low inside a tile, bin %0d sample %0d", stream.bins_accepted,
                         stream.sample_count));
        end
      end
      if (empty_slots > 0) empty_slots = empty_slots - 1;
      if (awaiting_ready && s_axis_tready) begin
        last_start_delay = core_cycle - strobe_cycle;
        awaiting_ready = 0;
      end

      // Take the sample, then the strobe sampled at the previous edge. The decoder registers frame_start, so a
      // bin whose first sample is accepted at the edge the strobe acts still belongs to the current frame.
      accepted = s_axis_tvalid && s_axis_tready;
      if (accepted && stream.frame_open && stream.sample_count % LANES == LANES - 1) empty_slots = 4 - LANES;
      if (accepted) take_sample();
      if (strobe_registered) take_strobe();
      strobe_registered = frame_start && !frame_start_previous;
    end

    frame_start_previous = frame_start;
    core_reset_previous = reset_now;
    core_run_age <= reset_now ? 0 : core_run_age + 1;

    // drive the sample source, from sample 0 after a core reset
    if (reset_now) begin
      source_index = 0;
    end else if (accepted) begin
      source_index = (source_index + 1) % BIN_SAMPLES;
    end
    if (reset_now || accepted || !s_axis_tvalid) begin
      source_paused = source_pause_at_bin && source_index == 0 || source_hold_last && source_index == BIN_SAMPLES - 1;
      if (source_on && !source_paused && $urandom_range(0, 99) >= source_gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= {random_component(), random_component()};
        if (tlast_flip_index == source_index || (tlast_flip_from >= 0 && core_cycle + 1 >= tlast_flip_from)) begin
          s_axis_tlast <= source_index != BIN_SAMPLES - 1;
          tlast_flip_index = -1;
          tlast_flip_from = -1;
        end else begin
          s_axis_tlast <= source_index == BIN_SAMPLES - 1;
        end
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end

    // drive the output sink
    case (sink_mode)
      SINK_ALWAYS: m_axis_tready <= 1'b1;
      SINK_HALF: m_axis_tready <= !m_axis_tready;
      SINK_RANDOM: m_axis_tready <= $urandom_range(0, 99) < sink_ready_percent;
      default: m_axis_tready <= 1'b0;
    endcase

    // drive the frame strobe
    if (strobe_countdown == 0) strobe_hold = 1;
    if (strobe_countdown >= 0) strobe_countdown = strobe_countdown - 1;
    if (strobe_length > 0 && strobe_hold == 0 && !frame_start) begin
      strobe_hold = strobe_length;
      strobe_length = 0;
    end
    if (strobe_hold > 0) begin
      frame_start <= 1'b1;
      strobe_hold = strobe_hold - 1;
    end else begin
      frame_start <= 1'b0;
    end
  end

  // Control domain: AXI4-Lite checks

  bit ctrl_reset_seen = 0;
  bit ctrl_reset_previous = 0;
  int ctrl_run_age = 0;
  int ctrl_edges_in_core_reset = 0;
  bit write_outstanding = 0;
  bit read_outstanding = 0;
  int write_waiting = 0;
  int read_waiting = 0;
  bit codebook_write_busy = 0;
  bit codebook_read_busy = 0;
  int write_hold_edges = 0;
  int read_hold_edges = 0;
  bit write_response_held = 0;
  bit read_response_held = 0;
  logic [1:0] held_bresp = '0;
  logic [33:0] held_read = '0;

  always @(posedge ctrl_clk) begin : ctrl_domain
    bit reset_now;
    bit write_request;
    bit read_request;
    bit write_held;
    bit read_held;
    reset_now = !ctrl_rst_n;

    // Count the control edges that sample core_rst_n low. Codebook readies must be low after the first,
    // so a handshake is allowed on that edge and refused from the second on.
    ctrl_edges_in_core_reset = core_rst_n ? 0 : ctrl_edges_in_core_reset + 1;

    // check the ports held in control reset
    if (ctrl_reset_seen && ctrl_reset_previous) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready) fail("AXI4-Lite ready high during control reset");
      if (s_axil_bvalid || s_axil_rvalid) fail("AXI4-Lite response valid during control reset");
    end

    if (reset_now) begin
      ctrl_reset_seen = 1;
      registers.reset();
      codebook.forget_staging();
      write_outstanding = 0;
      read_outstanding = 0;
      write_waiting = 0;
      read_waiting = 0;
      codebook_write_busy = 0;
      codebook_read_busy = 0;
      write_response_held = 0;
      read_response_held = 0;
    end else if (ctrl_reset_seen) begin

      // check the request channels
      if (s_axil_awready !== s_axil_wready) fail("s_axil_awready and s_axil_wready differ");
      if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) fail("s_axil_awready without a write request");
      if (s_axil_arready && !s_axil_arvalid) fail("s_axil_arready without a read request");
      if (ctrl_edges_in_core_reset >= 2 && s_axil_awready && is_codebook(s_axil_awaddr)) begin
        fail($sformatf("codebook write to %h taken %0d control edges into a core reset", s_axil_awaddr,
                       ctrl_edges_in_core_reset));
      end
      if (ctrl_edges_in_core_reset >= 2 && s_axil_arready && is_codebook(s_axil_araddr)) begin
        fail($sformatf("codebook read of %h taken %0d control edges into a core reset", s_axil_araddr,
                       ctrl_edges_in_core_reset));
      end
      // A codebook request behind the other channel's codebook transfer keeps its ready low until that
      // transfer is answered, and is taken at the next edge if it has waited its two edges by then.
      write_held = is_codebook(s_axil_awaddr) && codebook_read_busy;
      read_held = is_codebook(s_axil_araddr) && codebook_write_busy;
      if (s_axil_awready && write_held) begin
        fail($sformatf("codebook write to %h taken while a codebook read was in progress", s_axil_awaddr));
      end
      if (s_axil_arready && read_held) begin
        fail($sformatf("codebook read of %h taken while a codebook write was in progress", s_axil_araddr));
      end
      if (!is_codebook(s_axil_awaddr) || core_run_age >= 8) begin
        if (s_axil_awready && write_waiting < 2) begin
          fail($sformatf("write to %h taken %0d cycles after the request was registered", s_axil_awaddr, write_waiting));
        end
        if (!s_axil_awready && write_waiting >= 2 && !write_held) begin
          fail($sformatf("write to %h not taken in time", s_axil_awaddr));
        end
      end
      if (!is_codebook(s_axil_araddr) || core_run_age >= 8) begin
        if (s_axil_arready && read_waiting < 2) begin
          fail($sformatf("read of %h taken %0d cycles after the request was registered", s_axil_araddr, read_waiting));
        end
        if (!s_axil_arready && read_waiting >= 2 && !read_held) begin
          fail($sformatf("read of %h not taken in time", s_axil_araddr));
        end
      end

      // check the response channels
      if (write_response_held && (!s_axil_bvalid || s_axil_bresp !== held_bresp)) fail("B response changed before it was taken");
      if (read_response_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== held_read)) begin
        fail("R response changed before it was taken");
      end
      if (s_axil_bvalid && !write_outstanding) fail("B response without a write");
      if (s_axil_rvalid && !read_outstanding) fail("R response without a read");

      // track transfers in progress
      if (s_axil_awvalid && s_axil_awready) write_outstanding = 1;
      if (s_axil_bvalid && s_axil_bready) write_outstanding = 0;
      if (s_axil_arvalid && s_axil_arready) read_outstanding = 1;
      if (s_axil_rvalid && s_axil_rready) read_outstanding = 0;
      write_response_held = s_axil_bvalid && !s_axil_bready;
      held_bresp = s_axil_bresp;
      read_response_held = s_axil_rvalid && !s_axil_rready;
      held_read = {s_axil_rresp, s_axil_rdata};

      // end codebook transfers when their responses are offered
      if (s_axil_bvalid) codebook_write_busy = 0;
      if (s_axil_rvalid) codebook_read_busy = 0;

      // Count the edges at which a request has waited. The slave's registered reset still holds it on the
      // first edge after a control reset, so a request waiting there is counted from the next one. A codebook
      // request becomes the transfer in progress only while the other channel has none, and the write comes
      // first when both arrive at the same edge.
      write_request = ctrl_run_age >= 1 && s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !write_outstanding;
      if (write_request && write_held) write_hold_edges = write_hold_edges + 1;
      write_waiting = write_request ? write_waiting + 1 : 0;
      if (write_request && is_codebook(s_axil_awaddr) && !codebook_read_busy) codebook_write_busy = 1;

      read_request = ctrl_run_age >= 1 && s_axil_arvalid && !s_axil_arready && !read_outstanding;
      if (read_request && read_held) read_hold_edges = read_hold_edges + 1;
      read_waiting = read_request ? read_waiting + 1 : 0;
      if (read_request && is_codebook(s_axil_araddr) && !codebook_write_busy) codebook_read_busy = 1;
    end

    ctrl_reset_previous = reset_now;
    ctrl_run_age = reset_now ? 0 : ctrl_run_age + 1;
  end

  // AXI4-Lite master

  int axi_timeout = 3000;
  bit response_stalls = 0;

  // Sequence steps act a quarter period after an edge, and resets an eighth, so that every input is set up
  // before the next edge and a reset is visible to transfers that start in the same cycle.
  task automatic core_step();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic ctrl_step();
    @(posedge ctrl_clk);
    #(period_ns / 4.0);
  endtask

  // A control reset drops the transfer. Outputs sampled between edges are those that the next edge takes.
  task automatic axi_write_now(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit dropped);
    int cycles;
    bit reset_next;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response_value;
    cycles = 0;
    response = RESPONSE_OKAY;
    dropped = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = !response_stalls;
    forever begin
      reset_next = !ctrl_rst_n;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      response_taken = s_axil_bvalid && s_axil_bready;
      response_value = s_axil_bresp;
      ctrl_step();
      if (reset_next) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        dropped = 1;
        return;
      end
      if (response_taken) begin
        response = response_value;
        s_axil_bready = 1'b0;
        return;
      end
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      s_axil_bready = !response_stalls || $urandom_range(0, 2) == 0;
      cycles = cycles + 1;
      if (cycles > axi_timeout) begin
        fail($sformatf("write to %h got no response", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        dropped = 1;
        return;
      end
    end
  endtask

  task automatic axi_read_now(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit dropped);
    int cycles;
    bit reset_next;
    bit address_taken;
    bit response_taken;
    logic [33:0] response_value;
    cycles = 0;
    data = '0;
    response = RESPONSE_OKAY;
    dropped = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = !response_stalls;
    forever begin
      reset_next = !ctrl_rst_n;
      address_taken = s_axil_arvalid && s_axil_arready;
      response_taken = s_axil_rvalid && s_axil_rready;
      response_value = {s_axil_rresp, s_axil_rdata};
      ctrl_step();
      if (reset_next) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        dropped = 1;
        return;
      end
      if (response_taken) begin
        {response, data} = response_value;
        s_axil_rready = 1'b0;
        return;
      end
      if (address_taken) s_axil_arvalid = 1'b0;
      s_axil_rready = !response_stalls || $urandom_range(0, 2) == 0;
      cycles = cycles + 1;
      if (cycles > axi_timeout) begin
        fail($sformatf("read of %h got no response", address));
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        dropped = 1;
        return;
      end
    end
  endtask

  // Register access against the model

  task automatic write_check(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] expected;
    logic [1:0] response;
    bit dropped;
    expected = registers.write_response(address);
    axi_write_now(address, data, strobe, response, dropped);
    if (dropped) begin
      fail($sformatf("write to %h dropped", address));
      return;
    end
    if (response !== expected) begin
      fail($sformatf("write to %h: expected response %0d, seen %0d", address, expected, response));
    end
    if (response == RESPONSE_OKAY) registers.write(address, data, strobe);
  endtask

  task automatic read_check(input logic [12:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    logic [1:0] expected_response;
    bit dropped;
    bit known;
    axi_read_now(address, data, response, dropped);
    if (dropped) begin
      fail($sformatf("read of %h dropped", address));
      return;
    end
    known = registers.read(address, !core_rst_n, expected_response, expected);
    if (response !== expected_response) begin
      fail($sformatf("read of %h: expected response %0d, seen %0d", address, expected_response, response));
    end else if (known && data !== expected) begin
      fail($sformatf("read of %h: expected %h, seen %h", address, expected, data));
    end

    // follow the codebook as read, so that one fault is reported once
    if (is_codebook(address) && response == RESPONSE_OKAY) codebook.set_word(address, data);
  endtask

  task automatic read_value(input logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit dropped;
    axi_read_now(address, data, response, dropped);
    if (dropped || response != RESPONSE_OKAY) fail($sformatf("read of %h failed", address));
  endtask

  // Waits

  task automatic core_wait(int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic ctrl_wait(int cycles);
    repeat (cycles) ctrl_step();
  endtask

  task automatic wait_frame_done(longint limit = 200000);
    longint start;
    start = core_cycle;
    while (stream.in_frame()) begin
      core_step();
      if (core_cycle - start > limit) begin
        fail($sformatf("frame %0d did not finish, %0d bins accepted", stream.frame_number, stream.bins_accepted));
        return;
      end
    end
  endtask

  // Wait for every predicted word, then a little longer for stray ones.
  task automatic wait_drained(longint limit = 100000);
    longint start;
    start = core_cycle;
    while (stream.in_frame() || stream.expected.size() != 0) begin
      core_step();
      if (core_cycle - start > limit) begin
        fail($sformatf("output stopped with %0d words missing", stream.expected.size()));
        stream.expected.delete();
        return;
      end
    end
    core_wait(64);
    ctrl_step();
  endtask

  task automatic wait_bins(int count);
    longint start;
    start = core_cycle;
    while (stream.frame_open && stream.bins_accepted < count) begin
      core_step();
      if (core_cycle - start > 100000) begin
        fail("input stopped");
        return;
      end
    end
  endtask

  task automatic wait_frame_number(int number);
    longint start;
    start = core_cycle;
    while (stream.frame_number < number) begin
      core_step();
      if (core_cycle - start > 100000) begin
        fail($sformatf("frame %0d never started", number));
        return;
      end
    end
  endtask

  task automatic strobe();
    int count_before;
    count_before = strobes_seen;
    strobe_length = $urandom_range(1, 3);
    while (strobes_seen == count_before) core_step();
    ctrl_step();
  endtask

  // Configuration

  task automatic configure_frame(int tiles, int shift, logic [31:0] phase_seed, logic [31:0] index_seed, bit enable);
    write_check(ADDRESS_TILES, 32'(tiles));
    write_check(ADDRESS_PHASE_SEED, phase_seed);
    write_check(ADDRESS_INDEX_SEED, index_seed);
    write_check(ADDRESS_CONTROL, 32'((shift << 8) | int'(enable)));
  endtask

  task automatic configure_random_frame(int tiles);
    configure_frame(tiles, $urandom_range(0, 7), $urandom | 32'd1, $urandom | 32'd1, 1);
  endtask

  // Random matrix entries: small values, full range, special values and unit phase codes
  function automatic logic [31:0] random_coefficient(int profile);
    logic [15:0] special [10];
    special = '{16'h0000, 16'h0001, 16'hFFFF, 16'h2000, 16'hE000, 16'h4000, 16'h8000, 16'h7FFF, 16'h1000, 16'h0800};
    case (profile)
      0: return {16'($urandom_range(0, 8191) - 4096), 16'($urandom_range(0, 8191) - 4096)};
      1: return $urandom;
      2: return {special[$urandom_range(0, 9)], special[$urandom_range(0, 9)]};
      default: begin
        case ($urandom_range(0, 3))
          0: return {16'h0000, 16'h0800};
          1: return {16'h0000, 16'hF800};
          2: return {16'h0800, 16'h0000};
          default: return {16'hF800, 16'h0000};
        endcase
      end
    endcase
  endfunction

  task automatic load_codebook();
    int profile;
    for (int matrix = 0; matrix < 64; matrix++) begin
      profile = $urandom_range(0, 3);
      for (int entry = 0; entry < 16; entry++) begin
        write_check(codebook_address(matrix, entry / 4, entry % 4), random_coefficient(profile));
      end
    end
    $display("codebook loaded, 64 matrices, at cycle %0d", core_cycle);
  endtask

  // Reset both domains, check the ID and load the codebook.
  task automatic bring_up();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_wait(2 * CORE_RESET_CYCLES);
    @(posedge ctrl_clk);
    #(period_ns / 8.0);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    ctrl_wait(4);
    read_check(ADDRESS_ID);
    load_codebook();
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(period_ns / 8.0);
    core_rst_n = 1'b1;
    $display("core reset of %0d cycles ends at cycle %0d", cycles, core_cycle);
  endtask

  // Returns in the cycle in which the released reset is first seen.
  task automatic ctrl_reset_pulse(int cycles);
    @(posedge ctrl_clk);
    #(period_ns / 8.0);
    ctrl_rst_n = 1'b0;
    repeat (cycles) @(posedge ctrl_clk);
    #(period_ns / 8.0);
    ctrl_rst_n = 1'b1;
    $display("control reset of %0d cycles ends at cycle %0d", cycles, core_cycle);
  endtask

  task automatic run_frame(int tiles);
    configure_random_frame(tiles);
    strobe();
    wait_frame_done();
    wait_drained();
  endtask

  task automatic read_all_registers();
    for (int offset = 0; offset <= int'(ADDRESS_FRAME_COUNT); offset += 4) read_check(13'(offset));
  endtask

  // Read one codebook row and compare it with the model.
  task automatic check_row(int sram, int row);
    for (int word = 0; word < 8; word++) begin
      read_check(codebook_address(row, 2 * sram + word / 4, word % 4));
    end
  endtask

  task automatic read_row(input int sram, input int row, output logic [31:0] words [8]);
    for (int word = 0; word < 8; word++) begin
      read_value(codebook_address(row, 2 * sram + word / 4, word % 4), words[word]);
    end
  endtask

  // The block still decodes after a disturbance: a codebook read and a short frame.
  task automatic check_block_works();
    source_on = 1;
    source_gap_percent = 0;
    sink_mode = SINK_ALWAYS;
    wait_frame_done();
    wait_drained();
    read_check(codebook_address($urandom_range(0, 63), $urandom_range(0, 3), $urandom_range(0, 3)));
    run_frame(1);
  endtask

  // Workload

  task automatic test_workload();
    real cycles_per_bin;
    real from_ns;
    bring_up();
    source_on = 1;
    sink_mode = SINK_ALWAYS;
    configure_random_frame(4);
    from_ns = $realtime;
    strobe();
    wait_frame_done();
    wait_drained();
    cycles_per_bin = real'(measured_cycles) / real'(measured_bins);
    $display("frame start to first ready: %0d cycles", last_start_delay);
    if (last_start_delay > 18) fail($sformatf("s_axis_tready rose %0d cycles after the strobe", last_start_delay));
    $display("FIGURE cycles_per_bin %0.3f", cycles_per_bin);
    if (cycles_per_bin > 16.0005) fail($sformatf("%0.3f cycles per bin at full rate", cycles_per_bin));
    $display("FIGURE power_from_ns %0.1f", from_ns);
    $display("FIGURE power_to_ns %0.1f", $realtime);
  endtask

  // Sink at one word in two cycles

  task automatic test_half_rate();
    real cycles_per_bin;
    bring_up();
    source_on = 1;
    sink_mode = SINK_HALF;
    configure_random_frame(4);
    strobe();
    wait_frame_done();
    wait_drained();
    cycles_per_bin = real'(measured_cycles) / real'(measured_bins);
    $display("FIGURE cycles_per_bin_half_rate %0.3f", cycles_per_bin);
    if (cycles_per_bin > 16.0005) fail($sformatf("%0.3f cycles per bin with the sink at half rate", cycles_per_bin));
  endtask

  // Random gaps on both streams

  task automatic test_stalls();
    bring_up();
    source_on = 1;
    source_gap_percent = 30;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 60;
    response_stalls = 1;
    run_frame(2);
    source_gap_percent = 70;
    sink_ready_percent = 85;
    run_frame(1);
    source_gap_percent = 5;
    sink_ready_percent = 55;
    run_frame(1);
  endtask

  // Long stops of the sink

  task automatic test_backpressure();
    bring_up();
    source_on = 1;
    sink_mode = SINK_STOPPED;
    configure_random_frame(3);
    strobe();
    while (stream.in_frame() || stream.expected.size() != 0) begin
      sink_mode = SINK_STOPPED;
      core_wait($urandom_range(2500, 4000));
      sink_mode = SINK_ALWAYS;
      core_wait($urandom_range(300, 800));
    end
    wait_drained();
    $display("longest input hold at a tile boundary: %0d cycles", longest_tile_hold);
    if (longest_tile_hold < 1000) fail("backpressure never held the input at a tile boundary");
  endtask

  // Frame sequences

  task automatic test_frames();
    int first;
    bring_up();
    source_on = 1;
    sink_mode = SINK_ALWAYS;

    // run frames back to back, each strobed one cycle after the last sample
    configure_frame(1, 0, $urandom | 1, $urandom | 1, 1);
    strobe();
    first = stream.frame_number;
    configure_frame(2, 7, $urandom | 1, $urandom | 1, 1);
    strobe_after_frame = 1;
    wait_frame_number(first + 1);
    $display("back-to-back frame started %0d cycles after the previous frame's last sample", strobe_cycle - frame_last_cycle);
    configure_frame(1, 3, 32'd0, 32'd0, 1);
    strobe_after_frame = 1;
    wait_frame_number(first + 2);
    wait_frame_done();
    wait_drained();
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_RESTART_COUNT);
    read_check(ADDRESS_FRAME_COUNT);

    // restart early in the middle of a bin of tile 0
    configure_frame(2, 4, $urandom | 1, $urandom | 1, 1);
    strobe();
    wait_bins(20);
    configure_frame(3, 1, $urandom | 1, $urandom | 1, 1);
    strobe_at_sample = BIN_SAMPLES / 2 - 1;
    wait_frame_number(first + 4);

    // restart early at a bin boundary in tile 1
    wait_bins(MODEL_TILE_BINS + 40);
    configure_frame(1, 6, $urandom | 1, $urandom | 1, 1);
    source_pause_at_bin = 1;
    while (!source_paused || s_axis_tvalid) core_step();
    core_wait(3);
    strobe();
    source_pause_at_bin = 0;
    wait_frame_done();
    wait_drained();
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_RESTART_COUNT);
    read_check(ADDRESS_FRAME_COUNT);
    write_check(ADDRESS_STATUS, 32'h0000_0100);
    read_check(ADDRESS_STATUS);

    // restart four times within a few bins, so that RESTART_COUNT passes 4
    configure_frame(2, 5, $urandom | 1, $urandom | 1, 1);
    strobe();
    for (int restart = 0; restart < 4; restart++) begin
      wait_bins(2 + restart);
      configure_frame(restart == 3 ? 1 : 2, restart, $urandom | 1, $urandom | 1, 1);
      strobe_at_sample = $urandom_range(1, BIN_SAMPLES - 1);
      wait_frame_number(stream.frame_number + 1);
    end
    wait_frame_done();
    wait_drained();
    read_check(ADDRESS_RESTART_COUNT);
    read_check(ADDRESS_FRAME_COUNT);

    // start an empty frame
    configure_frame(0, 2, $urandom, $urandom, 1);
    strobe();
    core_wait(100);
    ctrl_step();
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_FRAME_COUNT);

    // strobe with ENABLE clear
    configure_frame(1, 2, $urandom, $urandom, 0);
    strobe();
    core_wait(200);
    ctrl_step();
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_FRAME_COUNT);

    run_frame(1);
    read_check(ADDRESS_FRAME_COUNT);
  endtask

  // Codebook access and registers

  task automatic test_codebook();
    logic [31:0] words [8];
    logic [31:0] value;
    logic [12:0] unmapped [5];
    logic [3:0] strobes [8];
    int sram;
    int row;
    int frame;
    int offsets [$];
    int responses [$];
    int results [$];
    bit sorted_ok;
    unmapped = '{13'h020, 13'h024, 13'h100, 13'h800, 13'hFFC};
    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1010, 4'b0101, 4'b1110, 4'b0000};
    bring_up();

    // read back the whole codebook
    for (int entry = 0; entry < 1024; entry++) begin
      read_check(ADDRESS_CODEBOOK + 13'(4 * entry));
      if (entry % 256 == 255) $display("codebook readback, %0d words checked", entry + 1);
    end

    // write with byte strobes and a staging register kept between rows
    for (int trial = 0; trial < 4; trial++) begin
      row = $urandom_range(0, 63);
      sram = trial % 2;
      for (int word = 0; word < 8; word++) begin
        write_check(codebook_address(row, 2 * sram + word / 4, word % 4), $urandom, 4'($urandom_range(1, 15)));
      end
      check_row(sram, row);
    end
    row = $urandom_range(0, 63);
    write_check(codebook_address(row, 3, 3), $urandom);
    check_row(1, row);
    $display("byte strobes and staging register checked");

    // refuse writes while ENABLE is set
    write_check(ADDRESS_CONTROL, 32'h0000_0001);
    write_check(codebook_address(3, 0, 2), $urandom);
    write_check(codebook_address(3, 1, 3), $urandom);
    check_row(0, 3);

    // refuse writes during a frame, and serve reads while the decoder reads
    source_on = 1;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 90;
    configure_random_frame(2);
    strobe();
    write_check(ADDRESS_CONTROL, 32'h0000_0000);
    write_check(codebook_address(10, 2, 1), $urandom);
    write_check(codebook_address(10, 3, 3), $urandom);
    while (stream.in_frame()) begin
      read_check(codebook_address($urandom_range(0, 63), $urandom_range(0, 3), $urandom_range(0, 3)));
    end
    wait_drained();
    check_row(1, 10);
    write_check(codebook_address(11, 1, 3), $urandom);
    check_row(0, 11);
    $display("codebook writes refused during a frame and with ENABLE set");

    // check the ID, read-only fields and unmapped addresses
    read_check(ADDRESS_ID);
    write_check(ADDRESS_ID, 32'h1234_5678);
    read_check(ADDRESS_ID);
    write_check(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    read_check(ADDRESS_CONTROL);
    write_check(ADDRESS_TILES, 32'hFFFF_FFFF);
    read_check(ADDRESS_TILES);
    write_check(ADDRESS_RESTART_COUNT, 32'hFFFF_FFFF);
    write_check(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF);
    read_check(ADDRESS_RESTART_COUNT);
    read_check(ADDRESS_FRAME_COUNT);
    write_check(ADDRESS_STATUS, 32'hFFFF_FCFF);
    read_check(ADDRESS_STATUS);
    foreach (unmapped[index]) begin
      write_check(unmapped[index], 32'hFFFF_FFFF);
      read_check(unmapped[index]);
    end
    read_all_registers();

    // write registers under partial byte strobes, with ENABLE kept clear
    foreach (strobes[index]) begin
      for (logic [12:0] address = ADDRESS_CONTROL; address <= ADDRESS_INDEX_SEED; address += 4) begin
        write_check(address, $urandom & 32'hFFFF_FFFE, strobes[index]);
        read_check(address);
      end
    end
    write_check(ADDRESS_CONTROL, 32'h0000_0000);

    // ignore address bits 1 and 0
    read_check(ADDRESS_ID | 13'd3);
    write_check(ADDRESS_PHASE_SEED | 13'd2, $urandom);
    read_check(ADDRESS_PHASE_SEED);
    read_check(codebook_address(7, 2, 1) | 13'd1);
    read_check(13'h021);
    $display("registers checked");

    // meet codebook reads with register writes, and codebook writes with register reads
    for (int skew = -2; skew <= 2; skew++) begin
      row = $urandom_range(0, 63);
      fork
        begin
          ctrl_wait(skew > 0 ? skew : 0);
          write_check(ADDRESS_PHASE_SEED, $urandom);
          write_check(ADDRESS_INDEX_SEED, $urandom);
        end
        begin
          ctrl_wait(skew < 0 ? -skew : 0);
          read_check(codebook_address($urandom_range(0, 63), $urandom_range(0, 3), $urandom_range(0, 3)));
        end
      join
      fork
        begin
          ctrl_wait(skew > 0 ? skew : 0);
          for (int word = 0; word < 8; word++) write_check(codebook_address(row, word / 4, word % 4), $urandom);
        end
        begin
          ctrl_wait(skew < 0 ? -skew : 0);
          for (int count = 0; count < 8; count++) read_check(count % 2 ? ADDRESS_ID : ADDRESS_PHASE_SEED);
        end
      join
      check_row(0, row);
    end
    $display("codebook and register transfers met");

    // set the sticky bits and clear them by writing 1
    configure_frame(3, 2, $urandom | 1, $urandom | 1, 1);
    sink_mode = SINK_ALWAYS;
    strobe();
    wait_bins(5);
    tlast_flip_index = 3;
    wait_bins(7);
    configure_frame(3, 5, $urandom | 1, $urandom | 1, 1);
    frame = stream.frame_number;
    strobe_at_sample = BIN_SAMPLES / 2 + 1;
    wait_frame_number(frame + 1);
    wait_bins(2);
    read_check(ADDRESS_STATUS);
    write_check(ADDRESS_STATUS, 32'h0000_0300, 4'b1101);
    read_check(ADDRESS_STATUS);
    write_check(ADDRESS_STATUS, 32'h0000_0200);
    read_check(ADDRESS_STATUS);
    write_check(ADDRESS_STATUS, 32'h0000_0000);
    read_check(ADDRESS_STATUS);
    write_check(ADDRESS_STATUS, 32'h0000_0100);
    read_check(ADDRESS_STATUS);

    // Place an event in each cycle around a clear of TLAST_ERROR. Below 4 lanes an event can land only in a
    // sample slot, so it may come up to two empty slots late.
    for (int offset = -6; offset <= 20; offset++) begin
      longint write_cycle;
      longint planned_cycle;
      logic [1:0] response;
      bit dropped;
      ctrl_step();
      write_cycle = core_cycle + 10;
      planned_cycle = write_cycle + 4 + offset;
      tlast_flip_from = planned_cycle;
      while (core_cycle < write_cycle) ctrl_step();
      axi_write_now(ADDRESS_STATUS, 32'h0000_0200, 4'hF, response, dropped);
      while (core_cycle < planned_cycle + 4 + 2 * (4 - LANES)) ctrl_step();
      read_value(ADDRESS_STATUS, value);
      if (tlast_error_cycle < planned_cycle || tlast_error_cycle > planned_cycle + 3 + 2 * (4 - LANES)) begin
        fail($sformatf("TLAST_ERROR event planned for cycle %0d seen at cycle %0d", planned_cycle, tlast_error_cycle));
      end
      offsets.push_back(int'(tlast_error_cycle - last_aw_cycle));
      responses.push_back(int'(last_b_cycle - last_aw_cycle));
      results.push_back(int'(value[STATUS_TLAST_ERROR]));
    end
    tlast_flip_from = -1;
    sorted_ok = 1;
    for (int i = 0; i < offsets.size(); i++) begin
      $display("event %0d cycles after the clear was taken (response after %0d): TLAST_ERROR %0d", offsets[i],
               responses[i], results[i]);
      if (offsets[i] < 0 && results[i] != 0) fail("an event before the clear survived it");
      if (offsets[i] > responses[i] + 4 && results[i] != 1) fail("an event after the clear was lost");
      for (int j = 0; j < offsets.size(); j++) begin
        if (offsets[j] > offsets[i] && results[i] == 1 && results[j] == 0) sorted_ok = 0;
      end
    end
    if (!sorted_ok) fail("TLAST_ERROR after a clear is not monotonic in the event's cycle");
    write_check(ADDRESS_STATUS, 32'h0000_0300);
    wait_frame_done();
    wait_drained();
    read_check(ADDRESS_STATUS);
  endtask

  // Requests that meet: strobes around a bin boundary, codebook writes and reads at once, and commits
  // around a frame's end

  task automatic test_meet();
    int row;
    int errors_before;
    int commits_before_end;
    int commits_after_end;
    int acting_edge;
    int expected_result;
    string outcome;
    bring_up();
    source_on = 1;
    sink_mode = SINK_ALWAYS;

    // Sweep the strobe over the edges that follow a bin's last sample, with every sample offered at once. A
    // strobe acting in an empty slot restarts at once, and one acting at the next bin's first sample or later
    // lets that bin finish in the current frame.
    errors_before = error_count;
    configure_random_frame(2);
    strobe();
    for (int delay = 0; delay <= 6 - LANES; delay++) begin
      wait_bins(stream.bins_accepted + 3);
      configure_random_frame(delay == 6 - LANES ? 1 : 2);
      strobe_delay = delay;
      strobe_at_sample = BIN_SAMPLES - 1;
      wait_frame_number(stream.frame_number + 1);
      acting_edge = delay + 1;
      expected_result = acting_edge <= 4 - LANES ? STROBE_EARLY_AT_ONCE : STROBE_EARLY_PENDING;
      outcome = last_strobe_result == STROBE_EARLY_AT_ONCE ? "restart at once" : "restart after the bin";
      $display("strobe acting %0d edges after the bin's last sample: %s", acting_edge, outcome);
      if (last_strobe_result != expected_result) fail("the sweep did not place the strobe as planned");
    end
    strobe_delay = 0;
    wait_frame_done();
    wait_drained();
    read_check(ADDRESS_RESTART_COUNT);
    read_check(ADDRESS_FRAME_COUNT);
    $display("strobes around a bin boundary: %0d errors", error_count - errors_before);

    // meet codebook writes and reads on different rows
    errors_before = error_count;
    write_check(ADDRESS_CONTROL, 32'h0000_0000);
    for (int skew = -3; skew <= 3; skew++) begin
      row = $urandom_range(0, 31);
      response_stalls = skew % 2 != 0;
      fork
        begin
          ctrl_wait(skew > 0 ? skew : 0);
          for (int word = 0; word < 8; word++) write_check(codebook_address(2 * row, word / 4, word % 4), $urandom);
        end
        begin
          ctrl_wait(skew < 0 ? -skew : 0);
          for (int word = 0; word < 8; word++) read_check(codebook_address(2 * row + 1, word / 4, word % 4));
        end
      join
      check_row(0, 2 * row);
    end
    response_stalls = 0;
    $display("codebook writes and reads at once: %0d errors, writes held %0d edges, reads held %0d edges",
             error_count - errors_before, write_hold_edges, read_hold_edges);
    if (write_hold_edges == 0 || read_hold_edges == 0) fail("codebook writes and reads never met");

    // Sweep a row commit over the edges around the last sample of a frame whose restart is pending. The
    // codebook is free for a few cycles there, until the new frame starts. Whatever the response, the row
    // must be written exactly when it is OKAY.
    errors_before = error_count;
    commits_before_end = 0;
    commits_after_end = 0;
    for (int step = 0; step <= 9; step++) begin
      int sram;
      int shift;
      int offset;
      int answer_cycles;
      longint previous_last;
      logic [12:0] address;
      logic [31:0] word;
      logic [1:0] response;
      bit dropped;
      row = $urandom_range(0, 63);
      sram = step % 2;
      shift = $urandom_range(0, 7);
      address = codebook_address(row, 2 * sram + 1, 3);

      // stage the row, then hold the last sample of a one-tile frame
      write_check(ADDRESS_CONTROL, 32'(shift << 8));
      for (int p = 0; p < 7; p++) write_check(codebook_address(row, 2 * sram + p / 4, p % 4), $urandom);
      configure_frame(1, shift, $urandom | 1, $urandom | 1, 1);
      strobe();
      wait_bins(MODEL_TILE_BINS - 1);
      source_hold_last = 1;
      while (stream.sample_count != BIN_SAMPLES - 1 || s_axis_tvalid) core_step();

      // leave a restart pending and clear ENABLE
      strobe();
      write_check(ADDRESS_CONTROL, 32'(shift << 8));

      // send the commit and release the last sample
      previous_last = frame_last_cycle;
      word = $urandom;
      fork
        begin
          core_wait(step);
          axi_write_now(address, word, 4'hF, response, dropped);
        end
        begin
          core_wait(6 + step % 2);
          source_hold_last = 0;
        end
      join
      while (frame_last_cycle == previous_last) core_step();
      offset = int'(last_aw_cycle - frame_last_cycle);
      answer_cycles = int'(last_b_cycle - last_aw_cycle);
      $display("commit taken %0d cycles after the frame's last sample: response %0d after %0d cycles", offset,
               response, answer_cycles);
      if (dropped) begin
        fail($sformatf("commit to %h dropped", address));
      end else if (offset <= 0 && response != RESPONSE_SLVERR) begin
        fail("a commit taken at or before the frame's last sample was answered OKAY");
      end
      if (offset <= 0) commits_before_end = commits_before_end + 1;
      if (offset > 0 && offset <= 4 - LANES + 1) commits_after_end = commits_after_end + 1;
      if (response == RESPONSE_OKAY) begin
        codebook.write(address, word, 4'hF);
      end else begin
        codebook.forget_staging();
      end

      // let the new frame run, then read the row back
      wait_frame_done();
      wait_drained();
      check_row(sram, row);
    end
    $display("commits around a frame's end: %0d errors", error_count - errors_before);
    if (commits_before_end == 0 || commits_after_end == 0) fail("the commits never met the frame's end");
  endtask

  // Core reset alone

  task automatic test_core_reset();
    bring_up();
    source_on = 1;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;

    // send tlast wrong in the middle of a bin and on a bin's last sample
    configure_random_frame(3);
    strobe();
    wait_bins(10);
    tlast_flip_index = 6;
    wait_bins(30);
    tlast_flip_index = BIN_SAMPLES - 1;
    wait_bins(40);
    read_check(ADDRESS_STATUS);
    $display("%0d tlast errors injected", tlast_errors);

    // reset the core in the middle of a bin of tile 1
    wait_bins(MODEL_TILE_BINS + 50);
    while (stream.sample_count < LANES || stream.sample_count >= 3 * LANES) core_step();
    fork
      core_reset_pulse(40);
      begin
        ctrl_wait(5);
        read_check(ADDRESS_STATUS);
        read_check(ADDRESS_CONTROL);
        write_check(ADDRESS_PHASE_SEED, $urandom);
        read_check(ADDRESS_PHASE_SEED);
      end
    join
    core_wait(300);
    ctrl_step();
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_FRAME_COUNT);
    read_check(ADDRESS_RESTART_COUNT);
    if (words_checked == 0) fail("no output before the core reset");

    // restart at sample 0 of a bin with a new frame
    run_frame(1);

    // reset the core during codebook transfers
    write_check(ADDRESS_CONTROL, 32'h0000_0000);
    for (int delay = 0; delay <= 12; delay += 3) reset_sweep_point(1, 1, delay);
    for (int delay = 0; delay <= 12; delay += 3) reset_sweep_point(1, 0, delay);

    // hold codebook transfers off during a core reset, and serve register accesses
    fork
      core_reset_pulse(60);
      begin
        core_wait(8);
        ctrl_step();
        fork
          write_check(codebook_address(20, 0, 0), $urandom);
          begin
            read_check(ADDRESS_ID);
            read_check(ADDRESS_STATUS);
          end
        join
      end
    join
    for (int word = 1; word < 8; word++) write_check(codebook_address(20, word / 4, word % 4), $urandom);
    check_row(0, 20);
    fork
      core_reset_pulse(60);
      begin
        core_wait(8);
        ctrl_step();
        fork
          read_check(codebook_address(21, 2, 1));
          write_check(ADDRESS_INDEX_SEED, $urandom);
        join
      end
    join
    read_check(ADDRESS_INDEX_SEED);

    // access in the first cycle after the core reset ends
    for (int row = 30; row < 32; row++) begin
      @(posedge ctrl_clk);
      #(period_ns / 8.0);
      core_rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES / 2) @(posedge ctrl_clk);
      #(period_ns / 8.0);
      core_rst_n = 1'b1;
      for (int word = 0; word < 8; word++) write_check(codebook_address(row, word / 4, word % 4), $urandom);
      check_row(0, row);
    end
    @(posedge ctrl_clk);
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES / 2) @(posedge ctrl_clk);
    #(period_ns / 8.0);
    core_rst_n = 1'b1;
    read_check(codebook_address(31, 0, 0));

    // clear the sticky bits with a core reset
    configure_random_frame(1);
    strobe();
    wait_bins(3);
    tlast_flip_index = 2;
    wait_bins(6);
    core_reset_pulse(CORE_RESET_CYCLES);
    core_wait(8);
    ctrl_step();
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_FRAME_COUNT);
    run_frame(1);
  endtask

  // Control reset alone

  task automatic test_ctrl_reset();
    logic [31:0] old_row [8];
    logic [31:0] new_row [8];
    logic [31:0] seen [8];
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    int row;
    bring_up();
    source_on = 1;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 75;

    // finish the frame with its own settings, and start no new one
    configure_random_frame(2);
    strobe();
    wait_bins(100);
    fork
      begin
        axi_read_now(ADDRESS_FRAME_COUNT, data, response, dropped);
        if (!dropped) $display("read finished before the control reset");
      end
      begin
        ctrl_wait(1);
        ctrl_reset_pulse(6);
      end
    join
    read_all_registers();
    wait_frame_done();
    wait_drained();
    strobe();
    core_wait(100);
    ctrl_step();
    read_check(ADDRESS_FRAME_COUNT);
    run_frame(1);

    // reset the control domain in each cycle of a codebook commit
    write_check(ADDRESS_CONTROL, 32'h0000_0000);
    for (int delay = 0; delay < 12; delay++) begin
      row = $urandom_range(0, 63);
      for (int word = 0; word < 8; word++) begin
        void'(codebook.read(codebook_address(row, 2 + word / 4, word % 4), old_row[word]));
        new_row[word] = ~old_row[word] ^ $urandom;
        if (word < 7) write_check(codebook_address(row, 2 + word / 4, word % 4), new_row[word]);
      end
      fork
        axi_write_now(codebook_address(row, 3, 3), new_row[7], 4'hF, response, dropped);
        begin
          core_wait(delay);
          ctrl_reset_pulse(CTRL_RESET_CYCLES);
        end
      join
      ctrl_wait(2);
      read_row(1, row, seen);
      if (seen != old_row && seen != new_row) begin
        fail($sformatf("control reset %0d cycles into a commit left row %0d partly written", delay, row));
      end else if (!dropped && (response != RESPONSE_OKAY || seen != new_row)) begin
        fail($sformatf("commit answered before the control reset but row %0d not written", row));
      end
      $display("control reset %0d cycles into a commit: row %s", delay, seen == new_row ? "new" : "old");
      codebook.set_row(1, row, seen);
    end

    // access in the first cycle after the control reset ends
    ctrl_reset_pulse(CTRL_RESET_CYCLES);
    write_check(ADDRESS_PHASE_SEED, $urandom);
    read_check(ADDRESS_PHASE_SEED);
    ctrl_reset_pulse(CTRL_RESET_CYCLES);
    read_check(ADDRESS_ID);
    ctrl_reset_pulse(CTRL_RESET_CYCLES);
    write_check(codebook_address(40, 0, 0), $urandom);
    ctrl_reset_pulse(CTRL_RESET_CYCLES);
    read_check(codebook_address(40, 0, 0));
    run_frame(1);
  endtask

  // Minimum reset lengths

  // AXI4-Lite traffic that a reset may cut, checked by the protocol monitor only
  task automatic random_traffic(longint stop);
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    while (core_cycle < stop) begin
      if (!ctrl_rst_n) begin
        ctrl_step();
        continue;
      end
      case ($urandom_range(0, 3))
        0: axi_read_now(codebook_address($urandom_range(0, 63), $urandom_range(0, 3), $urandom_range(0, 3)), data,
                        response, dropped);
        1: axi_read_now(ADDRESS_STATUS, data, response, dropped);
        2: begin
          data = $urandom;
          axi_write_now(ADDRESS_PHASE_SEED, data, 4'hF, response, dropped);
          if (!dropped && response == RESPONSE_OKAY) registers.write(ADDRESS_PHASE_SEED, data, 4'hF);
        end
        default: ctrl_wait($urandom_range(1, 20));
      endcase
    end
  endtask

  task automatic min_reset(int kind);
    longint reset_cycle;
    int skew;
    string domain;
    source_on = 1;
    source_gap_percent = $urandom_range(0, 30);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = $urandom_range(50, 100);
    configure_random_frame($urandom_range(1, 2));
    strobe();
    reset_cycle = core_cycle + $urandom_range(300, 3000);
    fork
      random_traffic(reset_cycle + 40);
      begin
        while (core_cycle < reset_cycle) ctrl_step();
        case (kind)
          0: core_reset_pulse(CORE_RESET_CYCLES);
          1: ctrl_reset_pulse(CTRL_RESET_CYCLES);
          default: begin
            skew = $urandom_range(0, 3);
            fork
              ctrl_reset_pulse(CTRL_RESET_CYCLES);
              begin
                core_wait(skew);
                core_reset_pulse(CORE_RESET_CYCLES);
              end
            join
          end
        endcase
      end
    join
    ctrl_step();
    domain = kind == 0 ? "core" : kind == 1 ? "control" : "core and control";
    $display("minimum %s reset at cycle %0d done", domain, reset_cycle);
    check_block_works();
  endtask

  // A reset in a chosen cycle of a codebook transfer to row 0 of a random matrix
  task automatic reset_sweep_point(bit core, bit write, int delay);
    logic [31:0] old_row [8];
    logic [31:0] new_row [8];
    logic [31:0] seen [8];
    logic [31:0] data;
    logic [12:0] address;
    logic [1:0] response;
    bit dropped;
    int row;
    string domain;
    string transfer;
    string outcome;
    string state;
    row = $urandom_range(0, 63);
    address = codebook_address(row, 1, 3);
    for (int word = 0; word < 8; word++) begin
      void'(codebook.read(codebook_address(row, word / 4, word % 4), old_row[word]));
      new_row[word] = ~old_row[word] ^ $urandom;
      if (write && word < 7) write_check(codebook_address(row, word / 4, word % 4), new_row[word]);
    end

    // start the transfer and the reset
    ctrl_step();
    fork
      begin
        if (write) axi_write_now(address, new_row[7], 4'hF, response, dropped);
        else axi_read_now(address, data, response, dropped);
      end
      begin
        core_wait(delay);
        if (core) core_reset_pulse(CORE_RESET_CYCLES);
        else ctrl_reset_pulse(CTRL_RESET_CYCLES);
      end
    join
    ctrl_wait(4);
    read_row(0, row, seen);
    domain = core ? "core" : "control";
    transfer = write ? "write" : "read";
    outcome = dropped ? "dropped" : response == RESPONSE_OKAY ? "OKAY" : "SLVERR";
    state = seen == new_row ? "new" : seen == old_row ? "old" : "mixed";
    $display("%s reset %0d cycles into a codebook %s: %s, row %s", domain, delay, transfer, outcome, state);
    if (core && write) begin
      $display("core reset started %0d cycles after the address was taken", core_reset_cycle - last_aw_cycle);
    end

    // check the outcome
    if (seen != old_row && seen != new_row) fail($sformatf("row %0d partly written", row));
    if (core && dropped) fail("codebook transfer dropped by a core reset");
    if (!dropped && response != RESPONSE_OKAY && response != RESPONSE_SLVERR) fail("bad response");
    if (write && !dropped && response == RESPONSE_OKAY && seen != new_row) fail("codebook write answered OKAY, row not written");
    if (write && !dropped && response == RESPONSE_SLVERR && seen != old_row) fail("codebook write refused, row changed");
    if (!write && seen != old_row) fail("codebook read changed the row");
    if (!write && !dropped && response == RESPONSE_OKAY && data !== old_row[7]) begin
      fail($sformatf("codebook read answered OKAY with %h, expected %h", data, old_row[7]));
    end
    if (!write && !dropped && response == RESPONSE_SLVERR && data !== 0) fail("codebook read refused with data");
    codebook.set_row(0, row, seen);

    // Rewrite the whole row after a commit that a core reset refused, because the staging register is
    // undefined then.
    if (core && write && !dropped) begin
      if (response == RESPONSE_SLVERR) begin
        codebook.forget_staging();
        for (int word = 0; word < 8; word++) write_check(codebook_address(row, word / 4, word % 4), $urandom);
        check_row(0, row);
      end else begin
        codebook.stage(address, new_row[7], 4'hF);
      end
    end
  endtask

  task automatic test_min_reset();
    bring_up();
    for (int trial = 0; trial < 6; trial++) min_reset(trial % 3);

    source_on = 0;
    wait_frame_done();
    wait_drained();
    for (int kind = 0; kind < 4; kind++) begin
      for (int delay = 0; delay < 20; delay++) begin
        write_check(ADDRESS_CONTROL, 32'h0000_0000);
        reset_sweep_point(kind < 2, kind % 2 == 0, delay);
        check_block_works();
      end
    end
  endtask

  // Test sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    codebook = new();
    stream = new(LANES, codebook);
    registers = new(LANES, stream, codebook);
    $display("test %s, seed %0d, LANES %0d, core period %0.5f ns", test_name, seed, LANES, period_ns);
    case (test_name)
      "workload": test_workload();
      "half_rate": test_half_rate();
      "stalls": test_stalls();
      "backpressure": test_backpressure();
      "frames": test_frames();
      "codebook": test_codebook();
      "meet": test_meet();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      "min_reset": test_min_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (stream.expected.size() != 0) fail($sformatf("%0d predicted words never came out", stream.expected.size()));
    $display("%0d samples accepted, %0d words checked", samples_accepted, words_checked);
    finish_run();
  end

  // Watchdog
  initial begin
    #(1.0e6);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
