// Four-state reset check

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CORE_HALF_PERIOD = 0.454545;

  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        core_rst_n;
  logic        ctrl_rst_n;
  logic        frame_start = 1'b0;
  logic [31:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [12:0] s_axil_awaddr = 'x;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0]  s_axil_wstrb = 'x;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [12:0] s_axil_araddr = 'x;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  mimo_decoder dut (.*);

  // Generate both clocks with aligned rising edges
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    ctrl_clk <= ~ctrl_clk;
  end

  logic [7:0] control_outputs;
  assign control_outputs = {s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready,
                            s_axil_bvalid, s_axil_arready, s_axil_rvalid, scan_out[0]};

  int core_cycles;
  int unknown_cycles;

  initial begin
    // Hold both resets for their minimum lengths, the control one unless told to skip it
    core_rst_n = 1'b0;
    ctrl_rst_n = $test$plusargs("skip_ctrl_reset") ? 1'b1 : 1'b0;
    $display("reset: both resets asserted from an unknown state");
    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    $display("reset: released after 8 core cycles");

    // Watch the control outputs while the block idles and takes a frame strobe
    unknown_cycles = 0;
    for (core_cycles = 0; core_cycles < 64; core_cycles++) begin
      @(posedge core_clk);
      #0.1;
      frame_start = core_cycles == 20;
      if ($isunknown(control_outputs)) begin
        unknown_cycles++;
        $display("reset: cycle %0d after release, unknown control output %b", core_cycles, control_outputs);
      end
    end

    if (unknown_cycles == 0) begin
      $display("RESET CHECK PASS: no control output unknown in 64 cycles after reset");
    end else begin
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
