// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED_BITS = 256;
  localparam real HALF_PERIOD = 2.0;

  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ctrl_rst_n = 1'b1;
  logic        frame_start = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [12:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [12:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mimo_decoder dut (.*);

  // Run both clocks at the shift period with aligned edges
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) ctrl_clk = ~ctrl_clk;

  int unsigned length [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknowns [CHAINS];
  int unsigned compared [CHAINS];
  logic        pattern [CHAINS][MAX_LENGTH + COMPARED_BITS];
  int unsigned cycles;
  int unsigned longest;
  int unsigned state;
  logic        expected;
  bit          failed;

  // Count the flops of each chain in the chain list
  task automatic read_chains(string path);
    int file;
    int chain;
    int order;
    string name;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift_tb: cannot open %s", path);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %s", chain, order, name) != 3 || chain < 0 || chain >= CHAINS) begin
        $display("scan_shift_tb: unreadable line in %s: %s", path, line);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain]++;
    end
    $fclose(file);
  endtask

  initial begin
    string chains_path;
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("scan_shift_tb: +chains=FILE is missing");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    read_chains(chains_path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > MAX_LENGTH) begin
        $display("scan_shift_tb: chain %0d has %0d flops, more than %0d", chain, length[chain],
                 MAX_LENGTH);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + COMPARED_BITS;

    // Fill the patterns from one xorshift sequence
    state = 32'h9e37_79b9;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end

    // Shift with scan_en high. A bit driven before rising edge k leaves a chain of N flops
    // after edge k + N - 1, inverted once per flop, because SDFH has only QN.
    $display("scan_shift_tb: shifting %0d cycles", cycles);
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 || cycle + 1 < length[chain]) continue;
        expected = pattern[chain][cycle + 1 - length[chain]] ^ length[chain][0];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) unknowns[chain]++;
        else if (scan_out[chain] !== expected) mismatches[chain]++;
      end
      if (cycle + 1 < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle + 1];
      end
      if ((cycle + 1) % 256 == 0) $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: missing from the chain list  FAIL", chain);
        failed = 1;
      end else begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown  %s", chain,
                 length[chain], compared[chain], mismatches[chain], unknowns[chain],
                 mismatches[chain] == 0 && unknowns[chain] == 0 ? "PASS" : "FAIL");
        if (mismatches[chain] != 0 || unknowns[chain] != 0) failed = 1;
      end
    end
    if (failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
