// Receive reset check of the FIFO entry words

// No entry word may change across a rising edge of rx_clk at which the
// receive reset is low. The words are sampled at the falling edges, half a
// cycle from the edges that load them, so the comparison does not depend on
// the order of events at a rising edge. An edge in scan shift is not
// checked, since the test enable opens the gates, nor an edge at the very
// time the reset moved, since the gate's latch then takes either value.
module receive_reset_check #(
  parameter int Depth = 6
) (
  input logic                    rx_clk,
  input logic                    rx_rst_n,
  input logic                    scan_en,
  input logic [Depth-1:0][287:0] entry_word
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [Depth-1:0][287:0] word_sample;
  logic [Depth-1:0][287:0] word_before;
  bit                      sampled;
  bit                      pending;
  longint                  reset_moved;
  longint                  edge_time;
  longint unsigned         edges;
  longint unsigned         changes;
  string                   name;

  initial begin
    name = $sformatf("%m");
    sampled = 1'b0;
    pending = 1'b0;
    reset_moved = -1;
    edges = 0;
    changes = 0;
  end

  always @(rx_rst_n) begin
    reset_moved = $time;
  end

  // Edge in reset: keep the words of the half cycle before it
  always @(posedge rx_clk) begin
    if (sampled && rx_rst_n === 1'b0 && scan_en === 1'b0 && reset_moved != $time) begin
      word_before = word_sample;
      pending = 1'b1;
      edge_time = $time;
      edges++;
    end
  end

  // Compare the half cycle after it, then sample again
  always @(negedge rx_clk) begin
    if (pending) begin
      pending = 1'b0;
      for (int e = 0; e < Depth; e++) begin
        if (entry_word[e] !== word_before[e]) begin
          changes++;
          if (changes <= 4) begin
            $display("RESET_CHECK %s: entry %0d changed across the edge at %0t in receive reset, from %h to %h",
                     name, e, edge_time, word_before[e], entry_word[e]);
          end
        end
      end
    end
    word_sample = entry_word;
    sampled = 1'b1;
  end

  final begin
    $display("RESET_CHECK %m: %0d edges checked in receive reset, %0d entry words changed", edges, changes);
    if (changes != 0) begin
      $error("%0d entry words changed across edges in receive reset", changes);
    end
  end

endmodule

bind rx_fifo receive_reset_check #(
  .Depth (RX_FIFO_DEPTH)
) u_receive_reset_check (
  .rx_clk     (rx_clk),
  .rx_rst_n   (rx_rst_n),
  .scan_en    (scan_en),
  .entry_word (entry_word)
);
