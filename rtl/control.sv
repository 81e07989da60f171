// Control registers and AXI4-Lite slave

module control
  import mimo_decoder_pkg::*;
(
  input  logic                   ctrl_clk,
  input  logic                   ctrl_reset,
  input  logic                   ctrl_rst_n,
  input  logic                   scan_en,

  // The low two address bits are not decoded because every register is a whole word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]            s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]            s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  output logic                   enable,
  output logic [SHIFT_WIDTH-1:0] shift,
  output logic [7:0]             tiles,
  output logic [31:0]            phase_seed,
  output logic [31:0]            index_seed,

  input  logic                   frame_active,
  input  logic                   core_in_reset,
  input  logic                   core_rst_n,
  input  logic                   restart_sticky,
  input  logic                   tlast_error_sticky,
  input  logic [15:0]            restart_count,
  input  logic [15:0]            frame_count,
  output logic                   restart_clear,
  output logic                   tlast_error_clear,
  input  logic                   saturated_sticky,
  output logic                   saturated_clear,

  output logic                   codebook_write,
  output logic                   codebook_read,
  output logic [9:0]             codebook_address,
  output logic [31:0]            codebook_write_data,
  output logic [3:0]             codebook_write_strobe,
  input  logic                   codebook_done,
  input  logic                   codebook_error,
  input  logic [31:0]            codebook_read_data
);

  localparam logic [2:0] REGISTER_ID            = 3'd0;
  localparam logic [2:0] REGISTER_CONTROL       = 3'd1;
  localparam logic [2:0] REGISTER_TILES         = 3'd2;
  localparam logic [2:0] REGISTER_PHASE_SEED    = 3'd3;
  localparam logic [2:0] REGISTER_INDEX_SEED    = 3'd4;
  localparam logic [2:0] REGISTER_STATUS        = 3'd5;
  localparam logic [2:0] REGISTER_RESTART_COUNT = 3'd6;
  localparam logic [2:0] REGISTER_FRAME_COUNT   = 3'd7;

  localparam logic [31:0] IDENTITY = {16'h4D44, 8'd2, 8'(LANES)};

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // core reset state
  logic core_reset_seen;
  logic core_idle;

  always_ff @(posedge ctrl_clk) begin
    core_reset_seen <= core_in_reset;
  end

  // Hold codebook readies low from the first edge that samples the core reset port, because
  // the registered copy follows it two to four core cycles later.
  assign core_idle = core_rst_n & ~core_reset_seen;

  // channel state
  logic        write_pending;
  logic        write_ready;
  logic        write_waiting;
  logic        write_response;
  logic        write_error;
  logic [12:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic        read_pending;
  logic        read_ready;
  logic        read_waiting;
  logic        read_response;
  logic        read_error;
  logic [12:2] read_address;

  // capture write request
  logic write_capture;
  logic write_request_clock;

  assign write_capture = s_axil_awvalid & s_axil_wvalid & ~write_pending & ~write_waiting & ~write_response;

  clock_gate u_write_request_gate (
    .clk        (ctrl_clk),
    .enable     (write_capture),
    .test_enable(scan_en),
    .gated_clk  (write_request_clock)
  );

  always_ff @(posedge write_request_clock) begin
    write_address <= s_axil_awaddr[12:2];
    write_data <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  // decode write address
  logic write_to_codebook;
  logic write_to_registers;
  logic write_unmapped;
  logic codebook_locked;
  logic write_codebook_issue;

  assign write_to_codebook = write_address[12];
  assign write_to_registers = ~write_address[12] & (write_address[11:5] == '0);
  assign write_unmapped = ~write_address[12] & (write_address[11:5] != '0);
  assign codebook_locked = enable | frame_active;
  assign write_codebook_issue = write_ready & write_to_codebook & ~codebook_locked;

  // Codebook ready waits for the other channel, and the write wins a tie.
  logic write_claims_codebook;
  logic read_claims_codebook;

  assign write_claims_codebook = write_waiting | write_pending & write_to_codebook;
  assign read_claims_codebook = read_waiting | read_ready & read_address[12];

  // A ready is raised one cycle after the request is captured and stays high for one cycle. The
  // master holds valid until it is accepted, so a high ready always completes the handshake.
  always_ff @(posedge ctrl_clk) begin
    write_pending <= ~ctrl_reset & (write_capture | write_pending & ~write_ready);
    write_ready <= ctrl_rst_n & write_pending & ~write_ready & (~write_to_codebook | core_idle & ~read_claims_codebook);
    write_waiting <= ~ctrl_reset & (write_codebook_issue | write_waiting & ~codebook_done);
    write_response <= ctrl_rst_n & (write_ready & ~write_codebook_issue | write_waiting & codebook_done | write_response & ~s_axil_bready);
  end

  always_ff @(posedge ctrl_clk) begin
    if (write_ready) begin
      write_error <= write_unmapped | write_to_codebook & codebook_locked;
    end
    else if (write_waiting & codebook_done) begin
      write_error <= codebook_error;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bvalid = write_response;
  assign s_axil_bresp = write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // select written register
  logic control_write;
  logic tiles_write;
  logic phase_seed_write;
  logic index_seed_write;
  logic status_write;

  assign control_write = write_ready & write_to_registers & (write_address[4:2] == REGISTER_CONTROL);
  assign tiles_write = write_ready & write_to_registers & (write_address[4:2] == REGISTER_TILES);
  assign phase_seed_write = write_ready & write_to_registers & (write_address[4:2] == REGISTER_PHASE_SEED);
  assign index_seed_write = write_ready & write_to_registers & (write_address[4:2] == REGISTER_INDEX_SEED);
  assign status_write = write_ready & write_to_registers & (write_address[4:2] == REGISTER_STATUS);

  // CONTROL
  logic control_clock;

  clock_gate u_control_gate (
    .clk        (ctrl_clk),
    .enable     (control_write | ctrl_reset),
    .test_enable(scan_en),
    .gated_clk  (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (ctrl_reset) begin
      enable <= 1'b0;
      shift <= '0;
    end
    else begin
      if (write_strobe[0]) begin
        enable <= write_data[0];
      end
      if (write_strobe[1]) begin
        shift <= write_data[8 +: SHIFT_WIDTH];
      end
    end
  end

  // TILES
  logic tiles_clock;

  clock_gate u_tiles_gate (
    .clk        (ctrl_clk),
    .enable     (tiles_write | ctrl_reset),
    .test_enable(scan_en),
    .gated_clk  (tiles_clock)
  );

  always_ff @(posedge tiles_clock) begin
    if (ctrl_reset) begin
      tiles <= 8'd1;
    end
    else if (write_strobe[0]) begin
      tiles <= write_data[7:0];
    end
  end

  // PHASE_SEED
  logic phase_seed_clock;

  clock_gate u_phase_seed_gate (
    .clk        (ctrl_clk),
    .enable     (phase_seed_write | ctrl_reset),
    .test_enable(scan_en),
    .gated_clk  (phase_seed_clock)
  );

  always_ff @(posedge phase_seed_clock) begin
    for (int b = 0; b < 4; b++) begin
      if (ctrl_reset) begin
        phase_seed[8*b +: 8] <= '0;
      end
      else if (write_strobe[b]) begin
        phase_seed[8*b +: 8] <= write_data[8*b +: 8];
      end
    end
  end

  // INDEX_SEED
  logic index_seed_clock;

  clock_gate u_index_seed_gate (
    .clk        (ctrl_clk),
    .enable     (index_seed_write | ctrl_reset),
    .test_enable(scan_en),
    .gated_clk  (index_seed_clock)
  );

  always_ff @(posedge index_seed_clock) begin
    for (int b = 0; b < 4; b++) begin
      if (ctrl_reset) begin
        index_seed[8*b +: 8] <= '0;
      end
      else if (write_strobe[b]) begin
        index_seed[8*b +: 8] <= write_data[8*b +: 8];
      end
    end
  end

  // STATUS clears
  always_ff @(posedge ctrl_clk) begin
    restart_clear <= status_write & write_strobe[1] & write_data[8];
    tlast_error_clear <= status_write & write_strobe[1] & write_data[9];
    saturated_clear <= status_write & write_strobe[1] & write_data[10];
  end

  // capture read request
  logic read_capture;
  logic read_request_clock;

  assign read_capture = s_axil_arvalid & ~read_pending & ~read_waiting & ~read_response;

  clock_gate u_read_request_gate (
    .clk        (ctrl_clk),
    .enable     (read_capture),
    .test_enable(scan_en),
    .gated_clk  (read_request_clock)
  );

  always_ff @(posedge read_request_clock) begin
    read_address <= s_axil_araddr[12:2];
  end

  // decode read address
  logic read_from_codebook;
  logic read_from_registers;
  logic read_unmapped;
  logic read_codebook_issue;

  assign read_from_codebook = read_address[12];
  assign read_from_registers = ~read_address[12] & (read_address[11:5] == '0);
  assign read_unmapped = ~read_address[12] & (read_address[11:5] != '0);
  assign read_codebook_issue = read_ready & read_from_codebook;

  // run read channel
  always_ff @(posedge ctrl_clk) begin
    read_pending <= ~ctrl_reset & (read_capture | read_pending & ~read_ready);
    read_ready <= ctrl_rst_n & read_pending & ~read_ready & (~read_from_codebook | core_idle & ~write_claims_codebook);
    read_waiting <= ~ctrl_reset & (read_codebook_issue | read_waiting & ~codebook_done);
    read_response <= ctrl_rst_n & (read_ready & ~read_from_codebook | read_waiting & codebook_done | read_response & ~s_axil_rready);
  end

  // select read register
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (read_from_registers) begin
      case (read_address[4:2])
        REGISTER_ID:            register_value = IDENTITY;
        REGISTER_CONTROL:       register_value = {21'd0, shift, 7'd0, enable};
        REGISTER_TILES:         register_value = {24'd0, tiles};
        REGISTER_PHASE_SEED:    register_value = phase_seed;
        REGISTER_INDEX_SEED:    register_value = index_seed;
        REGISTER_STATUS:        register_value = {21'd0, saturated_sticky, tlast_error_sticky, restart_sticky, 6'd0, core_reset_seen,
                                                  frame_active};
        REGISTER_RESTART_COUNT: register_value = {16'd0, restart_count};
        REGISTER_FRAME_COUNT:   register_value = {16'd0, frame_count};
      endcase
    end
  end

  // load read data
  logic read_data_load;
  logic read_data_clock;

  assign read_data_load = read_ready & ~read_from_codebook | read_waiting & codebook_done;

  clock_gate u_read_data_gate (
    .clk        (ctrl_clk),
    .enable     (read_data_load),
    .test_enable(scan_en),
    .gated_clk  (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (~read_waiting) begin
      s_axil_rdata <= register_value;
    end
    else if (codebook_error) begin
      s_axil_rdata <= '0;
    end
    else begin
      s_axil_rdata <= codebook_read_data;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (read_ready) begin
      read_error <= read_unmapped;
    end
    else if (read_waiting & codebook_done) begin
      read_error <= codebook_error;
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rvalid = read_response;
  assign s_axil_rresp = read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // issue codebook access
  logic codebook_address_clock;

  clock_gate u_codebook_address_gate (
    .clk        (ctrl_clk),
    .enable     (write_codebook_issue | read_codebook_issue),
    .test_enable(scan_en),
    .gated_clk  (codebook_address_clock)
  );

  always_ff @(posedge codebook_address_clock) begin
    if (write_codebook_issue) begin
      codebook_address <= write_address[11:2];
    end
    else begin
      codebook_address <= read_address[11:2];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    codebook_write <= write_codebook_issue;
    codebook_read <= read_codebook_issue;
  end

  assign codebook_write_data = write_data;
  assign codebook_write_strobe = write_strobe;

endmodule
