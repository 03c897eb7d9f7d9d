// Scan capture testbench

`timescale 1ns / 1ps

module scan_capture_tb;

  localparam realtime Period = 5ns;
  localparam realtime Edge = 2.5ns;
  localparam realtime Width = 0.4ns;

`include "bench.svh"

  logic [MaxLength-1:0] stream [Lanes][Chains];
  logic [HeldBits-1:0] held_value [Lanes];
  logic [MacroBits-1:0] macro_value [Lanes];
  int run_lane [Runs];
  logic [Domains-1:0] run_pulse [Runs];
  logic [Domains-1:0] run_second [Runs];
  int run_offset [Runs][Domains];

  logic [MaxLength-1:0] response [Chains];
  logic [Domains-1:0] pulse = '0;
  int offset [Domains];
  event tick;

  // Pulse each enabled clock once a cycle, at its own offset from the common edge
  for (genvar domain = 0; domain < Domains; domain++) begin : g_clock
    initial begin
      clock[domain] = 1'b0;
      forever begin
        @(tick);
        if (pulse[domain]) begin
          #(Edge + offset[domain] * 1ps);
          clock[domain] = 1'b1;
          #(Width);
          clock[domain] = 1'b0;
        end
      end
    end
  end

  // Run one cycle, pulsing the enabled clocks. The caller strobes and drives before it,
  // at the start of the cycle, where no clock changes.
  task automatic cycle(input logic [Domains-1:0] enabled);
    pulse = enabled;
    -> tick;
    #(Period);
  endtask

  // Name a capture for the log
  function automatic string describe(int run);
    string clocks = "";
    int phase = 0;
    for (int domain = Domains - 1; domain >= 0; domain--)
      if (run_pulse[run][domain] || run_second[run][domain]) begin
        clocks = {DomainName[domain], clocks == "" ? "" : "+", clocks};
        phase = run_offset[run][domain];
      end
    return $sformatf("%s pattern %0d, offset %0d ps", clocks, run_lane[run] % (Lanes / Domains), phase);
  endfunction

  initial begin
    int stimulus;
    int results;
    int count;
    string path;

    // Read the patterns and the list of captures
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "scan capture: no +stimulus=FILE");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "scan capture: cannot read %s", path);
    for (int lane = 0; lane < Lanes; lane++) begin
      count = $fscanf(stimulus, "%h %h", held_value[lane], macro_value[lane]);
      for (int chain = 0; chain < Chains; chain++)
        count += $fscanf(stimulus, "%h", stream[lane][chain]);
      if (count != Chains + 2) $fatal(1, "scan capture: pattern %0d is short in %s", lane, path);
    end
    for (int run = 0; run < Runs; run++) begin
      count = $fscanf(stimulus, "%d %h %h", run_lane[run], run_pulse[run], run_second[run]);
      for (int domain = 0; domain < Domains; domain++)
        count += $fscanf(stimulus, "%d", run_offset[run][domain]);
      if (count != Domains + 3) $fatal(1, "scan capture: capture %0d is short in %s", run, path);
    end
    $fclose(stimulus);
    if (!$value$plusargs("response=%s", path)) $fatal(1, "scan capture: no +response=FILE");
    results = $fopen(path, "w");
    if (results == 0) $fatal(1, "scan capture: cannot write %s", path);
    $display("scan capture: %0d captures, %0d chains, %0d shift cycles each", Runs, Chains, MaxLength);
    $fflush();

    // Start after an idle cycle, so that every clock process already waits for its tick.
    // A tick at time 0 can come before a process waits, and its pulse is then lost.
    #(Period);

    for (int run = 0; run <= Runs; run++) begin
      int lane;
      lane = run_lane[run < Runs ? run : Runs - 1];
      if (run < Runs) held = held_value[lane];

      // Shift the next pattern in and the last capture out, every clock in phase
      scan_en = 1'b1;
      for (int domain = 0; domain < Domains; domain++) offset[domain] = 0;
      for (int shift = 0; shift < MaxLength; shift++) begin
        for (int chain = 0; chain < Chains; chain++) begin
          response[chain][shift] = scan_out[chain];
          scan_in[chain] = run < Runs ? stream[lane][chain][shift] : 1'b0;
        end
        cycle('1);
      end
      if (run > 0) begin
        $fwrite(results, "%0d", run - 1);
        for (int chain = 0; chain < Chains; chain++) $fwrite(results, " %h", response[chain]);
        $fwrite(results, "\n");
      end
      if (run == Runs) break;

      // Capture with the memory outputs held, then return to shift
      scan_en = 1'b0;
      macro_hold = macro_value[lane];
      hold_macros();
      cycle('0);
      offset = run_offset[run];
      cycle(run_pulse[run]);
      if (run_second[run] != 0) cycle(run_second[run]);
      release_macros();
      cycle('0);
      $display("scan capture: %0d of %0d, %s", run + 1, Runs, describe(run));
      $fflush();
    end
    $fclose(results);
    $display("scan capture: done at %0t", $time);
    $finish;
  end

endmodule
