// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_LINK_PORT
  localparam int Chains = 2;
`elsif LEVEL_LOCAL_PORT
  localparam int Chains = 1;
`elsif LEVEL_ROUTER
  localparam int Chains = 10;
`else
  $error("scan shift: define LEVEL_LINK_PORT, LEVEL_LOCAL_PORT or LEVEL_ROUTER");
`endif

  localparam realtime ShiftPeriod = 5ns;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Run every chain's clock at the shift period, in phase
  always #(ShiftPeriod / 2) clk = ~clk;

  // Hold shift mode with the resets released
`ifdef LEVEL_LINK_PORT
  link_port dut (
    .core_clk(clk), .rx_clk(clk), .core_rst_n(1'b1), .rx_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));
`elsif LEVEL_LOCAL_PORT
  local_port dut (
    .core_clk(clk), .core_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));
`elsif LEVEL_ROUTER
  router dut (
    .core_clk(clk), .core_rst_n(1'b1),
    .lnk0_rx_clk(clk), .lnk1_rx_clk(clk), .lnk2_rx_clk(clk), .lnk3_rx_clk(clk),
    .lnk0_rx_rst_n(1'b1), .lnk1_rx_rst_n(1'b1), .lnk2_rx_rst_n(1'b1), .lnk3_rx_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));
`endif

  int unsigned length [Chains];
  bit invert [Chains];
  int unsigned pattern_length [Chains];
  bit stream [Chains][$];
  int unsigned errors [Chains];
  int unsigned ones [Chains];
  int unsigned zeros [Chains];
  bit captured [Chains][$];

  // Build a pattern of a walking one, alternating bits and a pseudo-random stretch
  function automatic void build_pattern(int chain);
    int unsigned quarter = (length[chain] + 3) / 4;
    logic [31:0] lfsr = 32'hACE1_0000 + chain;
    pattern_length[chain] = 2 * length[chain] + 64;
    stream[chain].delete();
    for (int unsigned n = 0; n < pattern_length[chain] + length[chain]; n++) begin
      if (n < quarter)
        stream[chain].push_back(n == quarter / 2);
      else if (n < 2 * quarter)
        stream[chain].push_back(n != quarter + quarter / 2);
      else if (n < 4 * quarter)
        stream[chain].push_back(n[0]);
      else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stream[chain].push_back(lfsr[0]);
      end
    end
  endfunction

  // Find the shift delay and polarity that best fit what came out
  function automatic void report_best_fit(int chain);
    int best_delay = 0;
    int best_polarity = 0;
    int unsigned best_errors = '1;
    for (int delay = length[chain] - 16; delay <= length[chain] + 16; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int unsigned count = 0;
        for (int unsigned bit_index = 0; bit_index < pattern_length[chain] - 16; bit_index++)
          if (captured[chain][bit_index + delay] != (stream[chain][bit_index] ^ polarity[0]))
            count++;
        if (count < best_errors) begin
          best_errors = count;
          best_delay = delay;
          best_polarity = polarity;
        end
      end
    end
    $display("scan shift: chain %0d fits best a delay of %0d cycles, %s, with %0d bits wrong",
             chain, best_delay, best_polarity ? "inverted" : "true", best_errors);
  endfunction

  initial begin
    int unsigned cycles = 0;
    int unsigned failed = 0;

    // Read the traced chain lengths and output polarity
    for (int chain = 0; chain < Chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0)
        $fatal(1, "scan shift: no traced length for chain %0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "scan shift: no traced polarity for chain %0d", chain);
      invert[chain] = value[0];
      build_pattern(chain);
      if (pattern_length[chain] + length[chain] > cycles)
        cycles = pattern_length[chain] + length[chain];
      $display("scan shift: chain %0d, %0d flops, %0d pattern bits", chain, length[chain],
               pattern_length[chain]);
    end

    // Drive and sample on the falling edge, away from the shifting edge
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        captured[chain].push_back(scan_out[chain]);
        if (cycle >= length[chain] && cycle < pattern_length[chain] + length[chain]) begin
          bit expected;
          expected = stream[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] === 1'b1) ones[chain]++;
          else zeros[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("scan shift: chain %0d bit %0d reads %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] <= cycle < stream[chain].size() ? stream[chain][cycle] : 1'b0;
      end
      if (cycle % 1000 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < Chains; chain++) begin
      if (errors[chain] != 0 || ones[chain] == 0 || zeros[chain] == 0) begin
        $display("FAIL: chain %0d, %0d of %0d bits wrong (%0d ones, %0d zeros read)", chain,
                 errors[chain], pattern_length[chain], ones[chain], zeros[chain]);
        report_best_fit(chain);
        failed++;
      end else begin
        $display("PASS: chain %0d, %0d bits through %0d flops", chain, pattern_length[chain],
                 length[chain]);
      end
    end
    if (failed != 0) $fatal(1, "scan shift: %0d of %0d chains failed", failed, Chains);
    $finish;
  end

endmodule
