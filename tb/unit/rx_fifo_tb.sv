// Receive FIFO unit testbench

`timescale 1ps / 1ps

module rx_fifo_tb;

  parameter int DEPTH = 4;

  // Link delay in whole cycles from the core edge to the write of seq 0
  localparam int Delay = 5;

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_raw_n = 1'b1;
  logic         rx_rst_n;
  logic         rx_rst_core_n;
  logic         wr_valid = 1'b0;
  logic         wr_frame = 1'b0;
  logic [287:0] wr_word = '0;
  logic         start = 1'b0;
  logic [7:0]   slot = 8'd0;
  logic         run = 1'b0;
  logic [7:0]   offset = 8'd0;
  logic         rd_valid;
  logic [287:0] rd_word;
  logic         align_error;

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_raw_n & core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rx_rst_n)
  );

  sync_2ff u_rx_reset_core (
    .clk (core_clk),
    .d   (rx_rst_n),
    .q   (rx_rst_core_n)
  );

  rx_fifo #(
    .RX_FIFO_DEPTH (DEPTH)
  ) dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .wr_valid      (wr_valid),
    .wr_frame      (wr_frame),
    .wr_word       (wr_word),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_rst_core_n (rx_rst_core_n),
    .start         (start),
    .slot          (slot),
    .run           (run),
    .offset        (offset),
    .rd_valid      (rd_valid),
    .rd_word       (rd_word),
    .align_error   (align_error)
  );

  int  phase_ps = 100;
  int  skip_edges = 0;
  int  cycle = 0;
  int  start_cycle = 1 << 30;
  int  send_seq = -1000;
  int  extra_frame_seq = -1;
  int  missing_frame_seq = -1;
  bit  running = 1'b0;
  int  errors = 0;
  int  align_errors = 0;
  int  valid_count = 0;
  int  wrong_count = 0;
  int  first_valid = -1;
  int  last_valid = -1;
  int  gap_count = 0;

  // Build the word of a sequence number
  function automatic logic [287:0] pattern(int seq);
    logic [31:0] value;
    value = 32'(seq);
    return {9{value}} ^ {288{value[0]}};
  endfunction

  // Run the core clock, and a receive edge phase_ps after each core edge
  initial begin
    forever begin
      #454;
      core_clk = 1'b1;
      #455;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (skip_edges > 0) begin
      skip_edges = skip_edges - 1;
    end else begin
      int seq;
      seq = send_seq;
      send_seq = send_seq + 1;
      fork
        begin
          #(phase_ps);
          wr_valid = seq >= 0;
          wr_frame = (seq >= 0 && seq % 256 == 0 && seq != missing_frame_seq) || seq == extra_frame_seq;
          wr_word = seq >= 0 ? pattern(seq) : '0;
          rx_clk = 1'b1;
          #454;
          rx_clk = 1'b0;
        end
      join_none
    end
  end

  // Check the read register of the cycle that ends, then drive the next one
  always @(posedge core_clk) begin
    int checked;
    int expected;
    checked = cycle;
    cycle = cycle + 1;
    if (core_rst_n) begin
      if (align_error) begin
        align_errors = align_errors + 1;
      end
      if (rd_valid) begin
        expected = checked - start_cycle - int'(offset);
        if (rd_word !== pattern(expected)) begin
          wrong_count = wrong_count + 1;
          if (wrong_count < 5) begin
            $display("  cycle %0d: read %h, expected seq %0d", checked, rd_word[31:0], expected);
          end
        end
        if (first_valid < 0) begin
          first_valid = checked;
        end else if (checked != last_valid + 1) begin
          gap_count = gap_count + 1;
        end
        last_valid = checked;
        valid_count = valid_count + 1;
      end
    end
    slot <= 8'(cycle - start_cycle);
    run <= running && cycle >= start_cycle;
    start <= cycle == start_cycle - 3;
  end

  task automatic clear_counts();
    align_errors = 0;
    valid_count = 0;
    wrong_count = 0;
    first_valid = -1;
    last_valid = -1;
    gap_count = 0;
  endtask

  // Begin a schedule in 10 cycles with seq 0 written Delay cycles after slot 0
  task automatic begin_schedule(int link_delay);
    start_cycle = cycle + 10;
    send_seq = cycle + 1 - start_cycle - link_delay;
    running = 1'b1;
    clear_counts();
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    running = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      errors = errors + 1;
      $display("  FAIL: %s (valid %0d from %0d to %0d, gaps %0d, wrong %0d, align errors %0d)",
               what, valid_count, first_valid, last_valid, gap_count, wrong_count, align_errors);
    end
  endtask

  // Run three frames at one phase and offset and check every word
  task automatic aligned_run(int phase, int offset_value);
    int expected_first;
    core_reset(4);
    phase_ps = phase;
    offset = 8'(offset_value);
    repeat (4) @(negedge core_clk);
    begin_schedule(Delay);
    repeat (10 + 3 * 256 + 20) @(negedge core_clk);
    expected_first = start_cycle + 256 + offset_value;
    expect_true(align_errors == 0, $sformatf("no alignment error, phase %0d offset %0d", phase, offset_value));
    expect_true(wrong_count == 0, $sformatf("words in their slots, phase %0d offset %0d", phase, offset_value));
    expect_true(first_valid == expected_first, $sformatf("first word in slot offset of frame 1, phase %0d offset %0d (got %0d, want %0d)",
                phase, offset_value, first_valid, expected_first));
    expect_true(gap_count == 0 && last_valid == cycle - 1, $sformatf("a word every cycle, phase %0d offset %0d", phase, offset_value));
  endtask

  // Check that an offset outside the window is flagged and reads no wrong word
  task automatic misaligned_run(int phase, int offset_value);
    core_reset(4);
    phase_ps = phase;
    offset = 8'(offset_value);
    repeat (4) @(negedge core_clk);
    begin_schedule(Delay);
    repeat (10 + 3 * 256) @(negedge core_clk);
    expect_true(align_errors == 1, $sformatf("one alignment error, phase %0d offset %0d", phase, offset_value));
    expect_true(wrong_count == 0, $sformatf("no wrong word, phase %0d offset %0d", phase, offset_value));
  endtask

  int phases[10] = '{15, 120, 250, 380, 454, 520, 650, 780, 880, 894};

  initial begin
    $display("rx_fifo_tb: depth %0d", DEPTH);

    // Sweep the receive phase over every offset of the safe window
    $display("phase sweep");
    foreach (phases[p]) begin
      for (int k = Delay + 2; k <= Delay + DEPTH - 1; k++) begin
        aligned_run(phases[p], k);
      end
    end

    // Reject offsets that read before the write or after the overwrite
    $display("offsets outside the window");
    foreach (phases[p]) begin
      misaligned_run(phases[p], Delay);
      misaligned_run(phases[p], Delay + DEPTH + 1);
    end

    // Slip the receive clock two cycles late: the window check must trip at once
    $display("receive clock slip");
    core_reset(4);
    phase_ps = 300;
    offset = 8'(Delay + 2);
    repeat (4) @(negedge core_clk);
    begin_schedule(Delay);
    repeat (10 + 256 + 100) @(negedge core_clk);
    skip_edges = 2;
    begin
      int slip_cycle;
      slip_cycle = cycle;
      repeat (12) @(negedge core_clk);
      expect_true(align_errors == 1, "window error within 12 cycles of a two-cycle slip");
      valid_count = 0;
      repeat (600) @(negedge core_clk);
      expect_true(valid_count == 0 && align_errors == 1, "link stays idle after the error");
    end

    // Realign at the next start with the offset that suits the new delay
    $display("restart after the slip");
    running = 1'b0;
    repeat (20) @(negedge core_clk);
    offset = 8'(Delay + 2 + 2);
    begin_schedule(Delay + 2);
    repeat (10 + 3 * 256) @(negedge core_clk);
    expect_true(align_errors == 0 && wrong_count == 0 && first_valid == start_cycle + 256 + Delay + 4,
                "realigned after restart");

    // Put a frame bit in slot 100 of frame 2
    $display("frame bit in a wrong slot");
    core_reset(4);
    phase_ps = 600;
    offset = 8'(Delay + 2);
    repeat (4) @(negedge core_clk);
    begin_schedule(Delay);
    extra_frame_seq = 2 * 256 + 100;
    repeat (10 + 4 * 256) @(negedge core_clk);
    expect_true(align_errors == 1 && wrong_count == 0, "extra frame bit flagged");
    expect_true(last_valid == start_cycle + Delay + 2 + 2 * 256 + 99, "words stop at the extra frame bit");
    extra_frame_seq = -1;

    // Drop the frame bit of frame 2
    $display("missing frame bit");
    core_reset(4);
    repeat (4) @(negedge core_clk);
    begin_schedule(Delay);
    missing_frame_seq = 2 * 256;
    repeat (10 + 4 * 256) @(negedge core_clk);
    expect_true(align_errors == 1 && wrong_count == 0, "missing frame bit flagged");
    expect_true(last_valid == start_cycle + Delay + 2 + 2 * 256 - 1, "words stop at the missing frame bit");
    missing_frame_seq = -1;

    // Reset the receive side alone for four receive cycles in mid-traffic
    $display("receive reset alone");
    foreach (phases[p]) begin
      core_reset(4);
      phase_ps = phases[p];
      offset = 8'(Delay + 2 + (p % (DEPTH - 2)));
      repeat (4) @(negedge core_clk);
      begin_schedule(Delay);
      repeat (10 + 256 + 40 + p) @(negedge core_clk);
      @(posedge rx_clk);
      #50;
      rx_rst_raw_n = 1'b0;
      repeat (4) @(posedge rx_clk);
      #50;
      rx_rst_raw_n = 1'b1;
      valid_count = 0;
      repeat (3 * 256 + 50) @(negedge core_clk);
      expect_true(align_errors == 0, $sformatf("no alignment error on a receive reset, phase %0d", phases[p]));
      expect_true(wrong_count == 0, $sformatf("no wrong word around a receive reset, phase %0d", phases[p]));
      expect_true(valid_count > 256 && last_valid == cycle - 1, $sformatf("link realigns after a receive reset, phase %0d", phases[p]));
    end

    // Reset the core side in mid-traffic, then start again
    $display("core reset in mid-traffic");
    core_reset(4);
    phase_ps = 700;
    offset = 8'(Delay + DEPTH - 1);
    repeat (4) @(negedge core_clk);
    begin_schedule(Delay);
    repeat (10 + 256 + 77) @(negedge core_clk);
    core_reset(4);
    expect_true(rd_valid == 1'b0, "read register idle after a core reset");
    repeat (3) @(negedge core_clk);
    begin_schedule(Delay);
    repeat (10 + 3 * 256) @(negedge core_clk);
    expect_true(align_errors == 0 && wrong_count == 0 && first_valid == start_cycle + 256 + Delay + DEPTH - 1,
                "realigned after a core reset");

    if (errors == 0) begin
      $display("PASS rx_fifo_tb depth %0d", DEPTH);
    end else begin
      $display("FAIL rx_fifo_tb depth %0d: %0d errors", DEPTH, errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000000;
    $display("FAIL rx_fifo_tb: watchdog");
    $finish;
  end

endmodule
