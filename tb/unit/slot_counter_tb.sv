// Slot counter unit test

`timescale 1ns/1ps

module slot_counter_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       stat_run = 1'b0;
  logic       cfg_busy = 1'b0;
  logic       drain_write = 1'b0;
  logic [7:0] drain_data = 8'd0;
  logic [7:0] sched_slot;
  logic       sched_act;
  logic       sched_start;
  logic       sched_running;
  logic       sched_draining;
  logic       stat_running;

  int cycle = 0;
  int errors = 0;
  int act_rise = -1;
  int act_fall = -1;
  int starts = 0;
  logic       last_act = 1'b0;
  logic       last_running = 1'b0;
  logic [7:0] last_slot = 8'd0;

  slot_counter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .stat_run       (stat_run),
    .cfg_busy       (cfg_busy),
    .drain_write    (drain_write),
    .drain_data     (drain_data),
    .sched_slot     (sched_slot),
    .sched_act      (sched_act),
    .sched_start    (sched_start),
    .sched_running  (sched_running),
    .sched_draining (sched_draining),
    .stat_running   (stat_running)
  );

  always #5 clk = ~clk;

  task automatic fail(input string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Check the rules that hold in every cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (sched_act && last_act && sched_slot != 8'(last_slot + 8'd1)) begin
        fail($sformatf("slot %0d follows %0d", sched_slot, last_slot));
      end
      if (sched_act && !last_act) begin
        act_rise = cycle;
        if (sched_slot != 8'd0) begin
          fail("first read is not slot 0");
        end
      end
      if (!sched_act && last_act) begin
        act_fall = cycle;
        if (last_slot != 8'd255) begin
          fail($sformatf("reads stop after slot %0d", last_slot));
        end
      end
      if (sched_start != (sched_act && !last_act)) begin
        fail("start pulse not beside the first read");
      end
      if (sched_start) begin
        starts++;
      end
      if (stat_running && !last_running) begin
        if (cycle != act_rise + 3) begin
          fail($sformatf("stat_running rose %0d cycles after the first read", cycle - act_rise));
        end
      end
      if (!stat_running && last_running) begin
        if (cycle != act_fall + 10) begin
          fail($sformatf("stat_running fell %0d cycles after the last read", cycle - act_fall + 1));
        end
      end
      if (sched_act && !sched_running) begin
        fail("configuration open while reading");
      end
      last_act = sched_act;
      last_running = stat_running;
      last_slot = sched_slot;
    end else begin
      last_act = 1'b0;
      last_running = 1'b0;
    end
  end

  task automatic step(input int n);
    repeat (n) @(negedge clk);
  endtask

  // Wait for the first read after a request, and check when it came
  task automatic expect_start(input int earliest, input string name);
    int limit;
    limit = 0;
    while (!sched_act && limit < 2000) begin
      step(1);
      limit++;
    end
    step(1);
    if (!sched_act) begin
      fail({name, ": never started"});
    end else if (act_rise != earliest) begin
      fail($sformatf("%s: started in cycle %0d, expected %0d", name, act_rise, earliest));
    end
  endtask

  // Drop stat_run and check the frame count of the drain
  task automatic stop_and_check(input int drains, input string name);
    int first_low;
    int issued;
    int expected_last;
    stat_run = 1'b0;
    step(1);
    first_low = cycle;
    issued = int'(sched_slot);
    if (!sched_draining) begin
      fail({name, ": not draining in the cycle after the stop"});
    end
    expected_last = first_low + (255 - issued) + 256 * drains;
    while (stat_running || sched_act) begin
      if (cycle > first_low + 256 * (drains + 2)) begin
        fail({name, ": never stopped"});
        break;
      end
      if (!sched_draining) begin
        fail({name, ": draining fell early"});
      end
      step(1);
    end
    if (act_fall != expected_last + 1) begin
      fail($sformatf("%s: last read in cycle %0d, expected %0d", name, act_fall - 1, expected_last));
    end
    step(1);
    if (sched_draining) begin
      fail({name, ": still draining after stop"});
    end
    $display("  %s: stop seen at slot %0d, %0d drain frames, last read cycle %0d", name, issued, drains,
             act_fall - 1);
  endtask

  initial begin
    $display("slot_counter_tb: reset with stat_run high");
    stat_run = 1'b1;
    step(5);
    rst_n = 1'b1;
    step(600);
    if (act_rise != -1 || stat_running) begin
      fail("started without a rising edge after reset");
    end
    if (!sched_running) begin
      fail("configuration open while stat_run is high");
    end

    $display("slot_counter_tb: start and stop with the default drain");
    stat_run = 1'b0;
    step(3);
    if (sched_running) begin
      fail("configuration closed while stopped");
    end
    stat_run = 1'b1;
    step(1);
    expect_start(cycle + 1, "default start");
    step(100);
    stop_and_check(1, "default drain");

    $display("slot_counter_tb: start waits for a table write in flight");
    step(20);
    cfg_busy = 1'b1;
    stat_run = 1'b1;
    step(30);
    if (sched_act) begin
      fail("started during a table write");
    end
    cfg_busy = 1'b0;
    step(1);
    expect_start(cycle, "interlock start");
    step(40);

    $display("slot_counter_tb: stop at each side of a frame end");
    while (sched_slot != 8'd254) begin
      step(1);
    end
    stop_and_check(1, "stop before slot 255");
    drain_write = 1'b1;
    drain_data = 8'd0;
    step(1);
    drain_write = 1'b0;
    stat_run = 1'b1;
    step(1);
    expect_start(cycle + 1, "restart");
    while (sched_slot != 8'd255) begin
      step(1);
    end
    stop_and_check(0, "stop at slot 255, no drain frame");

    $display("slot_counter_tb: three drain frames");
    drain_write = 1'b1;
    drain_data = 8'd3;
    step(1);
    drain_write = 1'b0;
    stat_run = 1'b1;
    step(1);
    expect_start(cycle + 1, "start for a long drain");
    step(300);
    stop_and_check(3, "three drain frames");

    $display("slot_counter_tb: run request during the drain restarts after it");
    stat_run = 1'b1;
    step(1);
    expect_start(cycle + 1, "start before a short stop");
    step(10);
    stat_run = 1'b0;
    step(2);
    stat_run = 1'b1;
    while (stat_running || sched_act || act_fall < act_rise) begin
      step(1);
    end
    begin
      int stopped_at;
      stopped_at = cycle;
      expect_start(stopped_at + 1, "restart after the drain");
    end
    step(50);

    $display("slot_counter_tb: reset while running with stat_run high");
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step(700);
    if (sched_act || stat_running) begin
      fail("running after reset with stat_run held high");
    end
    stat_run = 1'b0;
    step(2);
    stat_run = 1'b1;
    step(1);
    expect_start(cycle + 1, "start after reset");
    step(20);

    if (starts != 7) begin
      fail($sformatf("%0d start pulses, expected 7", starts));
    end
    if (errors == 0) begin
      $display("slot_counter_tb: PASS");
    end else begin
      $error("slot_counter_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("slot_counter_tb: watchdog expired");
    $finish;
  end

endmodule
