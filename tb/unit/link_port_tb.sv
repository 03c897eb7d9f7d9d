// Link port unit testbench

`timescale 1ps / 1ps

module link_port_tb;

  // Cycles from the core edge to the receive pins, and the FIFO write one edge later
  localparam int PinDelay = 4;
  localparam int Delay = PinDelay + 1;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_clk = 1'b0;
  logic         rx_rst_n = 1'b1;
  logic         rx_valid = 1'b0;
  logic         rx_frame = 1'b0;
  logic [287:0] rx_flit = '0;
  logic         tx_valid;
  logic         tx_frame;
  logic [287:0] tx_flit;
  logic [7:0]   sched_slot = '0;
  logic         sched_act = 1'b0;
  logic         sched_start = 1'b0;
  logic [271:0] xb_out_flit;
  logic         xb_out_valid;
  logic         xb_out_route;
  logic [2:0]   xb_out_port;
  logic         xb_out_uncorr;
  logic [271:0] xb_in_flit = '0;
  logic         xb_in_valid = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_kind = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [33:0]  cfg_data = '0;
  logic         stat_crc_error;
  logic         stat_align_error;
  logic         stat_ecc_error;
  logic         stat_ecc_fixed;
  logic         stat_table_error;
  logic [1:0]   scan_out;

  link_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_valid         (rx_valid),
    .rx_frame         (rx_frame),
    .rx_flit          (rx_flit),
    .tx_valid         (tx_valid),
    .tx_frame         (tx_frame),
    .tx_flit          (tx_flit),
    .sched_slot       (sched_slot),
    .sched_act        (sched_act),
    .sched_start      (sched_start),
    .xb_out_flit      (xb_out_flit),
    .xb_out_valid     (xb_out_valid),
    .xb_out_route     (xb_out_route),
    .xb_out_port      (xb_out_port),
    .xb_out_uncorr    (xb_out_uncorr),
    .xb_in_flit       (xb_in_flit),
    .xb_in_valid      (xb_in_valid),
    .cfg_valid        (cfg_valid),
    .cfg_kind         (cfg_kind),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .stat_crc_error   (stat_crc_error),
    .stat_align_error (stat_align_error),
    .stat_ecc_error   (stat_ecc_error),
    .stat_ecc_fixed   (stat_ecc_fixed),
    .stat_table_error (stat_table_error),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  // CRC-16 from its definition, one bit at a time
  function automatic logic [15:0] crc_of(logic [271:0] flit);
    logic [15:0] value;
    value = 16'hFFFF;
    for (int i = 271; i >= 0; i--) begin
      if (value[15] ^ flit[i]) begin
        value = (value << 1) ^ 16'h1021;
      end else begin
        value = value << 1;
      end
    end
    return value;
  endfunction

  function automatic logic [271:0] flit_of(int seq);
    logic [31:0] value;
    value = 32'(seq);
    return {1'b0, 3'd0, 4'd0, value[7:0], {8{value ^ 32'h5A5A_0000}}};
  endfunction

  function automatic bit sender_valid(int seq);
    return seq >= 256 && seq % 7 != 3;
  endfunction

  function automatic bit crc_corrupt(int seq);
    return seq == 600 || seq == 601 || seq == 700;
  endfunction

  // Slot table: write slot s to s mod 128, read what slot s-3 wrote
  function automatic logic [33:0] entry_of(int s);
    logic [33:0] entry;
    entry = '0;
    entry[0] = 1'b1;
    entry[7:1] = 7'(s);
    entry[8] = s % 11 != 5;
    entry[15:9] = 7'(s - 3);
    entry[18:16] = 3'(s % 5);
    entry[20] = ^entry[7:0];
    entry[21] = ^entry[19:8];
    if (s == 77) begin
      entry[21] = ~entry[21];
    end
    return entry;
  endfunction

  // Clocks
  int phase_ps = 300;
  int send_seq = -100000;

  initial begin
    forever begin
      #454;
      core_clk = 1'b1;
      #455;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    int seq;
    seq = send_seq;
    send_seq = send_seq + 1;
    fork
      begin
        logic [271:0] flit;
        #(phase_ps);
        flit = flit_of(seq);
        rx_valid = sender_valid(seq);
        rx_frame = seq >= 0 && seq % 256 == 0;
        rx_flit = {crc_of(flit) ^ (crc_corrupt(seq) ? 16'h0100 : 16'h0000), flit};
        rx_clk = 1'b1;
        #454;
        rx_clk = 1'b0;
      end
    join_none
  end

  // Stand in for the top's crossbar output register and poison merge
  always @(posedge core_clk) begin
    xb_in_valid <= xb_out_valid;
    xb_in_flit <= {xb_out_flit[271] | xb_out_uncorr, xb_out_flit[270:0]};
  end

  typedef struct {
    bit           route;
    bit           valid;
    logic [2:0]   port;
    logic [271:0] flit;
    bit           fixed;
    bit           uncorr;
    bit           tx_valid;
    logic [287:0] tx_flit;
    bit           tx_frame;
    bit           tx_poisoned;
    bit           crc_error;
    bit           table_error;
  } expect_t;

  expect_t      expected [int];
  logic [271:0] model_flit [128];
  bit           model_written [128];
  bit           commit_en [int];
  int           commit_addr [int];
  bit           commit_valid [int];
  logic [271:0] commit_flit [int];

  int  cycle = 0;
  int  start_cycle = 1 << 30;
  int  stop_cycle = 1 << 30;
  int  offset_value = Delay + 2;
  int  fault_address = -1;
  int  fault_from = 0;
  int  fault_to = 0;
  int  fault_double_from = 0;
  int  check_from = 0;
  int  errors = 0;
  int  tx_count = 0;
  int  fixed_count = 0;
  int  uncorr_count = 0;
  int  crc_count = 0;
  int  table_count = 0;
  int  frame_count = 0;

  function automatic expect_t blank();
    expect_t value;
    value = '{default: 0};
    return value;
  endfunction

  task automatic compare(int c);
    expect_t want;
    expect_t previous;
    want = expected.exists(c) ? expected[c] : blank();
    previous = expected.exists(c - 1) ? expected[c - 1] : blank();
    if (xb_out_route !== want.route || xb_out_valid !== want.valid || xb_out_uncorr !== want.uncorr
        || stat_ecc_error !== previous.uncorr || stat_ecc_fixed !== previous.fixed
        || (want.route && xb_out_port !== want.port) || (want.valid && !want.uncorr && xb_out_flit !== want.flit)
        || tx_valid !== want.tx_valid || tx_frame !== want.tx_frame
        || (!want.tx_poisoned && tx_flit !== want.tx_flit)
        || (want.tx_poisoned && (tx_flit[271] !== 1'b1 || tx_flit[287:272] !== crc_of(tx_flit[271:0])))
        || stat_crc_error !== want.crc_error || stat_table_error !== want.table_error || stat_align_error !== 1'b0) begin
      errors++;
      if (errors < 12) begin
        $display("  FAIL cycle %0d: route %b/%b valid %b/%b uncorr %b/%b fixed %b/%b tx %b/%b txflit %s frame %b/%b crc %b/%b table %b/%b align %b",
                 c, xb_out_route, want.route, xb_out_valid, want.valid, xb_out_uncorr, want.uncorr, stat_ecc_fixed,
                 previous.fixed, tx_valid, want.tx_valid, (tx_flit === want.tx_flit) ? "ok" : "differs", tx_frame,
                 want.tx_frame, stat_crc_error, want.crc_error, stat_table_error, want.table_error, stat_align_error);
      end
    end
    tx_count += int'(want.tx_valid);
    fixed_count += int'(want.fixed);
    uncorr_count += int'(want.uncorr);
    crc_count += int'(want.crc_error);
    table_count += int'(want.table_error);
    frame_count += int'(want.tx_frame);
  endtask

  // Predict what the actions of cycle c cause two, one and five cycles later
  task automatic predict(int c);
    int           s;
    logic [33:0]  entry;
    bit           good;
    int           seq;
    bit           word_valid;
    logic [271:0] word;
    expect_t      read;
    if (!expected.exists(c + 1)) expected[c + 1] = blank();
    if (!expected.exists(c + 2)) expected[c + 2] = blank();
    if (!expected.exists(c + 5)) expected[c + 5] = blank();
    if (c < start_cycle || c >= stop_cycle) begin
      return;
    end
    s = (c - start_cycle) % 256;
    entry = entry_of(s);
    good = (^entry[7:0] == entry[20]) && (^entry[19:8] == entry[21]) && entry[18:16] < 5;
    if (expected.exists(c)) begin
      expected[c].table_error = !good;
    end else begin
      expected[c] = blank();
      expected[c].table_error = !good;
    end
    expected[c + 5].tx_frame = s == 0;

    // Receive word of this slot and its write two cycles on
    seq = c - start_cycle - offset_value;
    word_valid = c >= start_cycle + 256 + offset_value && sender_valid(seq);
    word = flit_of(seq);
    if (word_valid && crc_corrupt(seq)) begin
      word[271] = 1'b1;
      expected[c + 1].crc_error = 1'b1;
    end
    if (good && entry[0]) begin
      commit_en[c + 2] = 1'b1;
      commit_addr[c + 2] = entry[7:1];
      commit_valid[c + 2] = word_valid;
      commit_flit[c + 2] = word;
    end

    // Transmit read of this slot
    read = expected[c + 2];
    read.route = good && entry[8];
    read.port = entry[18:16];
    read.valid = read.route && model_written[entry[15:9]];
    read.flit = model_flit[entry[15:9]];
    if (read.valid && entry[15:9] == 7'(fault_address) && c >= fault_from && c < fault_to) begin
      read.fixed = c < fault_double_from;
      read.uncorr = c >= fault_double_from;
    end
    expected[c + 2] = read;
    if (read.valid) begin
      logic [271:0] sent;
      sent = read.flit;
      sent[271] = sent[271] | read.uncorr;
      expected[c + 5].tx_valid = 1'b1;
      expected[c + 5].tx_flit = {crc_of(sent), sent};
      expected[c + 5].tx_poisoned = read.uncorr;
    end
  endtask

  task automatic commit(int c);
    if (commit_en.exists(c)) begin
      model_written[commit_addr[c]] = commit_valid[c];
      if (commit_valid[c]) begin
        model_flit[commit_addr[c]] = commit_flit[c];
      end
    end
  endtask

  // Drive every core cycle from its falling edge
  always @(negedge core_clk) begin
    predict(cycle);
    if (core_rst_n && cycle >= check_from) begin
      compare(cycle);
    end
    commit(cycle);
    if (cycle == start_cycle - 5) begin
      foreach (model_written[a]) begin
        model_written[a] = 1'b0;
      end
    end
    sched_start = cycle == start_cycle - 5;
    sched_act = cycle >= start_cycle - 3 && cycle < stop_cycle - 3;
    sched_slot = 8'(cycle - start_cycle + 3);
    if (fault_address >= 0 && cycle >= fault_from && cycle < fault_to) begin
      macro_fault_pkg::address = fault_address;
      macro_fault_pkg::flip = cycle < fault_double_from ? 64'h0000_0000_0400_0000 : 64'h0001_0000_0000_0010;
    end else begin
      macro_fault_pkg::address = -1;
    end
    cycle = cycle + 1;
  end

  task automatic write_config(bit kind, logic [7:0] addr, logic [33:0] data);
    @(negedge core_clk);
    #1;
    cfg_valid = 1'b1;
    cfg_kind = kind;
    cfg_addr = addr;
    cfg_data = data;
    @(negedge core_clk);
    #1;
    cfg_valid = 1'b0;
  endtask

  // Configure, then run a schedule from a start ten cycles on
  task automatic run_schedule(int frames);
    for (int s = 0; s < 256; s++) begin
      write_config(1'b0, 8'(s), entry_of(s));
    end
    write_config(1'b1, 8'd0, 34'(offset_value));
    @(negedge core_clk);
    #1;
    start_cycle = cycle + 10;
    stop_cycle = start_cycle + frames * 256;
    send_seq = cycle - start_cycle - PinDelay;
    repeat (10 + frames * 256 + 10) @(negedge core_clk);
    #1;
  endtask

  initial begin
    macro_fault_pkg::target = "link_port_tb.dut.u_buffer.g_word[4].u_memory.u_macro";
    repeat (5) @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;

    // Run four frames with errors on the link, in the table and in the buffer
    $display("four frames, offset %0d, phase %0d", offset_value, phase_ps);
    fault_address = 21;
    fault_from = 1 << 30;
    fork
      begin
        wait (start_cycle < (1 << 30));
        fault_from = start_cycle + 2 * 256 + 10;
        fault_double_from = fault_from + 128;
        fault_to = fault_from + 300;
      end
    join_none
    run_schedule(4);

    $display("  %0d flits sent, %0d frame marks, %0d crc errors, %0d table errors, %0d corrected, %0d uncorrectable",
             tx_count, frame_count, crc_count, table_count, fixed_count, uncorr_count);
    if (tx_count < 500 || frame_count != 4 || crc_count != 3 || table_count != 4 || fixed_count < 1 || uncorr_count < 1) begin
      errors++;
      $display("  FAIL event counts");
    end

    // Refuse the transmit word in the cycle the core reset asserts
    $display("transmit valid during a core reset");
    fault_address = -1;
    offset_value = Delay + 3;
    phase_ps = 820;
    fork
      run_schedule(2);
      begin
        wait (tx_valid === 1'b1 && cycle > start_cycle + 256 + 100);
        @(posedge core_clk);
        #300;
        if (tx_valid !== 1'b1) begin
          errors++;
          $display("  FAIL transmit idle before the reset");
        end
        core_rst_n = 1'b0;
        #1;
        if (tx_valid !== 1'b0) begin
          errors++;
          $display("  FAIL tx_valid stays high in the reset cycle");
        end
        stop_cycle = cycle;
        expected.delete();
        commit_en.delete();
        repeat (4) @(negedge core_clk);
        #1;
        core_rst_n = 1'b1;
        check_from = cycle + 1;
      end
    join

    // Start again after the reset and run two more frames
    $display("restart after a core reset, offset %0d, phase %0d", offset_value, phase_ps);
    tx_count = 0;
    run_schedule(3);
    if (tx_count < 200) begin
      errors++;
      $display("  FAIL only %0d flits after the restart", tx_count);
    end

    if (errors == 0) begin
      $display("PASS link_port_tb");
    end else begin
      $display("FAIL link_port_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL link_port_tb: watchdog");
    $finish;
  end

endmodule
