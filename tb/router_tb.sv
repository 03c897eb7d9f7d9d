// Router testbench

module router_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import router_tb_pkg::*;

  // Receive FIFO depth of the router as built (safe read delays 2 to depth-1)
  localparam int RX_FIFO_DEPTH = 6;

  // Hop latency is 10 cycles plus the read delay, so the deepest offset at depth 6 exceeds the bound
  localparam int HOP_BOUND = 14;
  localparam int HOP_BASE = 10;

  localparam int DRIVE_DELAY = 60;
  localparam int RELEASE_MARGIN = 20;
  localparam int SAMPLE_SKEW = 5;
  localparam int FLAG_LIMIT = 10;
  localparam int CONFIG_FLAG_LIMIT = 24;
  localparam int START_DELAY = 5;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam int LINK_IDLE = 0;
  localparam int LINK_GOOD = 1;
  localparam int LINK_EITHER = 2;
  localparam int LINK_RESET = 3;

  localparam int CAPTURE_KEPT = 0;
  localparam int CAPTURE_LOST = 1;
  localparam int CAPTURE_MAYBE = 2;

  localparam int EJECT_ALWAYS = 0;
  localparam int EJECT_RANDOM = 1;
  localparam int EJECT_HOLD = 2;

  localparam int FABRIC_NORMAL = 0;
  localparam int FABRIC_LATE = 1;
  localparam int FABRIC_EARLY = 2;

  // Router ports
  logic         core_clk;
  logic         core_rst_n;
  logic [3:0]   rx_clk;
  logic [3:0]   rx_rst_n;
  logic [3:0]   rx_valid;
  logic [3:0]   rx_frame;
  logic [287:0] rx_flit [4];
  logic [3:0]   tx_valid;
  logic [3:0]   tx_frame;
  logic [287:0] tx_flit [4];
  logic         inj_valid;
  logic         inj_ready;
  logic [7:0]   inj_slot;
  logic [255:0] inj_data;
  logic         ej_valid;
  logic         ej_ready;
  logic [255:0] ej_data;
  logic         ej_poison;
  logic         stat_run;
  logic         stat_clear;
  logic         stat_running;
  logic [3:0]   stat_err_crc;
  logic [3:0]   stat_err_align;
  logic [4:0]   stat_err_ecc;
  logic [4:0]   stat_ecc_fixed;
  logic [4:0]   stat_err_table;
  logic         stat_err_collision;
  logic         stat_err_overflow;
  logic         stat_err_config;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  router dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .lnk0_rx_clk        (rx_clk[0]),
    .lnk0_rx_rst_n      (rx_rst_n[0]),
    .lnk0_rx_valid      (rx_valid[0]),
    .lnk0_rx_frame      (rx_frame[0]),
    .lnk0_rx_flit       (rx_flit[0]),
    .lnk0_tx_valid      (tx_valid[0]),
    .lnk0_tx_frame      (tx_frame[0]),
    .lnk0_tx_flit       (tx_flit[0]),
    .lnk1_rx_clk        (rx_clk[1]),
    .lnk1_rx_rst_n      (rx_rst_n[1]),
    .lnk1_rx_valid      (rx_valid[1]),
    .lnk1_rx_frame      (rx_frame[1]),
    .lnk1_rx_flit       (rx_flit[1]),
    .lnk1_tx_valid      (tx_valid[1]),
    .lnk1_tx_frame      (tx_frame[1]),
    .lnk1_tx_flit       (tx_flit[1]),
    .lnk2_rx_clk        (rx_clk[2]),
    .lnk2_rx_rst_n      (rx_rst_n[2]),
    .lnk2_rx_valid      (rx_valid[2]),
    .lnk2_rx_frame      (rx_frame[2]),
    .lnk2_rx_flit       (rx_flit[2]),
    .lnk2_tx_valid      (tx_valid[2]),
    .lnk2_tx_frame      (tx_frame[2]),
    .lnk2_tx_flit       (tx_flit[2]),
    .lnk3_rx_clk        (rx_clk[3]),
    .lnk3_rx_rst_n      (rx_rst_n[3]),
    .lnk3_rx_valid      (rx_valid[3]),
    .lnk3_rx_frame      (rx_frame[3]),
    .lnk3_rx_flit       (rx_flit[3]),
    .lnk3_tx_valid      (tx_valid[3]),
    .lnk3_tx_frame      (tx_frame[3]),
    .lnk3_tx_flit       (tx_flit[3]),
    .inj_valid          (inj_valid),
    .inj_ready          (inj_ready),
    .inj_slot           (inj_slot),
    .inj_data           (inj_data),
    .ej_valid           (ej_valid),
    .ej_ready           (ej_ready),
    .ej_data            (ej_data),
    .ej_poison          (ej_poison),
    .stat_run           (stat_run),
    .stat_clear         (stat_clear),
    .stat_running       (stat_running),
    .stat_err_crc       (stat_err_crc),
    .stat_err_align     (stat_err_align),
    .stat_err_ecc       (stat_err_ecc),
    .stat_ecc_fixed     (stat_ecc_fixed),
    .stat_err_table     (stat_err_table),
    .stat_err_collision (stat_err_collision),
    .stat_err_overflow  (stat_err_overflow),
    .stat_err_config    (stat_err_config),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Run settings
  string  test_name;
  bit     window_strict;
  int     seed;
  real    period_ns;
  int     period_ps;
  longint cycle;
  longint cycle_limit;
  int     error_count;
  logic   sample_strobe;
  bit     checks_on;

  // Random numbers
  logic [63:0] random_state;

  // Loaded state, as the router should hold it
  logic [33:0] table_model [PORTS][SLOTS];
  int          offset_model [LINKS];
  int          drain_model;

  // Tables to load next
  logic [33:0] image [PORTS][SLOTS];
  int          offset_image [LINKS];
  int          drain_image;

  // Schedule state
  bit     running;
  bit     run_valid;
  longint run_start;
  bit     start_pending;
  bit     start_delay_allowed;
  longint start_request;
  longint start_deadline;
  bit     stop_requested;
  longint stop_cycle;
  longint last_frame;
  longint actions_end;
  bit     stat_run_request;
  bit     stat_clear_request;

  // Reset state
  longint core_release_cycle;
  longint inject_open_cycle;
  int     reset_offers_refused;
  longint reset_offer_taken;
  longint reset_settle_cycle;
  longint rx_assert_ps [LINKS];
  longint rx_release_edge [LINKS];
  bit     rx_release_exact [LINKS];
  bit     awaiting_realign [LINKS];

  // Receive clocks and senders
  int     rx_phase [LINKS];
  int     rx_delay [LINKS];
  int     link_fill [LINKS];
  int     link_stray [LINKS];
  int     poison_percent;
  int     kind_percent;
  bit     noise_inputs;
  int     frame_override [longint];
  bit     crc_override [longint];

  // Words sent on each link, by read cycle
  longint       sent_cycle [LINKS][64];
  bit           sent_valid [LINKS][64];
  bit           sent_frame [LINKS][64];
  bit           sent_crc_good [LINKS][64];
  logic [271:0] sent_flit [LINKS][64];
  longint       sent_edge_ps [LINKS][64];
  longint       sent_capture_ps [LINKS][64];

  // Link alignment as a list of state changes by read cycle
  longint link_event_cycle [LINKS][$];
  int     link_event_state [LINKS][$];

  // Buffers and write pipelines
  model_word_t buffer [PORTS][BUFFER_ENTRIES];
  bit          write_valid [PORTS][3];
  // Buffer writes of the model by kind of word, for the check of the memories' write counts
  int unsigned model_flit_writes [PORTS];
  int unsigned model_either_writes [PORTS];
  bit          write_counts_started;
  int          write_address [PORTS][3];
  model_word_t write_word [PORTS][3];

  // Expected transmit words, by cycle
  model_word_t tx_expect [LINKS][8];
  longint      tx_expect_cycle [LINKS][8];

  // Expected ejection
  eject_word_t eject_queue [$];
  int          eject_mode;
  int          eject_ready_percent;
  int          eject_wait;
  bit          eject_stalled;
  logic [255:0] eject_stall_data;
  logic        eject_stall_poison;
  longint      eject_written;
  longint      eject_fault_index;
  int          eject_fault_bits;
  int          eject_taken;

  // Fabric
  typedef struct {
    logic [255:0] payload;
    bit           during_drain;
  } offer_t;
  offer_t       offer_queue [$];
  bit           offer_with_start;
  int           local_fill;
  int           fabric_pattern [SLOTS];
  logic [255:0] fabric_payload [int];
  int           fabric_slot [4];
  bit           fabric_slot_valid [4];
  bit           drain_offer_valid;
  logic [255:0] drain_offer;
  longint       offer_wait;
  int           resets_running;

  // Fault injection windows of the model
  int          table_fault_port;
  longint      table_fault_cycle;
  logic [33:0] table_fault_mask;
  int          ecc_fault_port;
  longint      ecc_fault_cycle;
  int          ecc_fault_bits;

  // Sticky flags
  logic [FLAGS-1:0] flags_expected;
  logic [FLAGS-1:0] flags_maybe;
  logic [FLAGS-1:0] flags_clearing;
  longint           flags_clear_until;
  longint           flag_due [FLAGS];

  // Figures
  bit     measure_on;
  longint measure_from;
  longint measure_to;
  int     worst_latency;
  int     tx_count [LINKS];
  int     rx_count [LINKS];
  int     flits_checked;
  int     source_checked [LINKS];
  int     ejects_checked;

  // Report a failed check
  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic logic [271:0] random272();
    return {random64()[15:0], random256()};
  endfunction

  // Slot and frame of a cycle in the current run
  function automatic int slot_of(input longint n);
    return int'((n - run_start) & 64'd255);
  endfunction

  function automatic longint frame_of(input longint n);
    return (n - run_start) >>> 8;
  endfunction

  function automatic model_word_t idle_word();
    model_word_t word;
    word.kind = WORD_IDLE;
    word.flit = '0;
    word.source = -1;
    word.drive_ps = -1;
    word.receive_cycle = -1;
    return word;
  endfunction

  function automatic string flag_name(input int index);
    if (index < FLAG_ALIGN) return $sformatf("stat_err_crc[%0d]", index - FLAG_CRC);
    if (index < FLAG_ECC) return $sformatf("stat_err_align[%0d]", index - FLAG_ALIGN);
    if (index < FLAG_FIXED) return $sformatf("stat_err_ecc[%0d]", index - FLAG_ECC);
    if (index < FLAG_TABLE) return $sformatf("stat_ecc_fixed[%0d]", index - FLAG_FIXED);
    if (index < FLAG_COLLISION) return $sformatf("stat_err_table[%0d]", index - FLAG_TABLE);
    if (index == FLAG_COLLISION) return "stat_err_collision";
    if (index == FLAG_OVERFLOW) return "stat_err_overflow";
    return "stat_err_config";
  endfunction

  function automatic logic [FLAGS-1:0] status_vector();
    return {stat_err_config, stat_err_overflow, stat_err_collision, stat_err_table, stat_ecc_fixed,
            stat_err_ecc, stat_err_align, stat_err_crc};
  endfunction

  function automatic void flag_set(input int index, input int limit);
    if (!flags_expected[index]) begin
      flags_expected[index] = 1'b1;
      flag_due[index] = cycle + limit;
    end
  endfunction

  function automatic void flag_maybe(input int index);
    flags_maybe[index] = 1'b1;
  endfunction

  // Macro instance names, as the simulation models print them
  function automatic string port_instance(input int port);
    return port == LOCAL ? "router_tb.dut.u_local" : $sformatf("router_tb.dut.u_link%0d", port);
  endfunction

  function automatic string buffer_macro(input int port, input int word);
    return $sformatf("%s.u_buffer.g_word[%0d].u_memory.u_macro", port_instance(port), word);
  endfunction

  function automatic string table_macro(input int port);
    return $sformatf("%s.u_sequencer.u_table.u_macro", port_instance(port));
  endfunction

  function automatic string eject_macro(input int word);
    return $sformatf("router_tb.dut.u_local.u_ejection.g_word[%0d].u_mem.u_macro", word);
  endfunction

  // Link alignment state changes
  function automatic void link_event(input int link, input longint at, input int state);
    while (link_event_cycle[link].size() != 0 && link_event_cycle[link][$] >= at) begin
      void'(link_event_cycle[link].pop_back());
      void'(link_event_state[link].pop_back());
    end
    link_event_cycle[link].push_back(at);
    link_event_state[link].push_back(state);
  endfunction

  function automatic int link_state(input int link, input longint read_cycle);
    int state;
    state = LINK_IDLE;
    for (int i = 0; i < link_event_cycle[link].size(); i++) begin
      if (link_event_cycle[link][i] <= read_cycle) begin
        state = link_event_state[link][i];
      end
    end
    return state;
  endfunction

  // Whether the front end kept a word captured at a receive edge
  function automatic int capture_status(input int link, input longint capture_ps);
    if (capture_ps + period_ps < rx_assert_ps[link]) return CAPTURE_KEPT;
    if (capture_ps < rx_release_edge[link]) return CAPTURE_LOST;
    if (capture_ps == rx_release_edge[link]) return rx_release_exact[link] ? CAPTURE_LOST : CAPTURE_MAYBE;
    return CAPTURE_KEPT;
  endfunction

  function automatic longint next_rx_edge(input int link, input longint after_ps);
    longint base;
    base = after_ps - rx_phase[link];
    if (base < 0) return rx_phase[link];
    return rx_phase[link] + (base / period_ps + 1) * period_ps;
  endfunction

  // Entry of a port as applied in cycle n
  function automatic logic [33:0] entry_at(input int port, input longint n);
    logic [33:0] entry;
    entry = table_model[port][slot_of(n)];
    if (port == table_fault_port && n == table_fault_cycle) begin
      entry = entry ^ table_fault_mask;
    end
    return entry;
  endfunction

  // Neighbour's word for a read cycle
  function automatic void sender_word(input int link, input longint read_cycle, output bit valid,
                                      output bit frame, output logic [271:0] flit, output bit crc_good);
    longint relative;
    longint key;
    logic [33:0] entry;
    valid = 1'b0;
    frame = 1'b0;
    crc_good = 1'b1;
    flit = random272();
    if (noise_inputs) begin
      valid = random64()[0];
      frame = random64()[0];
      crc_good = random64()[0];
      return;
    end
    if (!run_valid) return;
    relative = read_cycle - run_start - offset_model[link];
    if (relative < 0) return;
    if (stop_requested && relative >= 256 * (last_frame + 1)) return;
    key = read_cycle * 4 + link;
    frame = (relative % 256) == 0;
    if (frame_override.exists(key)) begin
      frame = frame_override[key][0];
    end
    if (relative < 256 || read_cycle > actions_end) return;
    entry = table_model[link][slot_of(read_cycle)];
    if (entry[0] && entry_good(entry)) begin
      valid = random_below(100) < link_fill[link];
    end else begin
      valid = random_below(100) < link_stray[link];
    end
    if (valid) begin
      flit[271:256] = make_header(random_below(100) < poison_percent,
                                  random_below(100) < kind_percent ? random_below(8) : 0, random_below(256));
    end
    if (crc_override.exists(key)) begin
      crc_good = 1'b0;
    end
  endfunction

  // Drive one receive word after a receive clock edge
  function automatic void drive_link(input int link, input longint edge_ps);
    longint capture_ps;
    longint write_ps;
    longint read_cycle;
    int index;
    bit valid;
    bit frame;
    bit crc_good;
    logic [271:0] flit;
    logic [15:0] crc;
    int status;
    capture_ps = edge_ps + period_ps;
    write_ps = edge_ps + 2 * period_ps;
    read_cycle = write_ps / period_ps + rx_delay[link];
    sender_word(link, read_cycle, valid, frame, flit, crc_good);
    crc = flit_crc(flit);
    if (!valid || !crc_good) begin
      crc = crc ^ (random64()[15:0] | 16'h0001);
    end
    rx_valid[link] = valid;
    rx_frame[link] = frame;
    rx_flit[link] = {crc, flit};
    index = int'(read_cycle % 64);
    sent_cycle[link][index] = read_cycle;
    sent_valid[link][index] = valid;
    sent_frame[link][index] = frame;
    sent_crc_good[link][index] = crc_good;
    sent_flit[link][index] = flit;
    sent_edge_ps[link][index] = edge_ps;
    sent_capture_ps[link][index] = capture_ps;

    // Realign on the first frame word kept after a receive reset
    if (awaiting_realign[link] && frame && run_valid && !noise_inputs) begin
      status = capture_status(link, capture_ps);
      if (status == CAPTURE_KEPT && capture_ps > rx_release_edge[link]) begin
        link_event(link, read_cycle + 256, LINK_GOOD);
        awaiting_realign[link] = 1'b0;
      end else if (status == CAPTURE_MAYBE) begin
        link_event(link, read_cycle + 256, LINK_EITHER);
        link_event(link, read_cycle + 512, LINK_GOOD);
        awaiting_realign[link] = 1'b0;
      end
    end
  endfunction

  // Word that a link port reads in cycle n
  function automatic model_word_t link_receive(input int link, input longint n, input int slot);
    model_word_t word;
    int state;
    int index;
    bit present;
    int status;
    bit frame;
    bit frame_error;
    word = idle_word();
    state = link_state(link, n);
    index = int'(n % 64);
    present = sent_cycle[link][index] == n;
    status = present ? capture_status(link, sent_capture_ps[link][index]) : CAPTURE_LOST;
    if (state == LINK_IDLE) return word;
    frame = present && status == CAPTURE_KEPT && sent_frame[link][index];
    frame_error = frame != (slot == offset_model[link]);
    if (frame_error) begin
      if (state == LINK_GOOD) begin
        flag_set(FLAG_ALIGN + link, FLAG_LIMIT);
        link_event(link, n + 1, LINK_IDLE);
      end else begin
        flag_maybe(FLAG_ALIGN + link);
      end
    end
    if (status != CAPTURE_KEPT || !sent_valid[link][index]) return word;
    word.flit = sent_flit[link][index];
    word.source = link;
    word.drive_ps = sent_edge_ps[link][index];
    word.receive_cycle = n;
    word.kind = (state == LINK_GOOD && !frame_error) ? WORD_FLIT : WORD_EITHER;
    if (!sent_crc_good[link][index]) begin
      word.flit[271] = 1'b1;
      if (word.kind == WORD_FLIT) begin
        flag_set(FLAG_CRC + link, FLAG_LIMIT);
      end else begin
        flag_maybe(FLAG_CRC + link);
      end
    end
    return word;
  endfunction

  // Transmit read of a buffer entry
  function automatic model_word_t buffer_read(input int port, input int address, input longint n);
    model_word_t word;
    word = buffer[port][address];
    if (port == ecc_fault_port && n == ecc_fault_cycle && word.kind != WORD_IDLE) begin
      if (ecc_fault_bits == 1) begin
        if (word.kind == WORD_FLIT) flag_set(FLAG_FIXED + port, FLAG_LIMIT);
        else flag_maybe(FLAG_FIXED + port);
      end else begin
        word.flit[271] = 1'b1;
        if (word.kind == WORD_FLIT) flag_set(FLAG_ECC + port, FLAG_LIMIT);
        else flag_maybe(FLAG_ECC + port);
      end
    end
    return word;
  endfunction

  // Flit reaching output 4
  function automatic void eject_push(input model_word_t word);
    eject_word_t entry;
    int required;
    entry.payload = word.flit[255:0];
    entry.poison = word.flit[271];
    entry.optional = word.kind == WORD_EITHER;
    entry.poison_either = 1'b0;
    entry.fault_bits = 0;
    entry.source = word.source;
    entry.drive_ps = word.drive_ps;
    required = 0;
    foreach (eject_queue[i]) begin
      if (!eject_queue[i].optional) required++;
    end
    if (eject_mode == EJECT_HOLD) begin
      if (required >= EJECT_ENTRIES) begin
        if (entry.optional) flag_maybe(FLAG_OVERFLOW);
        else flag_set(FLAG_OVERFLOW, FLAG_LIMIT);
        return;
      end
      if (eject_queue.size() >= EJECT_ENTRIES) begin
        entry.optional = 1'b1;
        flag_maybe(FLAG_OVERFLOW);
      end
    end else if (eject_queue.size() >= EJECT_ENTRIES - 12) begin
      entry.optional = 1'b1;
      flag_maybe(FLAG_OVERFLOW);
    end
    if (!entry.optional) begin
      if (eject_written == eject_fault_index) begin
        entry.fault_bits = eject_fault_bits;
        if (eject_fault_bits == 1) flag_maybe(FLAG_FIXED + LOCAL);
        if (eject_fault_bits == 2) flag_maybe(FLAG_ECC + LOCAL);
      end
      eject_written++;
    end else begin
      entry.poison_either = 1'b1;
    end
    eject_queue.push_back(entry);
  endfunction

  // Configuration packet taken by the parser
  function automatic void accept_config(input logic [255:0] payload);
    bit good;
    logic [47:0] command;
    int target;
    int kind;
    int address;
    good = payload[255:224] == CONFIG_KEY && payload[15:0] == config_crc(payload);
    for (int k = 0; k < 4; k++) begin
      command = payload[223 - 48 * k -: 48];
      if (command[47] && (command[46:44] > 3'd5 || command[43:42] > 2'd1)) good = 1'b0;
    end
    if (!good) begin
      flag_set(FLAG_CONFIG, CONFIG_FLAG_LIMIT);
      return;
    end
    for (int k = 0; k < 4; k++) begin
      command = payload[223 - 48 * k -: 48];
      target = int'(command[46:44]);
      kind = int'(command[43:42]);
      address = int'(command[41:34]);
      if (command[47]) begin
        if (kind == 0 && target <= LOCAL) begin
          table_model[target][address] = command[33:0];
        end else if (kind == 1 && target < LINKS && address == 0) begin
          offset_model[target] = int'(command[7:0]);
        end else if (kind == 1 && target == 5 && address == 0) begin
          drain_model = int'(command[7:0]);
        end
      end
    end
  endfunction

  // Schedule start, as seen at stat_running
  function automatic void begin_run(input longint n);
    running = 1'b1;
    run_valid = 1'b1;
    run_start = n;
    start_pending = 1'b0;
    stop_requested = 1'b0;
    actions_end = NEVER;
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < BUFFER_ENTRIES; a++) begin
        buffer[p][a] = idle_word();
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      link_event_cycle[link].delete();
      link_event_state[link].delete();
      link_event(link, n, LINK_IDLE);
      link_event(link, n + 256 + offset_model[link], LINK_GOOD);
      awaiting_realign[link] = 1'b0;
    end
    note($sformatf("schedule running, c(0) is cycle %0d", n));
  endfunction

  // Everything a core reset clears
  function automatic void model_core_reset();
    running = 1'b0;
    run_valid = 1'b0;
    start_pending = 1'b0;
    stop_requested = 1'b0;
    actions_end = NEVER;
    eject_queue.delete();
    eject_stalled = 1'b0;
    eject_written = 0;
    eject_wait = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < BUFFER_ENTRIES; a++) begin
        buffer[p][a] = idle_word();
      end
      // A write in flight at the reset may still reach the memories: count it as undecided
      for (int stage = 1; stage < 3; stage++) begin
        if (write_valid[p][stage] && write_word[p][stage].kind != WORD_IDLE) model_either_writes[p]++;
      end
      write_valid[p] = '{3{1'b0}};
    end
    for (int link = 0; link < LINKS; link++) begin
      for (int i = 0; i < 8; i++) begin
        tx_expect_cycle[link][i] = -1;
      end
      link_event_cycle[link].delete();
      link_event_state[link].delete();
      awaiting_realign[link] = 1'b0;
      offset_model[link] = 0;
    end
    drain_model = 1;
    for (int i = 0; i < 4; i++) begin
      fabric_slot_valid[i] = 1'b0;
    end
    flags_clearing = '1;
    flags_clear_until = cycle + 2;
    flags_expected = '0;
    flags_maybe = '0;
    reset_settle_cycle = cycle + 2;
    core_release_cycle = NEVER;
    inject_open_cycle = NEVER;
  endfunction

  function automatic bit draining(input longint n);
    return stop_requested && n > stop_cycle;
  endfunction

  function automatic bit tx_frame_expected(input longint n);
    longint relative;
    if (!run_valid) return 1'b0;
    relative = n - run_start - 5;
    if (relative < 0 || relative % 256 != 0) return 1'b0;
    if (stop_requested && relative / 256 > last_frame) return 1'b0;
    return 1'b1;
  endfunction

  // Table actions of cycle n
  function automatic void apply_slot(input longint n);
    int slot;
    logic [33:0] entry;
    bit good;
    bit ready_expected;
    bit transfer;
    model_word_t word;
    model_word_t read_word [PORTS];
    bit route [PORTS];
    int route_port [PORTS];
    int winner;
    int contenders;
    slot = slot_of(n);
    for (int p = 0; p < PORTS; p++) begin
      entry = entry_at(p, n);
      good = entry_good(entry);
      route[p] = 1'b0;
      route_port[p] = 0;
      if (!good) flag_set(FLAG_TABLE + p, FLAG_LIMIT);

      // Receive side
      if (p == LOCAL) begin
        ready_expected = good && entry[0] && !draining(n);
        if (inj_ready !== ready_expected) begin
          fail($sformatf("inj_ready is %b in slot %0d, expected %b", inj_ready, slot, ready_expected));
        end
        transfer = inj_valid && ready_expected;
        word = idle_word();
        if (transfer) begin
          word.kind = WORD_FLIT;
          word.flit = {make_header(1'b0, 0, slot), inj_data};
          word.source = LOCAL;
        end
      end else begin
        word = link_receive(p, n, slot);
      end
      if (good && entry[0]) begin
        write_valid[p][0] = 1'b1;
        write_address[p][0] = int'(entry[7:1]);
        write_word[p][0] = word;
      end

      // Transmit side
      if (good && entry[8]) begin
        route[p] = 1'b1;
        route_port[p] = int'(entry[18:16]);
        read_word[p] = buffer_read(p, int'(entry[15:9]), n);
      end
    end

    // Crossbar
    for (int o = 0; o < PORTS; o++) begin
      winner = -1;
      contenders = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (route[p] && route_port[p] == o) begin
          contenders++;
          if (winner < 0) winner = p;
        end
      end
      if (contenders > 1) flag_set(FLAG_COLLISION, FLAG_LIMIT);
      word = winner >= 0 ? read_word[winner] : idle_word();
      if (o < LINKS) begin
        tx_expect[o][(n + 5) % 8] = word;
        tx_expect_cycle[o][(n + 5) % 8] = n + 5;
      end else if (word.kind != WORD_IDLE) begin
        eject_push(word);
      end
    end
  endfunction

  // Buffer writes at the end of c(s)+2
  function automatic void commit_writes();
    for (int p = 0; p < PORTS; p++) begin
      if (write_valid[p][2]) begin
        buffer[p][write_address[p][2]] = write_word[p][2];
        if (write_word[p][2].kind == WORD_FLIT) model_flit_writes[p]++;
        if (write_word[p][2].kind == WORD_EITHER) model_either_writes[p]++;
      end
      for (int stage = 2; stage > 0; stage--) begin
        write_valid[p][stage] = write_valid[p][stage - 1];
        write_address[p][stage] = write_address[p][stage - 1];
        write_word[p][stage] = write_word[p][stage - 1];
      end
      write_valid[p][0] = 1'b0;
    end
  endfunction

  // Link transmit pins
  function automatic void check_transmit(input longint n);
    model_word_t word;
    int latency;
    for (int o = 0; o < LINKS; o++) begin
      word = idle_word();
      if (tx_expect_cycle[o][n % 8] == n) begin
        word = tx_expect[o][n % 8];
      end
      if (!core_rst_n) begin
        if (tx_valid[o] !== 1'b0) fail($sformatf("lnk%0d_tx_valid high in core reset", o));
        continue;
      end
      if (tx_valid[o] === 1'b1 && tx_flit[o][287:272] !== flit_crc(tx_flit[o][271:0])) begin
        fail($sformatf("lnk%0d_tx_flit CRC %h, expected %h", o, tx_flit[o][287:272], flit_crc(tx_flit[o][271:0])));
      end
      case (word.kind)
        WORD_IDLE: begin
          if (tx_valid[o] !== 1'b0) fail($sformatf("lnk%0d_tx_valid high for an idle slot", o));
        end
        WORD_FLIT: begin
          if (tx_valid[o] !== 1'b1) begin
            fail($sformatf("lnk%0d_tx_valid low, expected flit %h from port %0d", o, word.flit, word.source));
          end else if (tx_flit[o][271:0] !== word.flit) begin
            fail($sformatf("lnk%0d_tx_flit %h, expected %h from port %0d", o, tx_flit[o][271:0], word.flit, word.source));
          end else begin
            flits_checked++;
            if (word.source < LINKS && word.drive_ps >= 0) begin
              source_checked[word.source]++;
              latency = int'(n - word.drive_ps / period_ps);

              // Hop latency of flits read at the earliest slot
              if (n == word.receive_cycle + 8) begin
                if (latency > HOP_BASE + rx_delay[word.source]) begin
                  fail($sformatf("hop latency %0d cycles from link %0d to link %0d", latency, word.source, o));
                end
                if (HOP_BASE + rx_delay[word.source] <= HOP_BOUND && latency > HOP_BOUND) begin
                  fail($sformatf("hop latency %0d cycles, over the bound of %0d", latency, HOP_BOUND));
                end

                // Measure the figure at the smallest safe offset only
                if (measure_on && rx_delay[word.source] == 2 && latency > worst_latency) worst_latency = latency;
              end
              if (measure_on && word.drive_ps / period_ps >= measure_from && word.drive_ps / period_ps < measure_to) begin
                rx_count[word.source]++;
              end
            end
          end
        end
        default: begin
          if (tx_valid[o] === 1'b1 && tx_flit[o][271:0] !== word.flit) begin
            fail($sformatf("lnk%0d_tx_flit %h, expected idle or %h", o, tx_flit[o][271:0], word.flit));
          end
        end
      endcase
      if (measure_on && tx_valid[o] === 1'b1 && n >= measure_from && n < measure_to) tx_count[o]++;
      if (n > reset_settle_cycle && tx_frame[o] !== tx_frame_expected(n)) begin
        fail($sformatf("lnk%0d_tx_frame is %b, expected %b", o, tx_frame[o], tx_frame_expected(n)));
      end
    end
  endfunction

  // Ejection port
  function automatic void check_eject(input longint n);
    eject_word_t head;
    if (!core_rst_n || n < core_release_cycle) begin
      if (ej_valid !== 1'b0) fail("ej_valid high in core reset");
      eject_stalled = 1'b0;
      return;
    end
    if (ej_valid !== 1'b1) begin
      if (ej_valid !== 1'b0) fail("ej_valid unknown");
      if (eject_stalled) fail("ej_valid fell before the flit was taken");
      eject_stalled = 1'b0;
      if (eject_queue.size() != 0 && ej_ready) eject_wait++;
    end else begin
      if (eject_stalled && (ej_data !== eject_stall_data || ej_poison !== eject_stall_poison)) begin
        fail("ej_data or ej_poison changed while waiting for ej_ready");
      end
      if (ej_ready) begin
        while (eject_queue.size() != 0 && eject_queue[0].optional && eject_queue[0].payload !== ej_data) begin
          void'(eject_queue.pop_front());
        end
        if (eject_queue.size() == 0) begin
          fail($sformatf("unexpected ejection %h", ej_data));
        end else begin
          head = eject_queue.pop_front();
          if (ej_data !== head.payload) begin
            fail($sformatf("ej_data %h, expected %h", ej_data, head.payload));
          end else if (!head.poison_either && ej_poison !== (head.poison | (head.fault_bits == 2))) begin
            fail($sformatf("ej_poison is %b, expected %b", ej_poison, head.poison | (head.fault_bits == 2)));
          end
          if (head.fault_bits == 1) flag_set(FLAG_FIXED + LOCAL, FLAG_LIMIT);
          if (head.fault_bits == 2) flag_set(FLAG_ECC + LOCAL, FLAG_LIMIT);
          ejects_checked++;
          eject_taken++;
          if (measure_on && head.source < LINKS && head.source >= 0 && head.drive_ps / period_ps >= measure_from &&
              head.drive_ps / period_ps < measure_to) begin
            rx_count[head.source]++;
          end
        end
        eject_stalled = 1'b0;
        eject_wait = 0;
      end else begin
        eject_stalled = 1'b1;
        eject_stall_data = ej_data;
        eject_stall_poison = ej_poison;
      end
    end

    // An offered flit must come out while the fabric is ready
    if (eject_wait > 40) begin
      if (eject_queue.size() != 0 && eject_queue[0].optional) begin
        void'(eject_queue.pop_front());
      end else begin
        fail($sformatf("%0d flits expected on the ejection port were not offered", eject_queue.size()));
      end
      eject_wait = 0;
    end
  endfunction

  // Sticky flags
  function automatic void check_flags(input longint n);
    logic [FLAGS-1:0] observed;
    logic [FLAGS-1:0] allowed;
    observed = status_vector();
    if (n <= reset_settle_cycle) return;
    allowed = flags_expected | flags_maybe;
    if (n <= flags_clear_until) allowed = allowed | flags_clearing;
    for (int b = 0; b < FLAGS; b++) begin
      if (observed[b] === 1'b1 && !allowed[b]) begin
        fail($sformatf("%s set without a cause", flag_name(b)));
        flags_maybe[b] = 1'b1;
      end
      if (observed[b] !== 1'b1 && flags_expected[b] && n > flag_due[b]) begin
        fail($sformatf("%s not set", flag_name(b)));
        flag_due[b] = NEVER;
      end
    end
  endfunction

  // Everything seen in one core cycle, just before its closing edge
  function automatic void model_cycle();
    longint n;
    n = cycle;
    if (n >= cycle_limit) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
    if (!checks_on) return;

    // Reset gating
    if (!core_rst_n || n < inject_open_cycle) begin
      if (inj_ready !== 1'b0) fail("inj_ready high in core reset or before the third cycle after it");
      if (n > reset_settle_cycle && stat_running !== 1'b0) fail("stat_running high in core reset");
      if (core_rst_n && inj_valid && offer_queue.size() != 0) reset_offers_refused++;
    end
    if (n == inject_open_cycle && offer_queue.size() != 0) begin
      if (inj_ready !== 1'b1) fail("inj_ready low in the first allowed cycle after the core reset");
      else if (inj_valid) reset_offer_taken = n;
    end

    // Start and stop
    if (!running) begin
      if (stat_running === 1'b1 && n > reset_settle_cycle) begin
        if (!start_pending) begin
          fail("stat_running rose without a start");
          start_pending = 1'b1;
          start_request = n - START_DELAY;
        end
        if (n < start_request + START_DELAY) fail("stat_running rose before c(0)");
        begin_run(n);
      end else if (start_pending) begin
        if (n > start_request && inj_ready !== 1'b0) fail("inj_ready high while the start is pending");
        if (n == start_request + START_DELAY && !start_delay_allowed) fail("stat_running low in t+5 after stat_run rose");
        if (n > start_deadline) begin
          fail("schedule did not start");
          start_pending = 1'b0;
        end
      end
    end else begin
      if (stop_requested && n >= actions_end + 8) begin
        if (stat_running !== 1'b0) fail("stat_running still high in c(255)+8 of the last frame");
        running = 1'b0;
        note("schedule stopped");
      end else if (stat_running !== 1'b1) begin
        fail("stat_running fell early");
      end
    end

    // inj_slot from c(0)-2 on
    if (start_pending && !start_delay_allowed && (n == start_request + 3 || n == start_request + 4)) begin
      if (inj_slot !== 8'(n - start_request - 3)) fail($sformatf("inj_slot %0d in c(0)-%0d", inj_slot, start_request + 5 - n));
    end
    if (running && n + 2 <= actions_end && inj_slot !== 8'(slot_of(n + 2))) begin
      fail($sformatf("inj_slot %0d in slot %0d", inj_slot, slot_of(n)));
    end
    fabric_slot[n % 4] = int'(inj_slot);
    fabric_slot_valid[n % 4] = (running && n + 2 <= actions_end) ||
                               (start_pending && !start_delay_allowed && n >= start_request + 3);

    // Actions, or the parser while stopped
    if (running && n <= actions_end) begin
      apply_slot(n);
    end else if (running) begin
      if (inj_ready !== 1'b0) fail("inj_ready high while draining");
    end else if (core_rst_n && n >= inject_open_cycle && inj_valid && inj_ready === 1'b1) begin
      if (offer_queue.size() != 0) void'(offer_queue.pop_front());
      accept_config(inj_data);
      offer_wait = 0;
    end
    if (running && draining(n) && n <= actions_end && inj_ready !== 1'b0) fail("inj_ready high while draining");
    if (!running && offer_queue.size() != 0 && core_rst_n && !start_pending) begin
      offer_wait++;
      if (offer_wait > 100) begin
        fail("the parser took no packet for 100 cycles");
        offer_wait = 0;
      end
    end
    commit_writes();

    check_transmit(n);
    check_eject(n);
    check_flags(n);

    // stat_clear driven in this cycle
    if (stat_clear === 1'b1) begin
      flags_clearing = flags_expected | flags_maybe;
      flags_clear_until = n + 2;
      flags_expected = '0;
      flags_maybe = '0;
    end
  endfunction

  // Fabric side of the injection port
  function automatic bit fabric_wants(input int slot);
    logic [33:0] entry;
    entry = table_model[LOCAL][slot];
    return entry[0] && entry_good(entry);
  endfunction

  function automatic void fabric_drive(input longint t);
    int slot;
    int previous;
    int next;
    bit present;
    slot = fabric_slot[(t - 2) % 4];
    previous = (slot + 255) % 256;
    next = (slot + 1) % 256;
    present = fabric_payload.exists(slot);
    if (fabric_pattern[slot] == FABRIC_NORMAL && fabric_wants(slot) && random_below(100) < local_fill) present = 1'b1;
    if (fabric_pattern[previous] == FABRIC_LATE && fabric_wants(previous)) present = 1'b1;
    if (fabric_pattern[next] == FABRIC_EARLY && fabric_wants(next)) present = 1'b1;
    // Read the payload table only under exists(), because the simulator evaluates both arms of a
    // conditional and a read of a missing key adds it with a default value
    if (present) begin
      inj_valid = 1'b1;
      if (fabric_payload.exists(slot)) inj_data = fabric_payload[slot];
      else inj_data = random256();
    end
  endfunction

  function automatic void drive_core();
    longint t;
    t = cycle;
    stat_run = stat_run_request;
    stat_clear = stat_clear_request;
    stat_clear_request = 1'b0;
    case (eject_mode)
      EJECT_ALWAYS: ej_ready = 1'b1;
      EJECT_RANDOM: ej_ready = random_below(100) < eject_ready_percent;
      default: ej_ready = 1'b0;
    endcase
    inj_valid = 1'b0;
    inj_data = random256();
    if (noise_inputs) begin
      inj_valid = random64()[0];
      ej_ready = random64()[0];
      stat_run = random64()[0];
      stat_clear = random64()[0];
      return;
    end

    // Choose the injection word. The fabric's slots take no draining() check, because
    // stop_requested stays set until c(0) of the next start and the check would skip that c(0).
    if (running && draining(t)) begin
      if (drain_offer_valid) begin
        inj_valid = 1'b1;
        inj_data = drain_offer;
      end else if (offer_queue.size() != 0 && offer_queue[0].during_drain) begin
        inj_valid = 1'b1;
        inj_data = offer_queue[0].payload;
      end
    end else if (fabric_slot_valid[(t - 2) % 4]) begin
      fabric_drive(t);
    end else if (!running && !start_pending && !stat_run_request) begin
      if (offer_queue.size() != 0) begin
        inj_valid = 1'b1;
        inj_data = offer_queue[0].payload;
      end
    end else if (!running && offer_with_start && t == start_request && offer_queue.size() != 0) begin
      inj_valid = 1'b1;
      inj_data = offer_queue[0].payload;
    end
  endfunction

  // Core clock and the sampling strobe just before each edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    core_clk = 1'b0;
    sample_strobe = 1'b0;
    #(period_ps - SAMPLE_SKEW);
    forever begin
      sample_strobe = 1'b1;
      #(SAMPLE_SKEW);
      cycle = cycle + 1;
      core_clk = 1'b1;
      sample_strobe = 1'b0;
      #(period_ps / 2);
      core_clk = 1'b0;
      #(period_ps - period_ps / 2 - SAMPLE_SKEW);
    end
  end

  always @(posedge sample_strobe) begin
    model_cycle();
  end

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    drive_core();
  end

  // Receive clocks and the neighbours' words
  for (genvar link = 0; link < LINKS; link++) begin : g_receive
    initial begin
      longint next_edge;
      rx_clk[link] = 1'b0;
      #1;
      forever begin
        next_edge = next_rx_edge(link, $time);
        #(next_edge - $time);
        rx_clk[link] = 1'b1;
        #(period_ps / 2);
        rx_clk[link] = 1'b0;
      end
    end

    always @(posedge rx_clk[link]) begin
      #(DRIVE_DELAY);
      drive_link(link, $time - DRIVE_DELAY);
    end
  end

  // Code functions against the specification's known answers and the generated cases
  logic [287:0] crc_cases [0:303];
  logic [259:0] secded_cases [0:520];

  task automatic check_codes();
    logic [58:0] decoded;
    logic [63:0] code;
    logic [33:0] entry;
    int checked;
    if (crc16({200'b0, 72'h313233343536373839}, 72) !== 16'h29B1) fail("CRC of 123456789");
    if (flit_crc('0) !== 16'hA9B8) fail("CRC of the zero flit");
    if (flit_crc('1) !== 16'h84B4) fail("CRC of the ones flit");
    if (secded_encode(57'h1) !== 64'h000000000000000F) fail("SEC-DED code of 1");
    if (secded_encode(57'h123456789ABCDEF) !== 64'h91A2B3C46AF3BDF9) fail("SEC-DED code of 0x123456789ABCDEF");
    entry = make_entry(1'b1, 5, 1'b1, 9, 4);
    if (entry !== 34'h14130B) fail($sformatf("entry example %h", entry));
    if (make_config(48'hD40000000002, 48'h0, 48'h0, 48'h0) !==
        256'h464F5243_D40000000002_000000000000_000000000000_000000000000_0000_D8DA) begin
      fail("configuration packet example");
    end

    // Generated cases
    foreach (crc_cases[i]) crc_cases[i] = '1;
    $readmemh("tests/cases/crc16_kat.hex", crc_cases);
    checked = 0;
    for (int i = 0; i < 304; i++) begin
      if (crc_cases[i] === '1) begin
        fail($sformatf("tests/cases/crc16_kat.hex has no vector %0d", i));
        break;
      end
      if (flit_crc(crc_cases[i][271:0]) !== crc_cases[i][287:272]) fail($sformatf("CRC case %0d", i));
      checked++;
    end
    foreach (secded_cases[i]) secded_cases[i] = '1;
    $readmemh("tests/cases/secded_kat.hex", secded_cases);
    for (int i = 0; i < 521; i++) begin
      if (secded_cases[i] === '1) begin
        if (i < 100) fail($sformatf("tests/cases/secded_kat.hex has only %0d vectors", i));
        break;
      end
      code = secded_encode(secded_cases[i][248:192]);
      if (code !== secded_cases[i][191:128]) fail($sformatf("SEC-DED encode case %0d", i));
      decoded = secded_decode(secded_cases[i][127:64]);
      if (decoded[56:0] !== secded_cases[i][56:0] || decoded[57] !== secded_cases[i][257] ||
          decoded[58] !== secded_cases[i][256]) begin
        fail($sformatf("SEC-DED decode case %0d", i));
      end
      checked++;
    end
    note($sformatf("code functions match %0d generated cases", checked));
  endtask

  // Wait helpers
  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_offers();
    while (offer_queue.size() != 0) @(posedge core_clk);
  endtask

  // Table images
  function automatic void image_clear();
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        image[p][s] = make_entry(1'b0, 0, 1'b0, 0, 0);
      end
    end
  endfunction

  function automatic void image_rx(input int port, input int slot, input int address);
    logic [33:0] entry;
    entry = image[port][slot];
    image[port][slot] = make_entry(1'b1, address, entry[8], int'(entry[15:9]), int'(entry[18:16]));
  endfunction

  function automatic void image_no_rx(input int port, input int slot);
    logic [33:0] entry;
    entry = image[port][slot];
    image[port][slot] = make_entry(1'b0, 0, entry[8], int'(entry[15:9]), int'(entry[18:16]));
  endfunction

  function automatic void image_tx(input int port, input int slot, input int address, input int output_port);
    logic [33:0] entry;
    entry = image[port][slot];
    image[port][slot] = make_entry(entry[0], int'(entry[7:1]), 1'b1, address, output_port);
  endfunction

  function automatic void image_no_tx(input int port, input int slot);
    logic [33:0] entry;
    entry = image[port][slot];
    image[port][slot] = make_entry(entry[0], int'(entry[7:1]), 1'b0, 0, 0);
  endfunction

  // Every slot of every port used each way, read at the earliest slot
  function automatic void build_workload();
    image_clear();
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        image_rx(p, s, s % 128);
        image_tx(p, s, (s + 125) % 128, (p + 1 + s % 4) % 5);
      end
    end
  endfunction

  // Random flows: each slot writes its own address, reads come a random delay later
  function automatic void build_random(input int rx_percent, input int tx_percent, input int min_delay,
                                       input int max_delay, input int eject_percent, input bit collisions);
    bit used [PORTS];
    int output_port;
    int delay;
    image_clear();
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (random_below(100) < rx_percent) image_rx(p, s, s % 128);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int o = 0; o < PORTS; o++) used[o] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (random_below(100) >= tx_percent) continue;
        output_port = random_below(5);
        if (output_port == LOCAL && random_below(100) >= eject_percent) output_port = random_below(4);
        if (!collisions && used[output_port]) begin
          output_port = -1;
          for (int o = 0; o < LINKS; o++) begin
            if (!used[o]) output_port = o;
          end
          if (output_port < 0) continue;
        end
        used[output_port] = 1'b1;
        delay = min_delay + random_below(max_delay - min_delay + 1);
        image_tx(p, s, ((s - delay + 256) % 256) % 128, output_port);
      end
    end
  endfunction

  // Configuration packets for every entry that differs, then the registers
  task automatic load_image(input bit full);
    logic [47:0] commands [$];
    logic [47:0] command [4];
    offer_t offer;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (full || image[p][s] !== table_model[p][s]) commands.push_back(make_command(p, 0, s, image[p][s]));
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      commands.push_back(make_command(link, 1, 0, 34'(offset_image[link])));
    end
    if (drain_image >= 0) commands.push_back(make_command(5, 1, 0, 34'(drain_image)));
    note($sformatf("loading %0d commands", commands.size()));
    while (commands.size() != 0) begin
      for (int k = 0; k < 4; k++) begin
        command[k] = commands.size() != 0 ? commands.pop_front() : 48'h0;
      end
      offer.payload = make_config(command[0], command[1], command[2], command[3]);
      offer.during_drain = 1'b0;
      offer_queue.push_back(offer);
    end
    wait_offers();
  endtask

  function automatic void offer_packet(input logic [255:0] payload);
    offer_t offer;
    offer.payload = payload;
    offer.during_drain = 1'b0;
    offer_queue.push_back(offer);
  endfunction

  // Start: 0 after the writes have landed, 1 in the cycle after the last packet, 2 in its cycle
  task automatic start_schedule(input int mode);
    if (mode == 2) begin
      while (offer_queue.size() > 1) @(posedge core_clk);
      offer_with_start = 1'b1;
      @(posedge core_clk);
    end else begin
      wait_offers();
      if (mode == 0) settle(20);
      @(posedge core_clk);
    end
    start_request = cycle;
    start_deadline = cycle + START_DELAY + 32;
    start_pending = 1'b1;
    start_delay_allowed = mode != 0;
    stat_run_request = 1'b1;
    while (!running) @(posedge core_clk);
    offer_with_start = 1'b0;
  endtask

  // Raise stat_run again while the schedule drains
  task automatic restart_in_drain(input int after);
    settle(after);
    if (!running || !draining(cycle)) fail("restart asked for outside the drain");
    start_request = cycle;
    start_deadline = actions_end + 8 + START_DELAY + 32;
    start_pending = 1'b1;
    start_delay_allowed = 1'b1;
    stat_run_request = 1'b1;
    note("stat_run rises again during the drain");
    while (!(running && !draining(cycle) && run_start > start_request)) @(posedge core_clk);
  endtask

  task automatic stop_schedule(input bit hold_data);
    offer_t offer;
    @(posedge core_clk);
    stop_cycle = cycle;
    last_frame = frame_of(cycle + 4) + drain_model;
    actions_end = run_start + 256 * (last_frame + 1) - 1;
    stop_requested = 1'b1;
    stat_run_request = 1'b0;
    note($sformatf("stat_run falls in slot %0d, last frame %0d", slot_of(cycle), last_frame));
    if (hold_data) begin
      offer.payload = random256();
      offer.during_drain = 1'b1;
      offer_queue.push_front(offer);
    end
    while (running) @(posedge core_clk);
  endtask

  // Wait for slot s of a later frame
  task automatic wait_slot(input longint frame, input int slot);
    wait_cycle(run_start + 256 * frame + slot);
  endtask

  task automatic checkpoint(input string name);
    settle(FLAG_LIMIT + 4);
    note($sformatf("%s: flags %h, %0d link flits and %0d ejections checked", name, status_vector(),
                   flits_checked, ejects_checked));
  endtask

  task automatic clear_flags();
    @(posedge core_clk);
    stat_clear_request = 1'b1;
    settle(4);
    if (status_vector() !== '0) fail($sformatf("flags %h after stat_clear", status_vector()));
  endtask

  // Full reset of every domain
  task automatic reset_router();
    stat_run_request = 1'b0;
    @(posedge core_clk);
    #(period_ps / 3);
    checks_on = 1'b1;
    noise_inputs = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    model_core_reset();
    for (int link = 0; link < LINKS; link++) begin
      rx_assert_ps[link] = $time;
      rx_release_edge[link] = NEVER;
      rx_release_exact[link] = 1'b0;
    end
    #(8 * period_ps);
    core_rst_n = 1'b1;
    rx_rst_n = '1;

    start_write_counts();
    core_release_cycle = cycle + 2;
    inject_open_cycle = cycle + 3;
    for (int link = 0; link < LINKS; link++) begin
      rx_release_edge[link] = next_rx_edge(link, $time) + period_ps;
    end
    settle(8);
  endtask

  // Count memory writes from the release of a reset on: a gate-level run may write at random
  // before the first reset acts, and a reset held for a cycle or more ends every write in flight
  function automatic void start_write_counts();
    macro_fault_pkg::clear_writes();
    model_flit_writes = '{default: 0};
    model_either_writes = '{default: 0};
    write_counts_started = 1'b1;
  endfunction

  // Core reset at an offset within a cycle
  task automatic core_reset(input int offset_ps, input int length_ps);
    @(posedge core_clk);
    core_reset_at($time + offset_ps, length_ps);
  endtask

  task automatic core_reset_at(input longint assert_ps, input int length_ps);
    if (assert_ps > $time) #(assert_ps - $time);
    core_rst_n = 1'b0;
    model_core_reset();
    checks_on = 1'b1;
    noise_inputs = 1'b0;
    note($sformatf("core reset asserted %0d ps after the edge, %0d ps long", $time % period_ps, length_ps));
    #1;
    if (inj_ready !== 1'b0 || ej_valid !== 1'b0 || tx_valid !== 4'b0) begin
      fail($sformatf("transfer outputs did not fall with the core reset: inj_ready %b ej_valid %b tx_valid %b",
                     inj_ready, ej_valid, tx_valid));
    end
    #(length_ps - 1);
    core_rst_n = 1'b1;
    if (!write_counts_started) start_write_counts();

    // The synchronized reset releases two edges later, and injection opens one cycle after that
    core_release_cycle = cycle + 2;
    inject_open_cycle = cycle + 3;
    reset_offers_refused = 0;
    reset_offer_taken = -1;
  endtask

  // Receive reset of one link, with an optional new phase for its clock
  task automatic receive_reset(input int link, input longint assert_ps, input longint length_ps, input int new_phase);
    longint first_read;
    if (assert_ps > $time) #(assert_ps - $time);
    rx_rst_n[link] = 1'b0;
    rx_assert_ps[link] = $time;
    rx_release_edge[link] = NEVER;
    if (run_valid) begin
      first_read = $time / period_ps + 1;
      link_event(link, first_read, LINK_RESET);
      link_event(link, first_read + 4, LINK_IDLE);
      awaiting_realign[link] = 1'b1;
    end
    if (new_phase >= 0) begin
      #(length_ps / 2);
      rx_phase[link] = new_phase;
      #(length_ps - length_ps / 2);
    end else begin
      #(length_ps);
    end
    rx_rst_n[link] = 1'b1;

    // The release edge still refuses its word, unless the pin rose too close to an edge to tell.
    // Test mode bypasses the synchronizer, so the first edge after the pin rises already captures.
    rx_release_exact[link] = next_rx_edge(link, $time) - $time > RELEASE_MARGIN &&
                             $time - (next_rx_edge(link, $time) - period_ps) > RELEASE_MARGIN;
    if (test_mode === 1'b1) rx_release_edge[link] = next_rx_edge(link, $time) - period_ps;
    else rx_release_edge[link] = next_rx_edge(link, $time) + period_ps;
  endtask

  // Read cycle of the next frame word of a link after a cycle
  function automatic longint next_frame_read(input int link, input longint after);
    longint read_cycle;
    read_cycle = run_start + offset_model[link];
    while (read_cycle <= after) read_cycle += 256;
    return read_cycle;
  endfunction

  // Receive edge that writes the word read in a cycle
  function automatic longint write_edge_of(input int link, input longint read_cycle);
    return next_rx_edge(link, (read_cycle - rx_delay[link]) * period_ps - 1);
  endfunction

  // Flip read bits of one buffer macro around a transmit read
  task automatic buffer_fault(input int port, input longint read_cycle, input int word, input int bits);
    buffer_flip(port, read_cycle, word, bits == 1 ? 64'h8 : 64'h6, bits, 1'b1);
  endtask

  task automatic buffer_flip(input int port, input longint read_cycle, input int word, input logic [63:0] flip,
                             input int bits, input bit verbose);
    int hits_before;
    int address;
    logic [33:0] entry;
    entry = table_model[port][slot_of(read_cycle)];
    address = int'(entry[15:9]);

    // Arm the flip for the one read edge at the end of the read cycle, away from the clock edges,
    // because another slot may read the same address in the next cycle
    wait_cycle(read_cycle);
    #(period_ps / 4);
    hits_before = macro_fault_pkg::hits;
    macro_fault_pkg::target = buffer_macro(port, word);
    macro_fault_pkg::address = address;
    macro_fault_pkg::flip = flip;
    ecc_fault_port = port;
    ecc_fault_cycle = read_cycle;
    ecc_fault_bits = bits;
    wait_cycle(read_cycle + 1);
    #(period_ps / 4);
    macro_fault_pkg::target = "";
    ecc_fault_port = -1;
    if (macro_fault_pkg::hits == hits_before) fail($sformatf("no read of %s address %0d", buffer_macro(port, word), address));
    if (verbose) note($sformatf("%0d-bit error read from port %0d word %0d address %0d", bits, port, word, address));
  endtask

  // Flip read bits of a slot-table entry for one frame
  task automatic table_fault(input int port, input longint action_cycle, input logic [33:0] mask);
    int hits_before;
    wait_cycle(action_cycle - 4);
    hits_before = macro_fault_pkg::hits;
    macro_fault_pkg::target = table_macro(port);
    macro_fault_pkg::address = slot_of(action_cycle);
    macro_fault_pkg::flip = 64'(mask);
    table_fault_port = port;
    table_fault_cycle = action_cycle;
    table_fault_mask = mask;
    wait_cycle(action_cycle - 1);
    macro_fault_pkg::target = "";
    if (macro_fault_pkg::hits == hits_before) fail($sformatf("no read of %s address %0d", table_macro(port), slot_of(action_cycle)));
    wait_cycle(action_cycle + 1);
    table_fault_port = -1;
    note($sformatf("table entry %0d of port %0d read with flips %h", slot_of(action_cycle), port, mask));
  endtask

  // Flip read bits of an ejection buffer entry until the flit has been taken
  task automatic eject_fault(input int word, input int bits);
    eject_flip(word, bits == 1 ? 64'h8 : 64'h6, bits);
  endtask

  task automatic eject_flip(input int word, input logic [63:0] flip, input int bits);
    int hits_before;
    longint index;
    index = eject_written + 4;
    hits_before = macro_fault_pkg::hits;
    macro_fault_pkg::target = eject_macro(word);
    macro_fault_pkg::address = int'(index % EJECT_ENTRIES);
    macro_fault_pkg::flip = flip;
    eject_fault_index = index;
    eject_fault_bits = bits;
    while (eject_taken <= index) @(posedge core_clk);
    settle(2);
    macro_fault_pkg::target = "";
    eject_fault_index = -1;
    if (macro_fault_pkg::hits == hits_before) fail($sformatf("no read of %s", eject_macro(word)));
    note($sformatf("%0d-bit error read from the ejection buffer word %0d, flit %0d, flips %h", bits, word, index, flip));
  endtask

  // Check bits that give a syndrome, with the overall parity bit to make the count even.
  // No data bit is flipped, so a decoder that corrects nothing returns the data unchanged.
  function automatic logic [63:0] uncorrectable_flips(input int syndrome);
    logic [63:0] flip;
    flip = '0;
    for (int k = 0; k < 6; k++) begin
      if (((syndrome >> k) & 1) == 1) flip[1 << k] = 1'b1;
    end
    if (($countones(flip) % 2) == 1) flip[0] = 1'b1;
    return flip;
  endfunction

  // Transmit slot of port p that reads a written entry, at or after a cycle
  function automatic longint next_read(input int port, input longint after);
    logic [33:0] entry;
    for (longint n = after; n < after + 256; n++) begin
      entry = table_model[port][slot_of(n)];
      if (entry[8] && entry_good(entry) && buffer_written_at(port, int'(entry[15:9]), n)) return n;
    end
    return -1;
  endfunction

  // Whether the last write of an address before cycle n is a flit, from the tables
  function automatic bit buffer_written_at(input int port, input int address, input longint n);
    logic [33:0] entry;
    for (longint w = n - 3; w > n - 200; w--) begin
      entry = table_model[port][slot_of(w)];
      if (entry[0] && entry_good(entry) && int'(entry[7:1]) == address) begin
        return port == LOCAL ? local_fill == 100 : link_fill[port] == 100 && frame_of(w) >= 2;
      end
    end
    return 1'b0;
  endfunction

  function automatic void set_links(input int offset0, input int offset1, input int offset2, input int offset3,
                                    input int delay0, input int delay1, input int delay2, input int delay3);
    offset_image[0] = offset0;
    offset_image[1] = offset1;
    offset_image[2] = offset2;
    offset_image[3] = offset3;
    rx_delay[0] = delay0;
    rx_delay[1] = delay1;
    rx_delay[2] = delay2;
    rx_delay[3] = delay3;
  endfunction

  // Sustained workload: payload rate and hop latency
  task automatic test_workload();
    real rate;
    real lowest;
    rx_phase[0] = 150;
    rx_phase[1] = 340;
    rx_phase[2] = 530;
    rx_phase[3] = 720;
    set_links(9, 32, 55, 78, 2, 2, 2, 2);
    reset_router();
    build_workload();
    drain_image = 1;
    load_image(1'b1);
    start_schedule(0);
    measure_from = run_start + 512;
    measure_to = run_start + 1024;
    measure_on = 1'b1;
    wait_slot(5, 100);
    stop_schedule(1'b0);
    checkpoint("workload");
    lowest = 1.0e9;
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d: %0d flits received and %0d sent in %0d cycles", link, rx_count[link],
                     tx_count[link], measure_to - measure_from));
      rate = real'(rx_count[link]) * 256.0 / (real'(measure_to - measure_from) * period_ns);
      if (rate < lowest) lowest = rate;
      rate = real'(tx_count[link]) * 256.0 / (real'(measure_to - measure_from) * period_ns);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE payload_gbps %.2f", lowest);
    $display("FIGURE hop_latency_cycles %0d", worst_latency);
    if (lowest < 256.0 / period_ns - 0.01) fail($sformatf("payload rate %.2f Gb/s below one flit per cycle", lowest));
    if (worst_latency < 12 || worst_latency > 14) fail($sformatf("hop latency %0d cycles", worst_latency));
  endtask

  // Receive clock phase swept across receive resets
  task automatic test_phase_sweep();
    int phases [9];
    longint frame_read [LINKS];
    longint latest;
    phases = '{5, 114, 227, 341, 454, 568, 682, 795, 904};
    for (int link = 0; link < LINKS; link++) rx_phase[link] = phases[(2 * link) % 9];
    set_links(9, 77, 160, 250, 2, RX_FIFO_DEPTH - 1, RX_FIFO_DEPTH - 2, RX_FIFO_DEPTH - 1);
    reset_router();
    build_workload();
    load_image(1'b1);
    start_schedule(0);
    wait_slot(2, 260);
    for (int step = 1; step < 9; step++) begin
      latest = 0;
      for (int link = 0; link < LINKS; link++) begin
        frame_read[link] = next_frame_read(link, cycle + 60);
        if (frame_read[link] > latest) latest = frame_read[link];
      end
      for (int link = 0; link < LINKS; link++) begin
        automatic int l = link;
        automatic int phase = phases[(2 * link + step) % 9];
        automatic longint at = (frame_read[link] - 50) * period_ps + random_below(period_ps);
        automatic longint length = (5 + random_below(5)) * period_ps + random_below(period_ps);
        resets_running++;
        fork
          begin
            receive_reset(l, at, length, phase);
            resets_running--;
          end
        join_none
      end
      while (resets_running != 0) @(posedge core_clk);
      note($sformatf("phase step %0d: link phases %0d %0d %0d %0d ps", step, rx_phase[0], rx_phase[1],
                     rx_phase[2], rx_phase[3]));
      wait_cycle(latest + 256 + 40);
    end
    stop_schedule(1'b0);
    checkpoint("phase sweep");

    // Every offset, the deepest included, must have delivered its flits
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d: read delay %0d, %0d flits delivered on time", link, rx_delay[link],
                     source_checked[link]));
      if (source_checked[link] < 1000) fail($sformatf("only %0d flits from link %0d", source_checked[link], link));
    end
  endtask

  // Misplaced and missing frame bits
  task automatic test_align_error();
    longint frame;
    longint read_cycle;
    rx_phase[0] = 300;
    rx_phase[1] = 600;
    rx_phase[2] = 100;
    rx_phase[3] = 850;
    set_links(12, 40, 90, 200, 2, 2, 3, 2);
    reset_router();
    build_workload();
    load_image(1'b1);
    start_schedule(0);
    wait_slot(2, 240);
    frame = frame_of(cycle) + 1;
    frame_override[(run_start + 256 * frame + offset_model[1] + 37) * 4 + 1] = 1;
    frame_override[(run_start + 256 * frame + offset_model[2]) * 4 + 2] = 0;
    read_cycle = run_start + 256 * frame + offset_model[3];
    frame_override[read_cycle * 4 + 3] = 0;
    frame_override[(read_cycle + 1) * 4 + 3] = 1;
    wait_slot(frame + 1, 250);
    checkpoint("frame bit errors");
    if (stat_err_align !== 4'b1110) fail($sformatf("stat_err_align %b after the frame bit errors", stat_err_align));

    // Realign link 1 with a receive reset, links 2 and 3 with a new start
    clear_flags();
    read_cycle = next_frame_read(1, cycle + 60);
    receive_reset(1, (read_cycle - 40) * period_ps + 123, 6 * period_ps, -1);
    wait_cycle(read_cycle + 256 + 100);
    stop_schedule(1'b0);
    clear_flags();
    start_schedule(0);

    // A stray frame bit fewer than D cycles before the alignment slot is not yet qualified,
    // so every link must still align on the frame word of the first frame
    for (int link = 0; link < LINKS; link++) begin
      frame_override[(run_start + 256 + offset_model[link] - 5) * 4 + link] = 1;
    end
    wait_slot(2, 200);
    stop_schedule(1'b0);
    checkpoint("realigned");

    // Window check one cycle outside each side (offsets A+2 and A+D+1) beside both safe edges
    // (A+3 and A+D), turned through the links so that each case meets every receive phase
    window_strict = $test$plusargs("window=strict");

    // Move two receive clocks next to the core edge, where the synchronized write count turns over
    window_phases('{5, 300, 600, 904});
    for (int turn = 0; turn < LINKS; turn++) begin
      window_edges('{1, 2, RX_FIFO_DEPTH, RX_FIFO_DEPTH - 1}, turn);
    end

    // Two cycles outside each side
    window_edges('{0, RX_FIFO_DEPTH + 1, 2, RX_FIFO_DEPTH - 1}, 1);

    // Receive edge moved across the core edge while aligned
    window_wander(0);
  endtask

  // New receive phases, each set during a receive reset while the schedule is stopped
  task automatic window_phases(input int phases [LINKS]);
    for (int link = 0; link < LINKS; link++) begin
      automatic int l = link;
      automatic int phase = phases[link];
      resets_running++;
      fork
        begin
          receive_reset(l, $time + random_below(period_ps), 6 * period_ps, phase);
          resets_running--;
        end
      join_none
    end
    while (resets_running != 0) @(posedge core_clk);
    settle(8);
  endtask

  // Offsets at read delays rotated over the links. A link two or more cycles outside the window
  // must flag and read idle, and every other link must raise nothing and carry its traffic. One
  // cycle outside, a simulation without clock tree delays always finds the word's lap and the
  // synchronized count passes the read, so the link runs on. +window=strict demands the flag and
  // idle reads one cycle outside as well.
  task automatic window_edges(input int delays [LINKS], input int turn);
    bit failing [LINKS];
    int delivered [LINKS];
    for (int link = 0; link < LINKS; link++) begin
      rx_delay[link] = delays[(link + turn) % LINKS];
      if (window_strict) failing[link] = rx_delay[link] < 2 || rx_delay[link] > RX_FIFO_DEPTH - 1;
      else failing[link] = rx_delay[link] < 1 || rx_delay[link] > RX_FIFO_DEPTH;
      delivered[link] = source_checked[link];
    end
    note($sformatf("window check: offsets A+%0d A+%0d A+%0d A+%0d at phases %0d %0d %0d %0d ps", rx_delay[0] + 1,
                   rx_delay[1] + 1, rx_delay[2] + 1, rx_delay[3] + 1, rx_phase[0], rx_phase[1], rx_phase[2],
                   rx_phase[3]));
    clear_flags();
    start_schedule(0);

    // A failing link reads idle from its first aligned cycle, c(offset-1) of the second frame
    for (int link = 0; link < LINKS; link++) begin
      if (failing[link]) link_event(link, run_start, LINK_IDLE);
    end

    // The flag is due before a word taken at alignment could reach a transmit pin in c(offset+8)
    for (int link = 0; link < LINKS; link++) begin
      wait_cycle(run_start + 256 + offset_model[link] - 2);
      if (failing[link]) flag_set(FLAG_ALIGN + link, 8);
    end
    wait_slot(2, 220);
    stop_schedule(1'b0);
    checkpoint($sformatf("read delays %0d %0d %0d %0d", rx_delay[0], rx_delay[1], rx_delay[2], rx_delay[3]));
    for (int link = 0; link < LINKS; link++) begin
      if (stat_err_align[link] !== failing[link]) begin
        fail($sformatf("stat_err_align[%0d] is %b at offset A+%0d", link, stat_err_align[link], rx_delay[link] + 1));
      end

      // A link that runs on must have carried its traffic, not merely stayed quiet
      if (!failing[link] && source_checked[link] - delivered[link] < 100) begin
        fail($sformatf("only %0d flits from link %0d at offset A+%0d", source_checked[link] - delivered[link], link,
                       rx_delay[link] + 1));
      end
    end
  endtask

  // One link at offset A+D+1 with its receive edge just after the core edge, where every read finds
  // its lap, then moved earlier across the core edge while the link runs. The lap comparison sees
  // the first read of an overwritten entry one cycle before the count comparison sees the jump in
  // the write count, so the flag is checked in its exact cycle.
  task automatic window_wander(input int link);
    int after_edge_phase;
    int before_edge_phase;
    longint last_edge;
    longint first_edge;
    longint last_read;
    longint replaced_read;
    longint wrong_read;
    longint write_ps;
    after_edge_phase = 5;
    before_edge_phase = period_ps - 5;

    // Phase and read delays
    receive_reset(link, $time + random_below(period_ps), 6 * period_ps, after_edge_phase);
    settle(8);
    for (int l = 0; l < LINKS; l++) rx_delay[l] = l == link ? RX_FIFO_DEPTH : 2;
    note($sformatf("phase wander: link %0d at offset A+%0d, receive edge %0d ps after the core edge", link,
                   rx_delay[link] + 1, rx_phase[link]));
    clear_flags();
    start_schedule(0);

    // Phase move in mid-frame
    // The phase changes while the clock is high, so that the clock's next edge already takes it.
    // Mid-frame keeps the frame check out of the way.
    wait_cycle(run_start + 512 + offset_model[link] + 128);
    #(period_ps / 4);
    last_edge = next_rx_edge(link, $time - period_ps);
    rx_phase[link] = before_edge_phase;
    first_edge = next_rx_edge(link, last_edge + period_ps / 2);

    // First read with the wrong lap
    // Reads count on from the last write at the old phase, since the read pointer steps once a core
    // cycle and the write pointer once a receive cycle. A write before the read edge of the word D
    // writes older leaves that read the next lap.
    last_read = last_edge / period_ps + rx_delay[link];
    wrong_read = -1;
    for (int i = 0; i < 2 * RX_FIFO_DEPTH && wrong_read < 0; i++) begin
      write_ps = first_edge + i * period_ps;
      replaced_read = last_read + i + 1 - RX_FIFO_DEPTH;
      if (write_ps < replaced_read * period_ps) wrong_read = replaced_read;
    end
    if (wrong_read < 0) begin
      fail($sformatf("moving link %0d to %0d ps leaves every read its lap", link, before_edge_phase));
      return;
    end
    note($sformatf("phase wander: link %0d edge %0d ps after cycle %0d, next at %0d ps, first wrong lap read in cycle %0d",
                   link, last_edge % period_ps, last_edge / period_ps, first_edge % period_ps, wrong_read));
    link_event(link, wrong_read, LINK_IDLE);

    // Flag low in n+2 and high in n+3
    wait_cycle(wrong_read + 2);
    #(period_ps / 2);
    if (stat_err_align[link] !== 1'b0) begin
      fail($sformatf("stat_err_align[%0d] high in cycle %0d, before n+3 for the wrong lap read in cycle %0d", link,
                     cycle, wrong_read));
    end
    wait_cycle(wrong_read + 3);
    flag_set(FLAG_ALIGN + link, 0);
    #(period_ps / 2);
    if (stat_err_align[link] !== 1'b1) begin
      fail($sformatf("stat_err_align[%0d] low in cycle %0d, n+3 for the wrong lap read in cycle %0d", link, cycle,
                     wrong_read));
    end else begin
      note($sformatf("phase wander: stat_err_align[%0d] rose in cycle %0d", link, cycle));
    end

    // Only this link flags
    wait_slot(2, 220);
    stop_schedule(1'b0);
    checkpoint("phase wander");
    if (stat_err_align !== 4'(1 << link)) fail($sformatf("stat_err_align %b after the phase wander", stat_err_align));
  endtask

  // Table reloads: read before write, new entries 0 to 2, prompt starts
  task automatic test_reload();
    logic [33:0] entry;
    longint read_cycle;
    rx_phase[0] = 200;
    rx_phase[1] = 450;
    rx_phase[2] = 700;
    rx_phase[3] = 50;
    set_links(10, 20, 30, 40, 2, 2, 2, 2);
    reset_router();
    build_random(80, 80, 3, 60, 20, 1'b0);
    load_image(1'b1);
    start_schedule(0);
    wait_slot(3, 60);
    stop_schedule(1'b0);
    checkpoint("first schedule");

    // Flows that read before they write, and new entries 0 to 2
    build_random(100, 70, 3, 120, 20, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      image_tx(p, 10 + p, (200 + p) % 128, (p + 1) % 5);
      for (int s = 0; s < 3; s++) begin
        if (image[p][s] === table_model[p][s]) begin
          entry = image[p][s];
          image_tx(p, s, int'(entry[15:9]) ^ 1, (int'(entry[18:16]) + 1) % 5);
        end
      end
    end
    load_image(1'b0);
    start_schedule(1);

    // A double error in an unwritten entry raises nothing
    read_cycle = run_start + 10;
    buffer_fault(0, read_cycle, 2, 2);
    wait_slot(3, 30);
    stop_schedule(1'b0);
    checkpoint("reloaded schedule");

    // A packet taken in the cycle in which stat_run rises
    for (int s = 0; s < 3; s++) begin
      entry = image[LOCAL][s];
      image_tx(LOCAL, s, int'(entry[15:9]) ^ 2, (int'(entry[18:16]) + 2) % 5);
    end
    load_image(1'b0);
    for (int s = 0; s < 3; s++) begin
      entry = image[3][s];
      image_tx(3, s, int'(entry[15:9]) ^ 3, (int'(entry[18:16]) + 3) % 5);
      image_rx(3, s, (s + 64) % 128);
    end
    offer_packet(make_config(make_command(3, 0, 0, image[3][0]), make_command(3, 0, 1, image[3][1]),
                             make_command(3, 0, 2, image[3][2]), 48'h0));
    start_schedule(2);
    wait_slot(2, 100);
    stop_schedule(1'b0);
    checkpoint("start with the last packet");
  endtask

  // Configuration packets: bad key, bad CRC, illegal fields, while running and draining
  task automatic test_config();
    logic [255:0] payload;
    logic [47:0] change;
    logic [47:0] commands [4];
    int slot;
    rx_phase[0] = 400;
    rx_phase[1] = 800;
    rx_phase[2] = 10;
    rx_phase[3] = 610;
    set_links(15, 25, 35, 45, 2, 2, 2, 2);
    reset_router();
    build_random(100, 70, 3, 60, 25, 1'b0);
    image_no_rx(LOCAL, 201);
    load_image(1'b1);

    // A command that would move a used local entry
    change = make_command(LOCAL, 0, 5, make_entry(1'b0, 0, 1'b1, 3, 2));
    payload = make_config(change, 48'h0, 48'h0, 48'h0);
    payload[224] = ~payload[224];
    payload[15:0] = config_crc(payload);
    offer_packet(payload);
    wait_offers();
    checkpoint("bad key");
    if (stat_err_config !== 1'b1) fail("stat_err_config not set by a bad key");
    clear_flags();
    payload = make_config(change, 48'h0, 48'h0, 48'h0);
    payload[3] = ~payload[3];
    offer_packet(payload);
    wait_offers();
    checkpoint("bad CRC");
    if (stat_err_config !== 1'b1) fail("stat_err_config not set by a packet with a bad CRC");
    clear_flags();
    offer_packet(make_config(change, 48'h0, {1'b1, 3'd6, 2'd0, 8'd1, 34'd0}, 48'h0));
    wait_offers();
    checkpoint("illegal target");
    if (stat_err_config !== 1'b1) fail("stat_err_config not set by a packet with an illegal target");
    clear_flags();
    offer_packet(make_config(change, {1'b1, 3'd1, 2'd2, 8'd1, 34'd0}, 48'h0, 48'h0));
    wait_offers();
    checkpoint("illegal kind");
    if (stat_err_config !== 1'b1) fail("stat_err_config not set by a packet with an illegal kind");
    clear_flags();

    // An illegal target in each command of a packet, and the same in a command that is not valid,
    // which the parser ignores
    for (int k = 0; k < 4; k++) begin
      commands = '{default: 48'h0};
      commands[k] = {1'b1, 3'd6, 2'd0, 8'd1, 34'd0};
      offer_packet(make_config(commands[0], commands[1], commands[2], commands[3]));
      wait_offers();
      checkpoint($sformatf("illegal target in command %0d", k));
      if (stat_err_config !== 1'b1) fail($sformatf("stat_err_config not set by an illegal target in command %0d", k));
      clear_flags();
      commands[k] = {1'b0, 3'd7, 2'd3, 8'd1, 34'd0};
      offer_packet(make_config(commands[0], commands[1], commands[2], commands[3]));
      wait_offers();
      checkpoint($sformatf("illegal fields in command %0d, not valid", k));
      if (stat_err_config !== 1'b0) fail($sformatf("stat_err_config set by a command %0d that is not valid", k));
    end

    // Ignored commands and a later command to the same entry
    offer_packet(make_config(make_command(5, 0, 7, 34'h3FFFFFFFF), make_command(LOCAL, 1, 0, 34'h5),
                             {1'b0, 3'd7, 2'd3, 8'd0, 34'd0}, make_command(2, 1, 3, 34'h77)));
    offer_packet(make_config(make_command(1, 0, 9, make_entry(1'b1, 1, 1'b1, 2, 3)),
                             make_command(1, 0, 9, image[1][9]), 48'h0, 48'h0));
    wait_offers();
    checkpoint("ignored commands");
    start_schedule(0);

    // A configuration packet as data in a receive slot, and offered in a slot without one
    slot = -1;
    for (int s = 60; s < 200; s++) begin
      if (slot < 0 && fabric_wants(s)) slot = s;
    end
    fabric_payload[slot] = make_config(change, change, change, change);
    fabric_payload[201] = make_config(change, 48'h0, change, 48'h0);
    wait_slot(2, 250);
    fabric_payload.delete();
    checkpoint("packet while running");

    // Offered while draining, then a data flit held into the stop
    fork
      begin
        while (!draining(cycle)) @(posedge core_clk);
        drain_offer = make_config(change, 48'h0, 48'h0, 48'h0);
        drain_offer_valid = 1'b1;
        while (cycle < actions_end) @(posedge core_clk);
        drain_offer_valid = 1'b0;
      end
    join_none
    stop_schedule(1'b1);
    wait_offers();
    checkpoint("data flit after the stop");
    if (stat_err_config !== 1'b1) fail("stat_err_config not set by a data flit taken after the stop");
    clear_flags();
    start_schedule(0);
    wait_slot(2, 50);
    stop_schedule(1'b0);
    checkpoint("schedule unchanged");

    // Set the unchecked bits [33:22] of every entry, bit 22 always, and the register bits above [7:0]
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        image[p][s][33:22] = 12'(random64()) | 12'h001;
      end
    end
    load_image(1'b0);

    // Move every offset and drain_frames, so that a register write refused for its upper bits shows
    offer_packet(make_config(make_command(0, 1, 0, {26'(random64()) | 26'h4000, 8'(offset_image[0] + 3)}),
                             make_command(1, 1, 0, {26'h3FFFFFF, 8'(offset_image[1] + 3)}),
                             make_command(2, 1, 0, {26'h0004000, 8'(offset_image[2] + 3)}),
                             make_command(5, 1, 0, {26'(random64()) | 26'h4000, 8'd2})));
    offer_packet(make_config(make_command(3, 1, 0, {26'h0004000, 8'(offset_image[3] + 3)}), 48'h0, 48'h0, 48'h0));
    wait_offers();
    checkpoint("unchecked data bits set");
    start_schedule(0);
    wait_slot(2, 50);
    stop_schedule(1'b0);
    checkpoint("schedule with the unchecked bits set");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    int offsets [5];
    longint released;
    offsets = '{1, 227, 455, 700, 890};
    rx_phase[0] = 120;
    rx_phase[1] = 360;
    rx_phase[2] = 590;
    rx_phase[3] = 830;
    set_links(11, 22, 33, 44, 2, 2, 2, 2);
    reset_router();
    build_random(100, 80, 3, 40, 30, 1'b0);
    load_image(1'b1);

    // Leave drain_frames as the packets offered through the resets set it
    drain_image = -1;
    for (int round = 0; round < 5; round++) begin
      start_schedule(0);
      wait_slot(1, 100 + 30 * round);
      if (round == 1) begin
        core_reset(offsets[round], 4 * period_ps);
        settle(64);
        if (stat_running !== 1'b0) fail("schedule started with stat_run held through the core reset");
        stat_run_request = 1'b0;
        settle(4);
      end else begin

        // Offer a packet through the reset: refused until the third cycle, then taken at once
        offer_packet(make_config(make_command(5, 1, 0, 34'd2), 48'h0, 48'h0, 48'h0));
        fork
          core_reset(offsets[round], (4 + round) * period_ps + random_below(period_ps));
          begin
            @(negedge core_rst_n);
            stat_run_request = 1'b0;
          end
        join
        released = inject_open_cycle;
      end
      settle(4);
      if (round != 1) begin
        if (reset_offers_refused < 2) begin
          fail($sformatf("packet offered in only %0d cycles before injection opened", reset_offers_refused));
        end
        if (reset_offer_taken != released) begin
          fail($sformatf("packet taken in cycle %0d, expected %0d", reset_offer_taken, released));
        end
        note($sformatf("packet refused in %0d cycles after the reset, taken in cycle %0d", reset_offers_refused,
                       reset_offer_taken));
      end
      checkpoint($sformatf("core reset %0d", round));
      load_image(1'b0);
    end

    // The last packet set two drain frames, which this stop must run
    start_schedule(0);
    wait_slot(2, 50);
    if (drain_model != 2) fail($sformatf("drain_frames %0d in the model after the last reset", drain_model));
    stop_schedule(1'b0);
    checkpoint("after the core resets");
  endtask

  // Receive reset alone, asserted at each stage of a word's crossing
  task automatic test_reset_rx();
    longint frame_read;
    longint target;
    longint write_edge;
    longint assert_ps;
    longint release_ps;
    int point;
    int forwarded;
    rx_phase[0] = 250;
    rx_phase[1] = 500;
    rx_phase[2] = 750;
    rx_phase[3] = 20;
    set_links(20, 60, 130, 210, RX_FIFO_DEPTH - 1, RX_FIFO_DEPTH - 1, 2, 2);
    reset_router();
    build_workload();
    load_image(1'b1);
    start_schedule(0);
    wait_slot(2, 220);
    for (int round = 0; round < 2; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        point = (link + 4 * round) % 5;
        frame_read = next_frame_read(link, cycle + 40);
        target = frame_read - 12;
        write_edge = write_edge_of(link, target);
        case (point)
          0: assert_ps = write_edge - 2 * period_ps + period_ps / 2;
          1: assert_ps = write_edge - period_ps / 2;
          2: assert_ps = write_edge + 20;
          3: assert_ps = target * period_ps - 40;
          default: assert_ps = target * period_ps + period_ps / 2;
        endcase

        // Release so that the frame word is the first word captured afterwards
        release_ps = write_edge_of(link, frame_read) - 3 * period_ps + period_ps / 2;
        note($sformatf("receive reset of link %0d at stage %0d of the word read in cycle %0d", link, point, target));
        receive_reset(link, assert_ps, release_ps - assert_ps, -1);
        wait_cycle(frame_read + 256 + 30);
      end
    end
    checkpoint("receive resets");

    // Repeat with the reset synchronizers bypassed
    test_mode = 1'b1;
    note("test_mode high, so each receive reset follows its pin");
    for (int link = 0; link < LINKS; link++) begin
      frame_read = next_frame_read(link, cycle + 60);
      write_edge = write_edge_of(link, frame_read);

      // Hold the reset over 40 words and release it half a cycle before the edge that drives the
      // frame word. Only the bypass keeps the frame word captured one edge later, and the link must
      // realign on it.
      assert_ps = write_edge - 42 * period_ps + period_ps / 2;
      release_ps = write_edge - 2 * period_ps - period_ps / 2;
      note($sformatf("receive reset of link %0d in test mode, frame word read in cycle %0d", link, frame_read));
      receive_reset(link, assert_ps, release_ps - assert_ps, -1);
      wait_cycle(frame_read + 256);
      forwarded = source_checked[link];
      wait_cycle(frame_read + 256 + 30);
      if (source_checked[link] == forwarded) fail($sformatf("no flit from link %0d after it realigned in test mode", link));
    end
    test_mode = 1'b0;
    stop_schedule(1'b0);
    checkpoint("receive resets in test mode");
  endtask

  // Minimum reset lengths from a random start state
  task automatic test_reset_min();
    longint frame_read;
    longint together_ps;
    longint action;
    rx_phase[0] = 60;
    rx_phase[1] = 310;
    rx_phase[2] = 640;
    rx_phase[3] = 880;
    set_links(14, 28, 42, 56, 2, 2, RX_FIFO_DEPTH - 1, 2);
    noise_inputs = 1'b1;
    settle(60);

    // Core reset alone
    core_reset(random_below(period_ps - 20) + 1, 4 * period_ps);
    settle(4);
    build_random(100, 80, 3, 50, 25, 1'b0);
    load_image(1'b1);
    start_schedule(0);
    wait_slot(2, 20);

    // Each receive reset alone
    for (int link = 0; link < LINKS; link++) begin
      frame_read = next_frame_read(link, cycle + 40);
      receive_reset(link, (frame_read - 30) * period_ps + random_below(period_ps), 4 * period_ps, -1);
      wait_cycle(frame_read + 256 + 20);
    end
    stop_schedule(1'b0);
    checkpoint("minimum resets alone");

    // All together, after more random inputs
    checks_on = 1'b0;
    noise_inputs = 1'b1;
    settle(60);
    @(posedge core_clk);
    together_ps = $time + random_below(period_ps - 20) + 1;
    fork
      core_reset_at(together_ps, 4 * period_ps);
      receive_reset(0, together_ps, 4 * period_ps, -1);
      receive_reset(1, together_ps, 4 * period_ps, -1);
      receive_reset(2, together_ps, 4 * period_ps, -1);
      receive_reset(3, together_ps, 4 * period_ps, -1);
    join
    settle(4);
    load_image(1'b1);
    start_schedule(0);
    wait_slot(2, 100);
    stop_schedule(1'b0);
    checkpoint("minimum resets together");

    // A core reset over a single edge in test mode, where the reset synchronizers follow their pin,
    // at each of the four edges before a table entry's action, with the entry's parity broken as
    // it is read: the reset must stop the entry on its way, so that no action and no flag follows
    for (int port = 0; port < PORTS; port += LOCAL) begin
      for (int d = 1; d <= 4; d++) begin
        reset_router();
        load_image(1'b1);
        start_schedule(0);
        wait_slot(1, 40);
        test_mode = 1'b1;
        action = cycle + 20;
        wait_cycle(action - 8);
        macro_fault_pkg::target = table_macro(port);
        macro_fault_pkg::address = slot_of(action);
        macro_fault_pkg::flip = 64'h100000;
        note($sformatf("core reset over the edge %0d cycles before the action of port %0d, slot %0d", d, port,
                       slot_of(action)));
        core_reset_at((action - d) * period_ps - period_ps / 2, period_ps);
        settle(4);
        macro_fault_pkg::target = "";
        settle(60);
        stat_run_request = 1'b0;
        settle(4);
        test_mode = 1'b0;
      end
    end
    checkpoint("single-edge core resets in test mode");
  endtask

  // CRC, ECC, parity, collision and overflow errors
  task automatic test_errors();
    longint read_cycle;
    longint frame;
    logic [33:0] entry;
    rx_phase[0] = 170;
    rx_phase[1] = 420;
    rx_phase[2] = 660;
    rx_phase[3] = 900;
    set_links(16, 48, 80, 112, 2, 2, 2, 2);
    reset_router();
    build_random(100, 60, 3, 40, 25, 1'b0);
    load_image(1'b1);
    start_schedule(0);
    wait_slot(2, 60);

    // CRC errors: in a receive slot, and in a slot that writes nothing
    frame = frame_of(cycle) + 1;
    crc_override[(run_start + 256 * frame + 30) * 4 + 0] = 1'b1;
    crc_override[(run_start + 256 * frame + 31) * 4 + 0] = 1'b1;
    crc_override[(run_start + 256 * frame + 40) * 4 + 1] = 1'b1;
    wait_slot(frame, 120);
    checkpoint("CRC errors");
    if (stat_err_crc !== 4'b0011) fail($sformatf("stat_err_crc %b", stat_err_crc));
    clear_flags();

    // Then on the other two links alone
    frame = frame_of(cycle) + 1;
    crc_override[(run_start + 256 * frame + 50) * 4 + 2] = 1'b1;
    crc_override[(run_start + 256 * frame + 60) * 4 + 3] = 1'b1;
    crc_override[(run_start + 256 * frame + 61) * 4 + 3] = 1'b1;
    wait_slot(frame, 120);
    checkpoint("CRC errors on links 2 and 3");
    if (stat_err_crc !== 4'b1100) fail($sformatf("stat_err_crc %b", stat_err_crc));
    clear_flags();

    // Single and double errors in flit buffers
    buffer_fault(1, next_read(1, cycle + 10), 0, 1);
    buffer_fault(2, next_read(2, cycle + 10), 3, 2);
    buffer_fault(LOCAL, next_read(LOCAL, cycle + 10), 4, 1);
    buffer_fault(LOCAL, next_read(LOCAL, cycle + 10), 1, 2);
    checkpoint("buffer ECC errors");
    if (stat_ecc_fixed !== 5'b10010 || stat_err_ecc !== 5'b10100) begin
      fail($sformatf("stat_ecc_fixed %b stat_err_ecc %b", stat_ecc_fixed, stat_err_ecc));
    end
    clear_flags();

    // Every single-bit position and every uncorrectable syndrome in each word of each port
    for (int port = 0; port < PORTS; port++) begin
      for (int word = 0; word < 5; word++) begin
        for (int position = 0; position < 64; position++) begin
          buffer_flip(port, next_read(port, cycle + 2), word, 64'h1 << position, 1, 1'b0);
        end
        for (int syndrome = 1; syndrome < 64; syndrome++) begin
          buffer_flip(port, next_read(port, cycle + 2), word, uncorrectable_flips(syndrome), 2, 1'b0);
        end
      end
      note($sformatf("port %0d: 635 buffer reads with single and uncorrectable errors", port));
    end
    checkpoint("buffer ECC sweep");
    if (stat_ecc_fixed !== 5'b11111 || stat_err_ecc !== 5'b11111) begin
      fail($sformatf("stat_ecc_fixed %b stat_err_ecc %b after the sweep", stat_ecc_fixed, stat_err_ecc));
    end
    clear_flags();

    // Errors in the ejection buffer, then every single-bit position and an uncorrectable error in
    // each word, so that each position's correction in every word's decoder is used once
    eject_fault(1, 2);
    eject_fault(3, 1);
    for (int word = 0; word < 5; word++) begin
      for (int position = 0; position < 64; position++) begin
        eject_flip(word, 64'h1 << position, 1);
      end
      eject_flip(word, uncorrectable_flips(1 + random_below(63)), 2);
    end
    checkpoint("ejection ECC errors");
    clear_flags();

    // Parity errors read from the table macros
    frame = frame_of(cycle) + 1;
    table_fault(3, run_start + 256 * frame + 70, 34'h100000);
    for (int s = 80; s < 256; s++) begin
      entry = table_model[LOCAL][s];
      if (entry[0]) begin
        table_fault(LOCAL, run_start + 256 * frame + s, 34'h200000);
        break;
      end
    end
    checkpoint("table parity");
    clear_flags();

    // Overflow while the fabric holds ej_ready low
    eject_mode = EJECT_HOLD;
    wait_cycle(cycle + 700);
    eject_mode = EJECT_ALWAYS;
    checkpoint("ejection overflow");
    if (stat_err_overflow !== 1'b1) fail("stat_err_overflow not set");
    stop_schedule(1'b0);
    clear_flags();

    // Collisions, an idle winner, a parity error and an illegal output in the tables
    image_tx(0, 100, 5, 1);
    image_tx(2, 100, 6, 1);
    image_tx(1, 101, 7, 2);
    image_no_rx(1, 7);
    image_no_rx(1, 135);
    image_tx(3, 101, 8, 2);
    image_tx(3, 110, 10, 0);
    image_tx(LOCAL, 110, 11, 0);
    image_tx(LOCAL, 111, 12, 3);
    image_tx(1, 111, 13, 3);
    image[2][150] = make_entry(1'b1, 22, 1'b1, 9, 6);
    image[3][160] = make_entry(1'b1, 23, 1'b1, 9, 1) ^ 34'h100000;
    image[LOCAL][170] = make_entry(1'b1, 24, 1'b0, 0, 0) ^ 34'h200000;
    image[1][180] = make_entry(1'b1, 25, 1'b0, 0, 7);

    // Bypass select with good parity, illegal in the base
    image[0][190] = make_entry(1'b1, 26, 1'b1, 14, 2) ^ 34'h280000;
    image[LOCAL][195] = make_entry(1'b1, 27, 1'b1, 15, 3) ^ 34'h280000;
    load_image(1'b0);
    start_schedule(0);
    wait_slot(2, 200);
    stop_schedule(1'b0);
    checkpoint("collisions and bad entries");
    if (stat_err_collision !== 1'b1 || stat_err_table !== 5'b11111) begin
      fail($sformatf("stat_err_collision %b stat_err_table %b", stat_err_collision, stat_err_table));
    end
  endtask

  // Fabric timing: late, early and missing flits, and ejection backpressure
  task automatic test_injection();
    rx_phase[0] = 90;
    rx_phase[1] = 390;
    rx_phase[2] = 690;
    rx_phase[3] = 870;
    set_links(18, 36, 54, 72, 2, 2, 2, 2);
    reset_router();
    build_random(100, 70, 3, 60, 30, 1'b0);
    for (int s = 0; s < SLOTS; s++) begin
      if (random_below(100) < 40) image_no_rx(LOCAL, s);
      fabric_pattern[s] = random_below(100) < 20 ? FABRIC_LATE : random_below(100) < 25 ? FABRIC_EARLY : FABRIC_NORMAL;
    end
    load_image(1'b1);
    local_fill = 70;
    eject_mode = EJECT_RANDOM;
    eject_ready_percent = 50;
    start_schedule(0);
    wait_slot(3, 200);
    eject_ready_percent = 10;
    wait_slot(4, 100);
    eject_ready_percent = 90;
    wait_slot(5, 10);
    stop_schedule(1'b0);
    eject_mode = EJECT_ALWAYS;
    checkpoint("injection");
  endtask

  // Drain with flits whose read slot lies in the next frame
  task automatic test_drain();
    rx_phase[0] = 440;
    rx_phase[1] = 880;
    rx_phase[2] = 220;
    rx_phase[3] = 660;
    set_links(21, 42, 63, 84, 2, 2, 2, 2);
    reset_router();
    build_random(100, 80, 100, 128, 25, 1'b0);
    drain_image = -1;
    load_image(1'b1);
    start_schedule(0);
    wait_slot(2, 140);
    stop_schedule(1'b0);
    checkpoint("drain of one frame after reset");

    drain_image = 2;
    load_image(1'b0);
    start_schedule(0);
    wait_slot(2, 180);
    stop_schedule(1'b0);
    checkpoint("drain of two frames");

    // No drain frame: flits that cross the frame edge stay behind
    drain_image = 0;
    load_image(1'b0);
    start_schedule(0);
    wait_slot(2, 90);
    stop_schedule(1'b0);
    checkpoint("no drain frame");

    // Stop in the last slots, so that the frame of t+4 is the next one
    drain_image = 1;
    load_image(1'b0);
    start_schedule(0);
    wait_slot(2, 253);
    stop_schedule(1'b0);
    checkpoint("stop at the frame edge");

    // A new rising edge of stat_run while draining
    start_schedule(0);
    wait_slot(2, 30);
    fork
      stop_schedule(1'b0);
      restart_in_drain(100);
    join
    wait_slot(2, 10);
    stop_schedule(1'b0);
    checkpoint("restart during the drain");
  endtask

  // Random schedules
  task automatic test_random();
    int rounds;
    rounds = 3;
    for (int link = 0; link < LINKS; link++) rx_phase[link] = 1 + random_below(period_ps - 2);
    reset_router();
    for (int round = 0; round < rounds; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        offset_image[link] = 8 + random_below(240);
        rx_delay[link] = 2 + random_below(RX_FIFO_DEPTH - 2);
        link_fill[link] = 50 + random_below(51);
        link_stray[link] = random_below(30);
      end
      if (round > 0) begin
        for (int link = 0; link < LINKS; link++) begin
          automatic int l = link;
          automatic int phase = 1 + random_below(period_ps - 2);
          resets_running++;
          fork
            begin
              receive_reset(l, $time + random_below(period_ps), (4 + random_below(4)) * period_ps, phase);
              resets_running--;
            end
          join_none
        end
        while (resets_running != 0) @(posedge core_clk);
      end
      drain_image = random_below(3);
      local_fill = 50 + random_below(51);
      poison_percent = random_below(10);
      kind_percent = random_below(30);
      eject_mode = random_below(2) == 0 ? EJECT_ALWAYS : EJECT_RANDOM;
      eject_ready_percent = 60 + random_below(41);
      build_random(40 + random_below(61), 30 + random_below(71), 3, 3 + random_below(126), random_below(30),
                   random_below(4) == 0);
      load_image(round == 0);
      start_schedule(random_below(3));
      wait_slot(2 + random_below(2), random_below(256));
      stop_schedule(random_below(4) == 0);
      eject_mode = EJECT_ALWAYS;
      checkpoint($sformatf("random round %0d", round));
      clear_flags();
    end
  endtask

  // Slot tables as stored: every entry that the model knows must be in its table memory with
  // all 34 bits, the unchecked bits [33:22] too, as the configuration command wrote it
  function automatic void check_tables();
    string key;
    int checked;
    checked = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if ($isunknown(table_model[p][s])) continue;
        key = macro_fault_pkg::table_key(table_macro(p), s);
        if (!macro_fault_pkg::table_words.exists(key)) begin
          fail($sformatf("no write of table entry %0d of port %0d was seen", s, p));
          return;
        end
        if (macro_fault_pkg::table_words[key] !== table_model[p][s]) begin
          fail($sformatf("table entry %0d of port %0d holds %h, written as %h", s, p,
                         macro_fault_pkg::table_words[key], table_model[p][s]));
        end
        checked++;
      end
    end
    note($sformatf("%0d table entries compared with the words written", checked));
  endfunction

  // Write counts of the flit buffers' word memories (specification, Written-entry vector: the
  // memories are written only for a flit). Each word's write enable is the receive write gated by
  // the valid bit, so the five words of a buffer are written alike, and as often as the model
  // writes a flit: at least its certain flits and at most those and the ones that it cannot
  // decide, compared at the end of a test after the run has settled.
  function automatic void check_buffer_writes();
    string key;
    int unsigned count [5];
    if (!write_counts_started) begin
      fail("no reset started the memory write counts");
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 5; w++) begin
        key = macro_fault_pkg::plain_path(buffer_macro(p, w));
        if (!macro_fault_pkg::writes.exists(key)) begin
          fail($sformatf("no write count for %s", buffer_macro(p, w)));
          return;
        end
        count[w] = macro_fault_pkg::writes[key];
      end
      for (int w = 1; w < 5; w++) begin
        if (count[w] != count[0]) begin
          fail($sformatf("port %0d buffer word %0d has %0d memory writes, word 0 has %0d", p, w, count[w], count[0]));
        end
      end
      if (count[0] < model_flit_writes[p] || count[0] > model_flit_writes[p] + model_either_writes[p]) begin
        fail($sformatf("port %0d buffer has %0d memory writes, the model wrote %0d flits and %0d undecided words",
                       p, count[0], model_flit_writes[p], model_either_writes[p]));
      end
      note($sformatf("port %0d buffer: %0d memory writes in each word, model %0d flits and %0d undecided",
                     p, count[0], model_flit_writes[p], model_either_writes[p]));
    end
  endfunction

  // End of a run
  task automatic finish_run();
    int required;
    eject_mode = EJECT_ALWAYS;
    settle(60);
    required = 0;
    foreach (eject_queue[i]) begin
      if (!eject_queue[i].optional) required++;
    end
    if (required != 0) fail($sformatf("%0d flits never reached the ejection port", required));
    if (flits_checked == 0) fail("no link flit was checked");
    check_buffer_writes();
    check_tables();
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d link flits and %0d ejections checked, %0d errors", flits_checked, ejects_checked, error_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + 64'(test_name[i]);
    if (random_state == 0) random_state = 1;
    cycle = 0;
    cycle_limit = 40000;
    error_count = 0;
    checks_on = 1'b0;
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    rx_valid = '0;
    rx_frame = '0;
    inj_valid = 1'b0;
    inj_data = '0;
    ej_ready = 1'b1;
    stat_run = 1'b0;
    stat_clear = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    stat_run_request = 1'b0;
    stat_clear_request = 1'b0;
    running = 1'b0;
    run_valid = 1'b0;
    start_pending = 1'b0;
    stop_requested = 1'b0;
    actions_end = NEVER;
    core_release_cycle = 0;
    inject_open_cycle = 0;
    reset_offers_refused = 0;
    reset_offer_taken = -1;
    reset_settle_cycle = 0;
    eject_mode = EJECT_ALWAYS;
    eject_ready_percent = 100;
    eject_fault_index = -1;
    eject_fault_bits = 0;
    eject_taken = 0;
    local_fill = 100;
    poison_percent = 0;
    kind_percent = 20;
    noise_inputs = 1'b0;
    offer_with_start = 1'b0;
    drain_offer_valid = 1'b0;
    offer_wait = 0;
    resets_running = 0;
    table_fault_port = -1;
    ecc_fault_port = -1;
    flags_expected = '0;
    flags_maybe = '0;
    flags_clearing = '0;
    flags_clear_until = 0;
    measure_on = 1'b0;
    worst_latency = 0;
    flits_checked = 0;
    ejects_checked = 0;
    drain_image = 1;
    drain_model = 1;
    for (int s = 0; s < SLOTS; s++) fabric_pattern[s] = FABRIC_NORMAL;
    for (int i = 0; i < 4; i++) fabric_slot_valid[i] = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      rx_phase[link] = 100 + 200 * link;
      rx_delay[link] = 2;
      link_fill[link] = 100;
      link_stray[link] = 0;
      rx_assert_ps[link] = -1;
      rx_release_edge[link] = -1;
      rx_release_exact[link] = 1'b0;
      awaiting_realign[link] = 1'b0;
      offset_model[link] = 0;
      offset_image[link] = 8;
      tx_count[link] = 0;
      source_checked[link] = 0;
      rx_count[link] = 0;
      rx_flit[link] = '0;
      for (int i = 0; i < 64; i++) sent_cycle[link][i] = -1;
      for (int i = 0; i < 8; i++) tx_expect_cycle[link][i] = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) table_model[p][s] = 'x;
      write_valid[p] = '{3{1'b0}};
    end
    note($sformatf("test %s, seed %0d", test_name, seed));
    check_codes();
    case (test_name)
      "workload": test_workload();
      "phase_sweep": test_phase_sweep();
      "align_error": test_align_error();
      "reload": test_reload();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "reset_min": test_reset_min();
      "errors": test_errors();
      "injection": test_injection();
      "drain": test_drain();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
