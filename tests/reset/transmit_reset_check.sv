// Transmit words at a core reset
//
// The interface document (Ports) requires every bit of lnkN_tx_flit to be 0
// while lnkN_tx_valid is low, and (Resets) lnkN_tx_valid to fall as soon as
// core_rst_n asserts. So from the moment core_rst_n falls, every link sends
// a word of 0 with its valid low, without waiting for a core_clk edge.
//
// This checker is bound to the top-level testbench, where it reads only the
// router's pins. From the first assertion of core_rst_n on, it samples every
// link 1 ps after each fall of core_rst_n and at each falling edge of
// core_clk, so the rest of the asserting cycle, the first cycle after the
// first edge in reset and the cycles of the release are each checked. A
// sample fails when a link's valid is not 0 with core_rst_n low, or when its
// word is not 0 with its valid not 1. Before the first assertion nothing is
// checked, since the registers still hold their power-up contents then.
//
// At the end it prints one line of counts, which the run script holds to
// the test's expectations so that the check cannot pass without acting:
// TX_RESET_CHECK: A assertions, T0/T1/T2/T3 with a flit on link N, E first
// edges in reset, S samples, F failures.
module transmit_reset_check (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [3:0]   tx_valid,
  input logic [287:0] tx_flit [4]
);

  timeunit 1ps;
  timeprecision 1ps;

  bit          started;
  bit          first_edge_due;
  logic [3:0]  valid_before;
  int          assertions;
  int          in_traffic [4];
  int          first_edges;
  longint      samples;
  longint      failures;

  initial begin
    started = 1'b0;
    first_edge_due = 1'b0;
    valid_before = '0;
    assertions = 0;
    in_traffic = '{default: 0};
    first_edges = 0;
    samples = 0;
    failures = 0;
  end

  // Each link's valid as it stood before the reset took it down
  always @(tx_valid) begin
    if (core_rst_n === 1'b1) valid_before = tx_valid;
  end

  function automatic void sample(input string when);
    for (int link = 0; link < 4; link++) begin
      samples++;
      if (core_rst_n !== 1'b1 && tx_valid[link] !== 1'b0) begin
        failures++;
        if (failures <= 8) begin
          $display("TX_RESET_CHECK %s at %0t: lnk%0d_tx_valid %b with core_rst_n low", when, $time, link,
                   tx_valid[link]);
        end
      end
      if (tx_valid[link] !== 1'b1 && tx_flit[link] !== '0) begin
        failures++;
        if (failures <= 8) begin
          $display("TX_RESET_CHECK %s at %0t: lnk%0d_tx_flit %h with lnk%0d_tx_valid %b", when, $time, link,
                   tx_flit[link], link, tx_valid[link]);
        end
      end
    end
  endfunction

  // The assertion: every link at once, and note which links carried a flit
  always @(negedge core_rst_n) begin
    started = 1'b1;
    first_edge_due = 1'b1;
    assertions++;
    for (int link = 0; link < 4; link++) begin
      if (valid_before[link] === 1'b1) in_traffic[link]++;
    end
    #1;
    sample("after the assertion");
  end

  // The first edge in reset, whose cycle is sampled at the next falling edge
  always @(posedge core_clk) begin
    if (first_edge_due && core_rst_n === 1'b0) begin
      first_edge_due = 1'b0;
      first_edges++;
      @(negedge core_clk);
      sample("in the cycle after the first edge in reset");
    end else if (started) begin
      @(negedge core_clk);
      sample("at a falling edge");
    end
  end

  final begin
    $display("TX_RESET_CHECK: %0d assertions, %0d/%0d/%0d/%0d with a flit on link N, %0d first edges in reset, %0d samples, %0d failures",
             assertions, in_traffic[0], in_traffic[1], in_traffic[2], in_traffic[3], first_edges, samples,
             failures);
    if (failures != 0) $error("%0d transmit samples failed at or after a core reset", failures);
  end

endmodule

bind router_tb transmit_reset_check u_transmit_reset_check (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .tx_valid   (tx_valid),
  .tx_flit    (tx_flit)
);
