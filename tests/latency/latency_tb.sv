// Decode latency measurement

`timescale 1ns/1ps

module latency_tb;

  import mimo_decoder_pkg::*;

  localparam real CORE_HALF_PERIOD = 0.454545;
  localparam int BINS = 2 * TILE_BINS;

  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        frame_start = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [12:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '1;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [12:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mimo_decoder dut (.*);

  // Generate both clocks with aligned rising edges
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    ctrl_clk <= ~ctrl_clk;
  end

  // Count core cycles
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Record each bin's last accepted sample and its last result taken from the store
  longint accepted [$];
  int     measured = 0;
  int     worst = 0;
  int     bound = 28;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
      accepted.push_back(cycle);
    end
    if (dut.store_valid && dut.store_channel == $clog2(CHANNELS)'(CHANNELS - 1)) begin
      if (accepted.size() == 0) begin
        $display("LATENCY FAIL: a last result left the store with no bin outstanding");
        $finish;
      end
      worst = int'(cycle - accepted[0]) > worst ? int'(cycle - accepted[0]) : worst;
      void'(accepted.pop_front());
      measured++;
    end
  end

  task automatic register_write(input logic [12:0] address, input logic [31:0] data);
    @(posedge ctrl_clk);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    do @(posedge ctrl_clk); while (!(s_axil_awready && s_axil_wready));
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    do @(posedge ctrl_clk); while (!s_axil_bvalid);
  endtask

  int sample;

  initial begin
    void'($value$plusargs("bound=%d", bound));

    // Reset both domains
    repeat (16) @(posedge core_clk);
    core_rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);

    // Set up a frame of two tiles
    register_write(13'h008, 32'd2);
    register_write(13'h00C, 32'h1234_5678);
    register_write(13'h010, 32'h8765_4321);
    register_write(13'h004, 32'h1);
    @(posedge core_clk);
    frame_start <= 1'b1;
    @(posedge core_clk);
    frame_start <= 1'b0;
    $display("latency: frame of %0d bins started", BINS);

    // Offer samples at full rate
    s_axis_tvalid <= 1'b1;
    sample = 0;
    while (sample < BINS * SYMBOLS * LANES) begin
      s_axis_tdata <= $urandom;
      s_axis_tlast <= sample % (SYMBOLS * LANES) == SYMBOLS * LANES - 1;
      do @(posedge core_clk); while (!s_axis_tready);
      sample++;
    end
    s_axis_tvalid <= 1'b0;
    repeat (100) @(posedge core_clk);

    $display("FIGURE decode_latency_cycles %0d", worst);
    if (measured != BINS) begin
      $display("LATENCY FAIL: %0d of %0d bins measured", measured, BINS);
    end else if (worst > bound) begin
      $display("LATENCY FAIL: worst %0d cycles, bound %0d", worst, bound);
    end else begin
      $display("LATENCY PASS: %0d bins, worst %0d cycles, bound %0d", measured, worst, bound);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
