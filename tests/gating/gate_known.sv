// Clock gate enable checks in four states

package gate_known_pkg;
  int unsigned     gates;
  int unsigned     gates_known;
  longint unsigned edge_checks;
  int unsigned     failures;
endpackage

module gate_known #(
  // The specification's minimum reset length: every enable is known before such a reset ends
  parameter int KnownWithin = 4,
  parameter int ReportEvery = 1024
) (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  int unsigned edges;
  int unsigned id;
  bit          known;
  string       name;

  initial begin
    name = $sformatf("%m");
    id = gate_known_pkg::gates;
    gate_known_pkg::gates++;
    known = 1'b0;
    edges = 0;
  end

  function automatic void fail(input string message);
    gate_known_pkg::failures++;
    $error("gate_known %s: %s", name, message);
  endfunction

  // Arm once both enables are known at a rising edge
  always @(posedge clk) begin
    edges++;
    if (known) begin
      gate_known_pkg::edge_checks++;
    end else if (!$isunknown({enable, test_enable})) begin
      known = 1'b1;
      gate_known_pkg::gates_known++;
      if (gate_known_pkg::gates_known == gate_known_pkg::gates) begin
        $display("gate_known: all %0d gates known, the last at edge %0d of its clock", gate_known_pkg::gates,
                 edges);
      end
    end else if (edges == KnownWithin) begin
      fail($sformatf("enable %b, test enable %b still unknown at edge %0d", enable, test_enable, edges));
    end

    // Report progress from the first gate
    if (id == 0 && edges % ReportEvery == 0) begin
      $display("gate_known: edge %0d, %0d of %0d gates known, %0d edge checks, %0d failures", edges,
               gate_known_pkg::gates_known, gate_known_pkg::gates, gate_known_pkg::edge_checks,
               gate_known_pkg::failures);
    end
  end

  // Check sampled values, so that each edge sees the phase before it
  a_enables: assert property (@(posedge clk) known |-> !$isunknown({enable, test_enable}))
    else fail($sformatf("enable %b, test enable %b unknown at a rising edge", $sampled(enable),
                        $sampled(test_enable)));

  a_gated_low: assert property (@(posedge clk) known |-> !$isunknown(gated_clk))
    else fail("gated clock unknown in the low phase");

  a_gated_high: assert property (@(negedge clk) known |-> !$isunknown(gated_clk))
    else fail("gated clock unknown in the high phase");

  // Print only on a failure: a line after the bench's verdict fails the four-state check
  final begin
    if (id == 0 && gate_known_pkg::failures != 0) begin
      $display("gate_known: %0d gates, %0d known, %0d edge checks, %0d failures", gate_known_pkg::gates,
               gate_known_pkg::gates_known, gate_known_pkg::edge_checks, gate_known_pkg::failures);
      $display("BENCH FAIL");
    end
  end

endmodule

bind clock_gate gate_known u_gate_known (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
