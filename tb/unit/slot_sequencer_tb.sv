// Slot-table sequencer unit testbench

`timescale 1ps / 1ps

module slot_sequencer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  sched_slot = '0;
  logic        sched_act = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_kind = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [33:0] cfg_data = '0;
  logic        act_rx_we;
  logic [6:0]  act_rx_addr;
  logic        act_tx_re;
  logic [6:0]  act_tx_addr;
  logic [2:0]  act_tx_port;
  logic [7:0]  act_slot;
  logic        act_run;
  logic        table_error;
  logic [7:0]  offset;

  slot_sequencer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sched_slot  (sched_slot),
    .sched_act   (sched_act),
    .cfg_valid   (cfg_valid),
    .cfg_kind    (cfg_kind),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .act_rx_we   (act_rx_we),
    .act_rx_addr (act_rx_addr),
    .act_tx_re   (act_tx_re),
    .act_tx_addr (act_tx_addr),
    .act_tx_port (act_tx_port),
    .act_slot    (act_slot),
    .act_run     (act_run),
    .table_error (table_error),
    .offset      (offset)
  );

  initial begin
    forever begin
      #454;
      clk = 1'b1;
      #455;
      clk = 1'b0;
    end
  end

  logic [33:0] model_table [256];
  bit          history_act [$];
  logic [7:0]  history_slot [$];
  int          errors = 0;
  int          good_entries = 0;
  int          bad_entries = 0;
  int          bit19_entries = 0;

  // Make an entry with the given fields and correct check bits
  function automatic logic [33:0] make_entry(bit rx_we, logic [6:0] rx_addr, bit tx_re, logic [6:0] tx_addr,
                                             logic [2:0] tx_port);
    logic [33:0] entry;
    entry = '0;
    entry[0] = rx_we;
    entry[7:1] = rx_addr;
    entry[8] = tx_re;
    entry[15:9] = tx_addr;
    entry[18:16] = tx_port;
    entry[20] = ^entry[7:0];
    entry[21] = ^entry[19:8];
    return entry;
  endfunction

  task automatic write_config(bit kind, logic [7:0] addr, logic [33:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_kind = kind;
    cfg_addr = addr;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // Check the actions of the read issued three cycles ago
  task automatic check_cycle();
    bit          want_run;
    logic [7:0]  want_slot;
    logic [33:0] entry;
    bit          good;
    want_run = history_act[0];
    want_slot = history_slot[0];
    entry = model_table[want_slot];
    good = (^entry[7:0] == entry[20]) && (^entry[19:8] == entry[21]) && entry[18:16] < 5 && !entry[19];
    if (act_run !== want_run
        || act_rx_we !== (want_run && good && entry[0])
        || act_tx_re !== (want_run && good && entry[8])
        || table_error !== (want_run && !good)
        || (want_run && (act_slot !== want_slot || act_rx_addr !== entry[7:1] || act_tx_addr !== entry[15:9]
                         || act_tx_port !== entry[18:16]))) begin
      errors++;
      if (errors < 10) begin
        $display("  FAIL at %0t slot %0d: run %b we %b re %b error %b", $time, want_slot, act_run, act_rx_we,
                 act_tx_re, table_error);
      end
    end
    if (want_run && good) begin
      good_entries++;
    end
    if (want_run && !good) begin
      bad_entries++;
    end
    if (want_run && entry[19] && (^entry[19:8] == entry[21])) begin
      bit19_entries++;
    end
  endtask

  // Issue one lookahead read per cycle, as the slot counter does
  task automatic issue(bit act, logic [7:0] slot);
    @(negedge clk);
    check_cycle();
    void'(history_act.pop_front());
    void'(history_slot.pop_front());
    sched_act = act;
    sched_slot = slot;
    history_act.push_back(act);
    history_slot.push_back(slot);
  endtask

  initial begin
    repeat (3) begin
      history_act.push_back(1'b0);
      history_slot.push_back(8'd0);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Load the table, a tenth of it with a fault and a twentieth with bit 19 set and good parity,
    // which the base must treat as an illegal entry
    $display("load the table");
    for (int s = 0; s < 256; s++) begin
      logic [33:0] entry;
      entry = make_entry(1'($urandom), 7'($urandom), 1'($urandom), 7'($urandom), 3'($urandom_range(0, 4)));
      case ($urandom_range(0, 19))
        5: begin
          entry[19] = 1'b1;
          entry[21] = ^entry[19:8];
        end
        0: entry[$urandom_range(0, 7)] ^= 1'b1;
        1: entry[$urandom_range(8, 19)] ^= 1'b1;
        2: entry[20] ^= 1'b1;
        3: entry[21] ^= 1'b1;
        4: begin
          entry[18:16] = 3'($urandom_range(5, 7));
          entry[21] = ^entry[19:8];
        end
        default: ;
      endcase
      model_table[s] = entry;
      write_config(1'b0, 8'(s), entry);
    end

    // Write the offset register, and one that does not exist
    $display("registers");
    write_config(1'b1, 8'd0, 34'h3_0000_00A5);
    write_config(1'b1, 8'd1, 34'h0000_0033);
    @(negedge clk);
    if (offset !== 8'hA5) begin
      errors++;
      $display("  FAIL offset %h", offset);
    end

    // Bit 19 with good parity on entries that receive and send, in slots the run applies
    for (int s = 20; s < 24; s++) begin
      model_table[s] = make_entry(1'b1, 7'(s), 1'b1, 7'(s + 1), 3'(s % 5));
      model_table[s][19] = 1'b1;
      model_table[s][21] = ^model_table[s][19:8];
      write_config(1'b0, 8'(s), model_table[s]);
    end

    // Run three frames with a gap, then stop
    $display("run the schedule");
    for (int n = 0; n < 3 * 256; n++) begin
      issue(!(n >= 300 && n < 310), 8'(n));
    end
    repeat (6) issue(1'b0, 8'd0);
    if (act_rx_we || act_tx_re || act_run) begin
      errors++;
      $display("  FAIL actions left after the stop");
    end

    // Rewrite one entry and read it back at once
    $display("rewrite while stopped");
    model_table[7] = make_entry(1'b1, 7'd99, 1'b1, 7'd100, 3'd4);
    write_config(1'b0, 8'd7, model_table[7]);
    issue(1'b1, 8'd7);
    repeat (4) issue(1'b0, 8'd0);

    $display("  %0d good and %0d faulty entries applied, %0d of them with bit 19 set", good_entries, bad_entries,
             bit19_entries);
    if (errors == 0 && bad_entries > 40 && bit19_entries >= 12) begin
      $display("PASS slot_sequencer_tb");
    end else begin
      $display("FAIL slot_sequencer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
