diff -ruN a/tb/router_tb.sv b/tb/router_tb.sv
--- a/tb/router_tb.sv	2026-12-26 04:39:46.761322159 +0000
+++ b/tb/router_tb.sv	2026-12-26 04:39:55.570692433 +0000
@@ -13,6 +13,10 @@
   localparam int HOP_BOUND = 14;
   localparam int HOP_BASE = 10;
 
+  // A bypassed hop leaves three cycles earlier, in c(s)+5
+  localparam int BYPASS_HOP_BOUND = 11;
+  localparam int BYPASS_HOP_BASE = 7;
+
   localparam int DRIVE_DELAY = 60;
   localparam int RELEASE_MARGIN = 20;
   localparam int SAMPLE_SKEW = 5;
@@ -194,6 +198,9 @@
   bit     noise_inputs;
   int     frame_override [longint];
   bit     crc_override [longint];
+  bit     idle_override [longint];
+  bit     poison_override [longint];
+  bit     first_frame_flits;
 
   // Words sent on each link, by read cycle
   longint       sent_cycle [LINKS][64];
@@ -272,6 +279,8 @@
   longint measure_from;
   longint measure_to;
   int     worst_latency;
+  int     worst_bypass_latency;
+  int     bypass_sent [PORTS];
   int     tx_count [LINKS];
   int     rx_count [LINKS];
   int     flits_checked;
@@ -442,16 +451,18 @@
     if (frame_override.exists(key)) begin
       frame = frame_override[key][0];
     end
-    if (relative < 256 || read_cycle > actions_end) return;
+    if ((relative < 256 && !first_frame_flits) || read_cycle > actions_end) return;
     entry = table_model[link][slot_of(read_cycle)];
-    if (entry[0] && entry_good(entry)) begin
+    if ((entry[0] || (entry[8] && entry[19])) && entry_good(entry)) begin
       valid = random_below(100) < link_fill[link];
     end else begin
       valid = random_below(100) < link_stray[link];
     end
+    if (idle_override.exists(key)) valid = 1'b0;
     if (valid) begin
       flit[271:256] = make_header(random_below(100) < poison_percent,
                                   random_below(100) < kind_percent ? random_below(8) : 0, random_below(256));
+      if (poison_override.exists(key)) flit[271] = 1'b1;
     end
     if (crc_override.exists(key)) begin
       crc_good = 1'b0;
@@ -750,6 +761,7 @@
           word.kind = WORD_FLIT;
           word.flit = {make_header(1'b0, 0, slot), inj_data};
           word.source = LOCAL;
+          word.receive_cycle = n;
         end
       end else begin
         word = link_receive(p, n, slot);
@@ -760,11 +772,12 @@
         write_word[p][0] = word;
       end
 
-      // Transmit side
+      // Transmit side, where a bypass entry sends the word of this slot and reads nothing
       if (good && entry[8]) begin
         route[p] = 1'b1;
         route_port[p] = int'(entry[18:16]);
-        read_word[p] = buffer_read(p, int'(entry[15:9]), n);
+        if (entry[19]) read_word[p] = word;
+        else read_word[p] = buffer_read(p, int'(entry[15:9]), n);
       end
     end
 
@@ -833,6 +846,7 @@
             fail($sformatf("lnk%0d_tx_flit %h, expected %h from port %0d", o, tx_flit[o][271:0], word.flit, word.source));
           end else begin
             flits_checked++;
+            if (word.source >= 0 && n == word.receive_cycle + 5) bypass_sent[word.source]++;
             if (word.source < LINKS && word.drive_ps >= 0) begin
               source_checked[word.source]++;
               latency = int'(n - word.drive_ps / period_ps);
@@ -849,6 +863,19 @@
                 // Measure the figure at the smallest safe offset only
                 if (measure_on && rx_delay[word.source] == 2 && latency > worst_latency) worst_latency = latency;
               end
+
+              // Bypassed hop, sent by the slot that received it
+              if (n == word.receive_cycle + 5) begin
+                if (latency > BYPASS_HOP_BASE + rx_delay[word.source]) begin
+                  fail($sformatf("bypassed hop %0d cycles from link %0d to link %0d", latency, word.source, o));
+                end
+                if (BYPASS_HOP_BASE + rx_delay[word.source] <= BYPASS_HOP_BOUND && latency > BYPASS_HOP_BOUND) begin
+                  fail($sformatf("bypassed hop %0d cycles, over the bound of %0d", latency, BYPASS_HOP_BOUND));
+                end
+                if (measure_on && rx_delay[word.source] == 2 && latency > worst_bypass_latency) begin
+                  worst_bypass_latency = latency;
+                end
+              end
               if (measure_on && word.drive_ps / period_ps >= measure_from && word.drive_ps / period_ps < measure_to) begin
                 rx_count[word.source]++;
               end
@@ -1633,7 +1660,7 @@
     rx_delay[3] = delay3;
   endfunction
 
-  // Sustained workload: payload rate and hop latency
+  // Sustained workload of buffered and bypassed flows: payload rate and both hop latencies
   task automatic test_workload();
     real rate;
     real lowest;
@@ -1643,7 +1670,7 @@
     rx_phase[3] = 720;
     set_links(9, 32, 55, 78, 2, 2, 2, 2);
     reset_router();
-    build_workload();
+    build_mixed_workload();
     drain_image = 1;
     load_image(1'b1);
     start_schedule(0);
@@ -1664,8 +1691,17 @@
     end
     $display("FIGURE payload_gbps %.2f", lowest);
     $display("FIGURE hop_latency_cycles %0d", worst_latency);
+    $display("FIGURE hop_buffered_cycles %0d", worst_latency);
+    $display("FIGURE hop_bypassed_cycles %0d", worst_bypass_latency);
     if (lowest < 256.0 / period_ns - 0.01) fail($sformatf("payload rate %.2f Gb/s below one flit per cycle", lowest));
-    if (worst_latency < 12 || worst_latency > 14) fail($sformatf("hop latency %0d cycles", worst_latency));
+    if (worst_latency < 12 || worst_latency > HOP_BOUND) fail($sformatf("hop latency %0d cycles", worst_latency));
+    if (worst_bypass_latency < 9 || worst_bypass_latency > BYPASS_HOP_BOUND) begin
+      fail($sformatf("bypassed hop latency %0d cycles", worst_bypass_latency));
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      note($sformatf("port %0d: %0d bypassed flits sent on links", p, bypass_sent[p]));
+      if (bypass_sent[p] < 300) fail($sformatf("only %0d bypassed flits from port %0d", bypass_sent[p], p));
+    end
   endtask
 
   // Receive clock phase swept across receive resets
@@ -2337,7 +2373,7 @@
     image[LOCAL][170] = make_entry(1'b1, 24, 1'b0, 0, 0) ^ 34'h200000;
     image[1][180] = make_entry(1'b1, 25, 1'b0, 0, 7);
 
-    // Bypass select with good parity, illegal in the base
+    // Bypass select with good parity, a legal bypass entry in the final drop
     image[0][190] = make_entry(1'b1, 26, 1'b1, 14, 2) ^ 34'h280000;
     image[LOCAL][195] = make_entry(1'b1, 27, 1'b1, 15, 3) ^ 34'h280000;
     load_image(1'b0);
@@ -2345,7 +2381,7 @@
     wait_slot(2, 200);
     stop_schedule(1'b0);
     checkpoint("collisions and bad entries");
-    if (stat_err_collision !== 1'b1 || stat_err_table !== 5'b11111) begin
+    if (stat_err_collision !== 1'b1 || stat_err_table !== 5'b11110) begin
       fail($sformatf("stat_err_collision %b stat_err_table %b", stat_err_collision, stat_err_table));
     end
   endtask
@@ -2474,6 +2510,9 @@
     end
   endtask
 
+  // Final drop: cut-through bypass
+  `include "router_tb_bypass.svh"
+
   // Slot tables as stored: every entry that the model knows must be in its table memory with
   // all 34 bits, the unchecked bits [33:22] too, as the configuration command wrote it
   function automatic void check_tables();
@@ -2533,8 +2572,8 @@
     end
   endfunction
 
-  // End of a run
-  task automatic finish_run();
+  // End of one test: every flit expected at the ejection port must have come out
+  task automatic close_test();
     int required;
     eject_mode = EJECT_ALWAYS;
     settle(60);
@@ -2546,22 +2585,24 @@
     if (flits_checked == 0) fail("no link flit was checked");
     check_buffer_writes();
     check_tables();
+    note($sformatf("%0d link flits and %0d ejections checked", flits_checked, ejects_checked));
+  endtask
+
+  // End of a run
+  task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
-    note($sformatf("%0d link flits and %0d ejections checked, %0d errors", flits_checked, ejects_checked, error_count));
+    note($sformatf("%0d errors", error_count));
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
   endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03) ^ 64'(test_name.len());
-    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + 64'(test_name[i]);
+  // Settings and model state at the start of each test, with its own random numbers and watchdog
+  function automatic void test_defaults(input string name);
+    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03) ^ 64'(name.len());
+    for (int i = 0; i < name.len(); i++) random_state = random_state * 31 + 64'(name[i]);
     if (random_state == 0) random_state = 1;
-    cycle = 0;
-    cycle_limit = 40000;
-    error_count = 0;
+    cycle_limit = cycle + 40000;
     checks_on = 1'b0;
     core_rst_n = 1'b1;
     rx_rst_n = '1;
@@ -2636,9 +2677,20 @@
       for (int s = 0; s < SLOTS; s++) table_model[p][s] = 'x;
       write_valid[p] = '{3{1'b0}};
     end
-    note($sformatf("test %s, seed %0d", test_name, seed));
-    check_codes();
-    case (test_name)
+    worst_bypass_latency = 0;
+    first_frame_flits = 1'b0;
+    frame_override.delete();
+    crc_override.delete();
+    idle_override.delete();
+    poison_override.delete();
+    fabric_payload.delete();
+    eject_queue.delete();
+    for (int p = 0; p < PORTS; p++) bypass_sent[p] = 0;
+  endfunction
+
+  // Run one test by its name
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "phase_sweep": test_phase_sweep();
       "align_error": test_align_error();
@@ -2651,8 +2703,39 @@
       "injection": test_injection();
       "drain": test_drain();
       "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "bypass": test_bypass();
+      "bypass_crc": test_bypass_crc();
+      "bypass_ecc": test_bypass_ecc();
+      "bypass_local": test_bypass_local();
+      "bypass_drain": test_bypass_drain();
+      "bypass_reset": test_bypass_reset();
+      "bypass_config": test_bypass_config();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // A run takes one test or a list of tests separated by commas
+  initial begin
+    string tests [$];
+    int from;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    cycle = 0;
+    error_count = 0;
+    foreach (tests[t]) begin
+      test_defaults(tests[t]);
+      note($sformatf("test %s, seed %0d", tests[t], seed));
+      if (t == 0) check_codes();
+      run_test(tests[t]);
+      close_test();
+    end
     finish_run();
   end
 
diff -ruN a/tb/router_tb_bypass.svh b/tb/router_tb_bypass.svh
--- a/tb/router_tb_bypass.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/router_tb_bypass.svh	2026-12-25 20:34:13.743337608 +0000
@@ -0,0 +1,693 @@
+// Cut-through bypass tests
+
+  // Entry with the bypass select set or clear, parity recomputed
+  function automatic logic [33:0] bypass_entry(input logic [33:0] entry, input bit select);
+    entry[19] = select;
+    entry[20] = ^entry[7:0];
+    entry[21] = ^entry[19:8];
+    return entry;
+  endfunction
+
+  // Bypass the word of a slot to an output, keeping the receive action
+  function automatic void image_bypass(input int port, input int slot, input int output_port);
+    logic [33:0] entry;
+    entry = image[port][slot];
+    entry = make_entry(entry[0], int'(entry[7:1]), 1'b1, int'(entry[15:9]), output_port);
+    image[port][slot] = bypass_entry(entry, 1'b1);
+  endfunction
+
+  // Turn a share of the transmit actions into bypass entries on the same outputs
+  function automatic void add_bypass(input int percent);
+    logic [33:0] entry;
+    for (int p = 0; p < PORTS; p++) begin
+      for (int s = 0; s < SLOTS; s++) begin
+        entry = image[p][s];
+        if (entry[8] && random_below(100) < percent) image[p][s] = bypass_entry(entry, 1'b1);
+      end
+    end
+  endfunction
+
+  // No transmit action in any port over a range of slots
+  function automatic void image_quiet(input int first, input int last);
+    for (int p = 0; p < PORTS; p++) begin
+      for (int s = first; s <= last; s++) image_no_tx(p, s);
+    end
+  endfunction
+
+  // Every slot of every port used each way. Three slots in eight bypass, and each other slot's flit
+  // is read three or six slots later, so every flit received leaves exactly once.
+  function automatic void build_mixed_workload();
+    int kept [$];
+    int reader;
+    image_clear();
+    for (int p = 0; p < PORTS; p++) begin
+      kept.delete();
+      for (int s = 0; s < SLOTS; s++) begin
+        if ((s + p) % 8 >= 5) begin
+
+          // Links 1 and 3 bypass without a receive action
+          if (p == LOCAL || p % 2 == 0) image_rx(p, s, s % 128);
+          image_bypass(p, s, (p + 1 + s % 4) % 5);
+        end else begin
+          image_rx(p, s, s % 128);
+          kept.push_back(s);
+        end
+      end
+      foreach (kept[i]) begin
+        reader = kept[(i + 3) % kept.size()];
+        image_tx(p, reader, kept[i] % 128, (p + 1 + reader % 4) % 5);
+      end
+    end
+  endfunction
+
+  // Middle of cycle n, where the pins hold the outputs of that cycle
+  task automatic wait_middle(input longint n);
+    if (cycle > n) fail($sformatf("cycle %0d checked too late", n));
+    if (cycle < n) begin
+      wait_cycle(n);
+      #(period_ps / 2);
+    end
+  endtask
+
+  // Flit that a neighbour sent for a read cycle, poisoned if its CRC was made to fail
+  function automatic logic [271:0] link_flit(input int link, input longint read_cycle);
+    int index;
+    logic [271:0] flit;
+    index = int'(read_cycle % 64);
+    if (sent_cycle[link][index] != read_cycle || !sent_valid[link][index]) begin
+      fail($sformatf("link %0d sent no flit for cycle %0d", link, read_cycle));
+      return '0;
+    end
+    flit = sent_flit[link][index];
+    if (!sent_crc_good[link][index]) flit[271] = 1'b1;
+    return flit;
+  endfunction
+
+  // Transmit pins of a link in cycle n
+  function automatic void check_tx(input int link, input longint n, input logic [271:0] flit, input string what);
+    if (tx_valid[link] !== 1'b1) begin
+      fail($sformatf("%s: lnk%0d_tx_valid low in cycle %0d", what, link, n));
+    end else if (tx_flit[link][271:0] !== flit || tx_flit[link][287:272] !== flit_crc(flit)) begin
+      fail($sformatf("%s: lnk%0d_tx_flit %h in cycle %0d, expected %h", what, link, tx_flit[link], n, flit));
+    end else begin
+      note($sformatf("%s: lnk%0d carries %h", what, link, flit[271:256]));
+    end
+  endfunction
+
+  task automatic expect_flit(input int link, input longint n, input logic [271:0] flit, input string what);
+    wait_middle(n);
+    check_tx(link, n, flit, what);
+  endtask
+
+  // A flit of a neighbour, bypassed (n is its read cycle + 5) or read from the buffer
+  task automatic expect_link_flit(input int link, input longint n, input int source, input longint read_cycle,
+                                  input string what);
+    wait_middle(n);
+    check_tx(link, n, link_flit(source, read_cycle), what);
+  endtask
+
+  task automatic expect_idle(input int link, input longint n, input string what);
+    wait_middle(n);
+    if (tx_valid[link] !== 1'b0 || tx_flit[link] !== '0) begin
+      fail($sformatf("%s: lnk%0d sends %h in cycle %0d, expected an idle slot", what, link, tx_flit[link], n));
+    end else begin
+      note($sformatf("%s: lnk%0d idle", what, link));
+    end
+  endtask
+
+  // A sticky flag low in cycle n-1 and high in cycle n
+  task automatic expect_flag_rise(input int index, input longint n);
+    wait_middle(n - 1);
+    if (status_vector()[index] !== 1'b0) fail($sformatf("%s already high in cycle %0d", flag_name(index), n - 1));
+    wait_middle(n);
+    if (status_vector()[index] !== 1'b1) fail($sformatf("%s still low in cycle %0d", flag_name(index), n));
+    else note($sformatf("%s rises in cycle %0d", flag_name(index), n));
+  endtask
+
+  // Arm a read error on the address that a bypass entry names, and check that no memory is read
+  task automatic bypass_flip(input int port, input longint slot_cycle, input int word, input logic [63:0] flip);
+    logic [33:0] entry;
+    int address;
+    int hits_before;
+    entry = table_model[port][slot_of(slot_cycle)];
+    address = int'(entry[15:9]);
+    if (!(entry[8] && entry[19])) fail($sformatf("slot %0d of port %0d is no bypass entry", slot_of(slot_cycle), port));
+    wait_cycle(slot_cycle);
+    #(period_ps / 4);
+    if (buffer[port][address].kind != WORD_FLIT) begin
+      fail($sformatf("port %0d address %0d holds no flit in slot %0d", port, address, slot_of(slot_cycle)));
+    end
+    hits_before = macro_fault_pkg::hits;
+    macro_fault_pkg::target = buffer_macro(port, word);
+    macro_fault_pkg::address = address;
+    macro_fault_pkg::flip = flip;
+    wait_cycle(slot_cycle + 1);
+    #(period_ps / 4);
+    macro_fault_pkg::target = "";
+    if (macro_fault_pkg::hits != hits_before) begin
+      fail($sformatf("bypass entry of port %0d read %s address %0d", port, buffer_macro(port, word), address));
+    end
+  endtask
+
+  function automatic int bypass_total(input int first, input int last);
+    int total;
+    total = 0;
+    for (int p = first; p <= last; p++) total += bypass_sent[p];
+    return total;
+  endfunction
+
+  // Earliest slot, write-through, collisions, idle words, the select without tx_re, every port at once
+  task automatic test_bypass();
+    longint base;
+    logic [255:0] payload;
+    rx_phase[0] = 210;
+    rx_phase[1] = 470;
+    rx_phase[2] = 730;
+    rx_phase[3] = 880;
+    set_links(12, 37, 61, 90, 2, 2, 2, 2);
+    reset_router();
+    build_random(100, 70, 3, 60, 25, 1'b0);
+    add_bypass(35);
+    image_quiet(36, 80);
+
+    // Link 0 bypasses slot 40 to link 2 and writes address 10, which slot 42 reads before the write
+    // lands and slot 43 after it
+    image_rx(0, 40, 10);
+    image_bypass(0, 40, 2);
+    image_tx(0, 42, 10, 3);
+    image_tx(0, 43, 10, 1);
+
+    // Collisions: a bypass wins over a higher input's read, a lower input's read wins over a bypass,
+    // and an idle bypassed word still wins
+    image_bypass(1, 50, 3);
+    image_tx(2, 50, 45, 3);
+    image_tx(0, 52, 47, 1);
+    image_bypass(3, 52, 1);
+    image_bypass(1, 54, 0);
+    image_tx(LOCAL, 54, 49, 0);
+
+    // An idle word in a bypass slot with no other sender
+    image_bypass(2, 56, 1);
+
+    // The select without tx_re: link 3 only writes, and link 0 sends to the output that it names
+    image[3][60] = bypass_entry(make_entry(1'b1, 20, 1'b0, 0, 2), 1'b1);
+    image_tx(0, 60, 55, 2);
+    image_tx(3, 63, 20, 0);
+
+    // A link flit to the ejection port, and an injected flit to link 3, written and read again
+    image_bypass(2, 64, LOCAL);
+    image_rx(LOCAL, 66, 30);
+    image_bypass(LOCAL, 66, 3);
+    image_tx(LOCAL, 69, 30, 2);
+
+    // Every port bypasses in the same slot
+    for (int p = 0; p < PORTS; p++) image_bypass(p, 70, (p + 1) % PORTS);
+    payload = random256();
+    fabric_payload[66] = payload;
+    load_image(1'b1);
+    start_schedule(0);
+
+    // Idle words of links 1 and 2 in slots 54 and 56 of frame 2
+    base = run_start + 512;
+    idle_override[(base + 54) * 4 + 1] = 1'b1;
+    idle_override[(base + 56) * 4 + 2] = 1'b1;
+    wait_slot(2, 28);
+    clear_flags();
+    expect_link_flit(2, base + 45, 0, base + 40, "slot 40 bypassed at the earliest slot");
+    expect_link_flit(3, base + 47, 0, base + 10, "slot 42 reads the entry before the bypass write");
+    expect_link_flit(1, base + 48, 0, base + 40, "slot 43 reads the bypassed flit again");
+    expect_flag_rise(FLAG_COLLISION, base + 54);
+    expect_link_flit(3, base + 55, 1, base + 50, "bypass of link 1 wins over the read of link 2");
+    expect_link_flit(1, base + 57, 0, base + 47, "read of link 0 wins over the bypass of link 3");
+    expect_idle(0, base + 59, "idle bypassed word of link 1 wins over the read of the local port");
+    expect_idle(1, base + 61, "idle word in a bypass slot");
+    expect_link_flit(2, base + 65, 0, base + 55, "select without tx_re leaves the output to link 0");
+    expect_link_flit(0, base + 68, 3, base + 60, "select without tx_re still writes");
+    expect_flit(3, base + 71, {make_header(1'b0, 0, 66), payload}, "injected flit bypassed");
+    expect_flit(2, base + 74, {make_header(1'b0, 0, 66), payload}, "injected flit written and read again");
+    for (int link = 0; link < LINKS - 1; link++) begin
+      expect_link_flit(link + 1, base + 75, link, base + 70, "every port bypasses in one slot");
+    end
+    wait_slot(3, 200);
+    stop_schedule(1'b0);
+    checkpoint("bypass paths");
+    if (stat_err_collision !== 1'b1 || stat_err_table !== '0) begin
+      fail($sformatf("stat_err_collision %b stat_err_table %b", stat_err_collision, stat_err_table));
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      note($sformatf("port %0d: %0d bypassed flits sent on links", p, bypass_sent[p]));
+      if (bypass_sent[p] < 20) fail($sformatf("only %0d bypassed flits from port %0d", bypass_sent[p], p));
+    end
+  endtask
+
+  // Bypassed flits with a failed CRC, with poison already in the header, and their written copies
+  task automatic test_bypass_crc();
+    longint base;
+    int slot;
+    int count;
+    logic [33:0] entry;
+    logic [271:0] flit;
+    rx_phase[0] = 640;
+    rx_phase[1] = 90;
+    rx_phase[2] = 330;
+    rx_phase[3] = 560;
+    set_links(20, 45, 70, 95, 2, 2, 2, 2);
+    reset_router();
+    build_random(100, 80, 3, 60, 25, 1'b0);
+    add_bypass(50);
+    image_quiet(115, 170);
+    for (int link = 0; link < LINKS; link++) begin
+      slot = 120 + 10 * link;
+      image_rx(link, slot, 100 + link);
+      image_bypass(link, slot, (link + 1) % LINKS);
+      image_bypass(link, slot + 2, (link + 3) % LINKS);
+      image_tx(link, slot + 4, 100 + link, (link + 2) % LINKS);
+      image_bypass(link, slot + 6, LOCAL);
+    end
+    poison_percent = 20;
+    kind_percent = 30;
+    load_image(1'b1);
+    start_schedule(0);
+
+    // Frame 2: a bad CRC in slot 120 + 10N of link N, and poisoned headers two and six slots later
+    base = run_start + 512;
+    for (int link = 0; link < LINKS; link++) begin
+      crc_override[(base + 120 + 10 * link) * 4 + link] = 1'b1;
+      poison_override[(base + 122 + 10 * link) * 4 + link] = 1'b1;
+      poison_override[(base + 126 + 10 * link) * 4 + link] = 1'b1;
+    end
+    wait_slot(2, 100);
+    clear_flags();
+    for (int link = 0; link < LINKS; link++) begin
+      slot = 120 + 10 * link;
+      expect_flag_rise(FLAG_CRC + link, base + slot + 2);
+      wait_middle(base + slot + 5);
+      flit = link_flit(link, base + slot);
+      if (flit[271] !== 1'b1) fail($sformatf("flit of link %0d slot %0d not poisoned by its CRC", link, slot));
+      check_tx((link + 1) % LINKS, base + slot + 5, flit, "bypassed flit with a bad CRC");
+      wait_middle(base + slot + 7);
+      flit = link_flit(link, base + slot + 2);
+      if (flit[271] !== 1'b1) fail($sformatf("flit of link %0d slot %0d has no poison in its header", link, slot + 2));
+      check_tx((link + 3) % LINKS, base + slot + 7, flit, "bypassed flit poisoned on an earlier hop");
+      expect_link_flit((link + 2) % LINKS, base + slot + 9, link, base + slot, "its written copy");
+    end
+
+    // Frame 3: bad CRCs in bypass slots of every link, on the links and to the ejection port
+    base = run_start + 768;
+    count = 0;
+    for (int link = 0; link < LINKS; link++) begin
+      for (int s = 0; s < SLOTS; s++) begin
+        entry = table_model[link][s];
+        if (entry[8] && entry[19] && entry_good(entry) && random_below(100) < 15) begin
+          crc_override[(base + s) * 4 + link] = 1'b1;
+          count++;
+        end
+      end
+    end
+    note($sformatf("%0d bad CRCs in bypass slots of frame 3", count));
+    wait_slot(4, 100);
+    stop_schedule(1'b0);
+    checkpoint("bypassed CRC errors");
+    if (stat_err_crc !== 4'b1111) fail($sformatf("stat_err_crc %b", stat_err_crc));
+    if (stat_err_ecc !== '0 || stat_err_table !== '0) fail("ECC or table flag after CRC errors");
+  endtask
+
+  // A bypass entry makes no buffer read: read errors at its tx_addr raise nothing
+  task automatic test_bypass_ecc();
+    int slot;
+    longint base;
+    rx_phase[0] = 480;
+    rx_phase[1] = 15;
+    rx_phase[2] = 270;
+    rx_phase[3] = 790;
+    set_links(14, 50, 86, 122, 2, 2, 2, 2);
+    reset_router();
+    build_random(100, 70, 3, 40, 25, 1'b0);
+    image_quiet(88, 150);
+
+    // Port P writes address 100+P in slot 90+12P, bypasses four slots later naming that address, and
+    // reads it six slots later
+    for (int p = 0; p < PORTS; p++) begin
+      slot = 90 + 12 * p;
+      image_rx(p, slot, 100 + p);
+      image[p][slot + 4] = bypass_entry(make_entry(1'b1, 110 + p, 1'b1, 100 + p, (p + 1) % PORTS), 1'b1);
+      image_tx(p, slot + 6, 100 + p, (p + 2) % PORTS);
+    end
+    load_image(1'b1);
+    start_schedule(0);
+    wait_slot(2, 0);
+
+    // Uncorrectable and single errors in each word under every bypass entry
+    for (int word = 0; word < 5; word++) begin
+      for (int bits = 1; bits <= 2; bits++) begin
+        base = run_start + 256 * (frame_of(cycle) + 1);
+        for (int p = 0; p < PORTS; p++) begin
+          bypass_flip(p, base + 94 + 12 * p, word, bits == 1 ? 64'h1 << random_below(64) :
+                      uncorrectable_flips(1 + random_below(63)));
+        end
+      end
+      note($sformatf("word %0d: read errors armed under the bypass entries of every port", word));
+    end
+    checkpoint("read errors under bypass entries");
+    if (stat_err_ecc !== '0 || stat_ecc_fixed !== '0) begin
+      fail($sformatf("stat_err_ecc %b stat_ecc_fixed %b from bypass entries", stat_err_ecc, stat_ecc_fixed));
+    end
+
+    // The same errors in the buffered reads of those addresses are seen
+    base = run_start + 256 * (frame_of(cycle) + 1);
+    for (int p = 0; p < PORTS; p++) begin
+      buffer_fault(p, base + 96 + 12 * p, p, 2);
+    end
+    stop_schedule(1'b0);
+    checkpoint("read errors under buffered reads");
+    if (stat_err_ecc !== 5'b11111) fail($sformatf("stat_err_ecc %b after buffered reads", stat_err_ecc));
+  endtask
+
+  // The local port: inj_ready follows rx_we alone, and a bypassed flit is the one taken in its slot
+  task automatic test_bypass_local();
+    longint base;
+    logic [255:0] offered;
+    logic [255:0] written;
+    logic [33:0] entry;
+    int seen;
+    int local_before;
+    rx_phase[0] = 330;
+    rx_phase[1] = 610;
+    rx_phase[2] = 40;
+    rx_phase[3] = 760;
+    set_links(24, 48, 72, 96, 2, 2, 2, 2);
+    reset_router();
+    build_random(100, 60, 3, 60, 20, 1'b0);
+    image_quiet(6, 44);
+    for (int s = 45; s < SLOTS; s++) begin
+      entry = image[LOCAL][s];
+      if (entry[8] && random_below(100) < 50) begin
+        if (random_below(100) < 30) image_no_rx(LOCAL, s);
+        image_bypass(LOCAL, s, int'(entry[18:16]));
+      end
+      fabric_pattern[s] = random_below(100) < 15 ? FABRIC_LATE : random_below(100) < 15 ? FABRIC_EARLY : FABRIC_NORMAL;
+    end
+
+    // Entry 8 bypasses to link 0 with no receive action, entry 9 receives into address 2, which
+    // entry 12 sends to link 1. A flit offered from slot 8 on is taken once, in slot 9.
+    image[LOCAL][8] = bypass_entry(make_entry(1'b0, 0, 1'b1, 0, 0), 1'b1);
+    image[LOCAL][9] = make_entry(1'b1, 2, 1'b0, 0, 0);
+    image_tx(LOCAL, 12, 2, 1);
+    if (image[LOCAL][8] !== 34'h80100 || image[LOCAL][9] !== 34'h5) fail("local example entries");
+
+    // A flit taken in slot 20 must not leave again by bypass slot 21, which has no receive action
+    image_rx(LOCAL, 20, 21);
+    image[LOCAL][21] = bypass_entry(make_entry(1'b0, 0, 1'b1, 21, 2), 1'b1);
+
+    // With rx_we the injected flit leaves in c(s)+5 and is written, and with no flit offered an idle
+    // slot is sent and written
+    image_rx(LOCAL, 25, 40);
+    image_bypass(LOCAL, 25, 3);
+    image_tx(LOCAL, 29, 40, 0);
+    image_rx(LOCAL, 32, 41);
+    image_bypass(LOCAL, 32, 2);
+    image_tx(LOCAL, 36, 41, 1);
+
+    // A late flit taken by a bypass slot
+    image_rx(LOCAL, 34, 42);
+    image_bypass(LOCAL, 34, 3);
+    fabric_pattern[32] = FABRIC_LATE;
+    fabric_pattern[33] = FABRIC_LATE;
+
+    offered = random256();
+    written = random256();
+    fabric_payload[8] = offered;
+    fabric_payload[9] = offered;
+    fabric_payload[25] = written;
+    local_fill = 85;
+    eject_mode = EJECT_RANDOM;
+    eject_ready_percent = 60;
+    load_image(1'b1);
+    start_schedule(0);
+
+    for (int frame = 1; frame < 4; frame++) begin
+      base = run_start + 256 * frame;
+      wait_slot(frame, 4);
+      seen = 0;
+      for (longint n = base + 10; n < base + 45; n++) begin
+        wait_middle(n);
+        for (int link = 0; link < LINKS; link++) begin
+          if (tx_valid[link] === 1'b1 && tx_flit[link][255:0] === offered) seen++;
+        end
+        case (n - base)
+          13: expect_idle(0, n, "bypass slot 8 without a receive action");
+          17: check_tx(1, n, {make_header(1'b0, 0, 9), offered}, "flit offered from slot 8, taken in slot 9");
+          26: expect_idle(2, n, "bypass slot 21 after a transfer in slot 20");
+          30: check_tx(3, n, {make_header(1'b0, 0, 25), written}, "local flit bypassed with rx_we");
+          34: check_tx(0, n, {make_header(1'b0, 0, 25), written}, "and written");
+          37: expect_idle(2, n, "bypass slot 32 with no flit offered");
+          39: begin
+            if (tx_valid[3] !== 1'b1 || tx_flit[3][263:256] !== 8'd34) fail("late flit not bypassed by slot 34");
+          end
+          41: expect_idle(1, n, "idle written by bypass slot 32");
+          default: ;
+        endcase
+      end
+      if (seen != 1) fail($sformatf("flit offered from slot 8 left %0d times in frame %0d", seen, frame));
+    end
+
+    // Drain with a flit on offer all along: the local bypass entries must send idle slots
+    fork
+      stop_schedule(1'b0);
+    join_none
+    while (!(running && draining(cycle))) @(posedge core_clk);
+    drain_offer = random256();
+    drain_offer_valid = 1'b1;
+    settle(6);
+    local_before = bypass_sent[LOCAL];
+    while (cycle < actions_end) @(posedge core_clk);
+    drain_offer_valid = 1'b0;
+    while (running) @(posedge core_clk);
+    checkpoint("local bypass");
+    if (bypass_sent[LOCAL] != local_before) fail("local bypass entries sent flits during the drain");
+    if (local_before < 50) fail($sformatf("only %0d local flits bypassed", local_before));
+  endtask
+
+  // Start, stop and drain with bypass entries
+  task automatic test_bypass_drain();
+    int drained_from;
+    rx_phase[0] = 520;
+    rx_phase[1] = 180;
+    rx_phase[2] = 850;
+    rx_phase[3] = 400;
+    set_links(30, 60, 90, 120, 2, 3, 2, 4);
+    reset_router();
+    build_random(100, 80, 3, 100, 25, 1'b0);
+    add_bypass(40);
+    drain_image = 2;
+
+    // The neighbours already send flits in the first frame, which the links must read as idle
+    first_frame_flits = 1'b1;
+    load_image(1'b1);
+    start_schedule(0);
+    wait_slot(1, 10);
+    if (bypass_total(0, LINKS - 1) != 0) fail("link bypass entries sent flits in the first frame");
+    first_frame_flits = 1'b0;
+
+    // Two drain frames, in which the links' bypass entries keep forwarding
+    wait_slot(2, 140);
+    fork
+      stop_schedule(1'b0);
+    join_none
+    wait_cycle(cycle + 20);
+    drained_from = bypass_total(0, LINKS - 1);
+    while (running) @(posedge core_clk);
+    checkpoint("drain of two frames");
+    if (bypass_total(0, LINKS - 1) - drained_from < 100) begin
+      fail($sformatf("%0d link flits bypassed during the drain", bypass_total(0, LINKS - 1) - drained_from));
+    end
+
+    // A new rising edge of stat_run while draining
+    start_schedule(0);
+    wait_slot(2, 30);
+    fork
+      stop_schedule(1'b0);
+      restart_in_drain(100);
+    join
+    wait_slot(2, 10);
+    stop_schedule(1'b0);
+    checkpoint("restart during the drain");
+
+    // No drain frame, then a stop at the frame edge
+    drain_image = 0;
+    load_image(1'b0);
+    start_schedule(0);
+    wait_slot(2, 90);
+    stop_schedule(1'b0);
+    checkpoint("no drain frame");
+    drain_image = 1;
+    load_image(1'b0);
+    start_schedule(0);
+    wait_slot(2, 253);
+    stop_schedule(1'b0);
+    checkpoint("stop at the frame edge");
+  endtask
+
+  // Each reset alone while bypassed flits are in flight
+  task automatic test_bypass_reset();
+    longint frame_read;
+    int forwarded;
+    int offsets [3];
+    offsets = '{5, 430, 880};
+    rx_phase[0] = 75;
+    rx_phase[1] = 345;
+    rx_phase[2] = 615;
+    rx_phase[3] = 885;
+    set_links(16, 41, 66, 91, 2, 2, 2, 2);
+    reset_router();
+    build_mixed_workload();
+    load_image(1'b1);
+
+    // Core reset in a slot in which every port has a bypassed flit in its pipeline
+    for (int round = 0; round < 3; round++) begin
+      start_schedule(0);
+      wait_slot(2, 5 + 8 * round + 3 * round);
+      fork
+        core_reset(offsets[round], (4 + round) * period_ps);
+        begin
+          @(negedge core_rst_n);
+          stat_run_request = 1'b0;
+        end
+      join
+      settle(8);
+      checkpoint($sformatf("core reset %0d in mid-bypass", round));
+      load_image(1'b0);
+    end
+    start_schedule(0);
+    wait_slot(2, 0);
+
+    // Receive reset of each link while the others carry on, across a bypass slot
+    for (int link = 0; link < LINKS; link++) begin
+      frame_read = next_frame_read(link, cycle + 40);
+      receive_reset(link, (frame_read - 30) * period_ps + random_below(period_ps), (4 + link) * period_ps, -1);
+      wait_cycle(frame_read + 256);
+      forwarded = bypass_sent[link];
+      wait_cycle(frame_read + 256 + 40);
+      if (bypass_sent[link] == forwarded) fail($sformatf("link %0d bypassed nothing after it realigned", link));
+    end
+    stop_schedule(1'b0);
+    checkpoint("receive resets in mid-bypass");
+
+    // Random schedules with bypass entries, receive resets and new phases between them
+    for (int round = 0; round < 2; round++) begin
+      for (int link = 0; link < LINKS; link++) begin
+        automatic int l = link;
+        automatic int phase = 1 + random_below(period_ps - 2);
+        offset_image[link] = 8 + random_below(240);
+        rx_delay[link] = 2 + random_below(RX_FIFO_DEPTH - 2);
+        link_fill[link] = 50 + random_below(51);
+        link_stray[link] = random_below(30);
+        resets_running++;
+        fork
+          begin
+            receive_reset(l, $time + random_below(period_ps), (4 + random_below(4)) * period_ps, phase);
+            resets_running--;
+          end
+        join_none
+      end
+      while (resets_running != 0) @(posedge core_clk);
+      drain_image = random_below(3);
+      local_fill = 50 + random_below(51);
+      poison_percent = random_below(10);
+      eject_mode = EJECT_RANDOM;
+      eject_ready_percent = 60 + random_below(41);
+      build_random(40 + random_below(61), 30 + random_below(71), 3, 3 + random_below(126), random_below(30),
+                   random_below(4) == 0);
+      add_bypass(20 + random_below(60));
+      load_image(1'b0);
+      start_schedule(random_below(2));
+      wait_slot(2 + random_below(2), random_below(256));
+      stop_schedule(random_below(4) == 0);
+      eject_mode = EJECT_ALWAYS;
+      checkpoint($sformatf("random bypass round %0d", round));
+      clear_flags();
+    end
+  endtask
+
+  // Configuration writes of the bypass bit
+  task automatic test_bypass_config();
+    logic [33:0] entry;
+    logic [33:0] plain;
+    logic [33:0] selected;
+    logic [255:0] payload;
+    logic [255:0] first [3];
+    rx_phase[0] = 800;
+    rx_phase[1] = 260;
+    rx_phase[2] = 520;
+    rx_phase[3] = 130;
+    set_links(26, 52, 78, 104, 2, 2, 2, 2);
+    reset_router();
+    build_random(100, 80, 3, 60, 25, 1'b0);
+    add_bypass(30);
+    image_quiet(95, 145);
+    load_image(1'b1);
+    start_schedule(0);
+    wait_slot(2, 60);
+    stop_schedule(1'b0);
+    checkpoint("bypass table loaded");
+
+    // Two commands to one entry apply in order: the later one clears the select of slot 100 of
+    // link 1 and sets the select of slot 101
+    image_tx(1, 100, 3, 2);
+    image_tx(1, 101, 4, 3);
+    plain = image[1][100];
+    selected = bypass_entry(plain, 1'b1);
+    image[1][101] = bypass_entry(image[1][101], 1'b1);
+    offer_packet(make_config(make_command(1, 0, 100, selected), make_command(1, 0, 100, plain),
+                             make_command(1, 0, 101, bypass_entry(image[1][101], 1'b0)),
+                             make_command(1, 0, 101, image[1][101])));
+
+    // A dropped packet that would set the select everywhere in link 2
+    payload = make_config(make_command(2, 0, 110, bypass_entry(image[2][110], 1'b1)),
+                          make_command(2, 0, 111, bypass_entry(image[2][111], 1'b1)),
+                          make_command(2, 0, 112, bypass_entry(image[2][112], 1'b1)), 48'h0);
+    payload[5] = ~payload[5];
+    offer_packet(payload);
+    wait_offers();
+    settle(30);
+    if (stat_err_config !== 1'b1) fail("stat_err_config not set by the dropped packet");
+    clear_flags();
+
+    // Bit 19 set without its parity is a parity error, in link 2 and in a receive slot of the local
+    // port. The select with tx_re clear does nothing in link 3.
+    image_tx(2, 120, 9, 1);
+    image[2][120] = image[2][120] ^ 34'h80000;
+    image_rx(LOCAL, 130, 33);
+    image[LOCAL][130] = image[LOCAL][130] ^ 34'h80000;
+    image[3][140] = bypass_entry(make_entry(1'b1, 30, 1'b0, 0, 1), 1'b1);
+    image_tx(3, 143, 30, 0);
+    load_image(1'b0);
+    start_schedule(0);
+    expect_flag_rise(FLAG_TABLE + 2, run_start + 121);
+    expect_flag_rise(FLAG_TABLE + LOCAL, run_start + 131);
+    wait_slot(2, 150);
+    stop_schedule(1'b0);
+    checkpoint("bypass bit without parity");
+    if (stat_err_table !== 5'b10100) fail($sformatf("stat_err_table %b", stat_err_table));
+    clear_flags();
+
+    // New local entries 0 to 2 bypass the first injected flits of the next start, and the tables
+    // are set right again
+    image[2][120] = bypass_entry(image[2][120], 1'b1);
+    image_rx(LOCAL, 130, 33);
+    image_quiet(0, 2);
+    for (int s = 0; s < 3; s++) begin
+      image_rx(LOCAL, s, 50 + s);
+      image_bypass(LOCAL, s, s);
+      first[s] = random256();
+      fabric_payload[s] = first[s];
+    end
+    load_image(1'b0);
+    start_schedule(0);
+    for (int s = 0; s < 3; s++) begin
+      expect_flit(s, run_start + s + 5, {make_header(1'b0, 0, s), first[s]}, "first slots bypass the new local entries");
+    end
+    wait_slot(2, 40);
+    stop_schedule(1'b0);
+    checkpoint("new local bypass entries");
+  endtask
diff -ruN a/tb/router_tb_pkg.sv b/tb/router_tb_pkg.sv
--- a/tb/router_tb_pkg.sv	2026-12-25 08:40:16.871960465 +0000
+++ b/tb/router_tb_pkg.sv	2026-12-25 20:34:13.743695257 +0000
@@ -141,10 +141,10 @@
     return entry;
   endfunction
 
-  // The base takes bit 19, the final drop's bypass select, for an illegal entry
+  // Bit 19 is the bypass select, covered by the second parity bit
   function automatic bit entry_good(input logic [33:0] entry);
     return (((^entry[7:0]) ^ entry[20]) == 1'b0) && (((^entry[19:8]) ^ entry[21]) == 1'b0) &&
-           (entry[18:16] <= 3'd4) && entry[19] == 1'b0;
+           (entry[18:16] <= 3'd4);
   endfunction
 
   function automatic logic [47:0] make_command(input int target, input int kind, input int address,
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh	2026-12-25 09:36:02.920985881 +0000
+++ b/tb/run_bench.sh	2026-12-25 20:34:13.743890904 +0000
@@ -7,18 +7,20 @@
 build=${BENCH_BUILD:-build/tb}
 rtl=${BENCH_RTL:-rtl}
 period_ns=0.909
+
+# Some base tests share a run, so that the bypass runs keep the bench at twelve runs
 runs="+test=workload
 +test=phase_sweep
 +test=align_error
-+test=reload
-+test=config
-+test=reset_core
++test=reload,config
++test=reset_core,reset_min
 +test=reset_rx
-+test=reset_min
 +test=errors
-+test=injection
-+test=drain
-+test=random +seed=1"
++test=injection,drain
++test=random +seed=1
++test=bypass,bypass_crc,bypass_ecc
++test=bypass_local,bypass_drain
++test=bypass_reset,bypass_config"
 
 # Runs beyond the sign-off list
 runs="$runs
@@ -29,7 +31,7 @@
 echo "building the testbench in $build/obj"
 if ! verilator --binary --timing -Wno-fatal --top-module router_tb \
     tb/macros/macro_fault_pkg.sv tb/macros/*.sv "$rtl"/*.sv tb/router_tb_pkg.sv tb/router_tb.sv \
-    -Mdir "$build/obj" -j 4 > "$build/build.log" 2>&1; then
+    -Itb -Mdir "$build/obj" -j 4 > "$build/build.log" 2>&1; then
   tail -n 30 "$build/build.log"
   echo "build failed"
   exit 1
diff -ruN a/tb/unit/slot_sequencer_tb.sv b/tb/unit/slot_sequencer_tb.sv
--- a/tb/unit/slot_sequencer_tb.sv	2026-12-25 08:38:27.282975717 +0000
+++ b/tb/unit/slot_sequencer_tb.sv	2026-12-25 20:34:13.744049841 +0000
@@ -15,6 +15,7 @@
   logic        act_rx_we;
   logic [6:0]  act_rx_addr;
   logic        act_tx_re;
+  logic        act_bypass;
   logic [6:0]  act_tx_addr;
   logic [2:0]  act_tx_port;
   logic [7:0]  act_slot;
@@ -34,6 +35,7 @@
     .act_rx_we   (act_rx_we),
     .act_rx_addr (act_rx_addr),
     .act_tx_re   (act_tx_re),
+    .act_bypass  (act_bypass),
     .act_tx_addr (act_tx_addr),
     .act_tx_port (act_tx_port),
     .act_slot    (act_slot),
@@ -57,7 +59,7 @@
   int          errors = 0;
   int          good_entries = 0;
   int          bad_entries = 0;
-  int          bit19_entries = 0;
+  int          bypass_entries = 0;
 
   // Make an entry with the given fields and correct check bits
   function automatic logic [33:0] make_entry(bit rx_we, logic [6:0] rx_addr, bit tx_re, logic [6:0] tx_addr,
@@ -93,17 +95,18 @@
     want_run = history_act[0];
     want_slot = history_slot[0];
     entry = model_table[want_slot];
-    good = (^entry[7:0] == entry[20]) && (^entry[19:8] == entry[21]) && entry[18:16] < 5 && !entry[19];
+    good = (^entry[7:0] == entry[20]) && (^entry[19:8] == entry[21]) && entry[18:16] < 5;
     if (act_run !== want_run
         || act_rx_we !== (want_run && good && entry[0])
         || act_tx_re !== (want_run && good && entry[8])
+        || act_bypass !== (want_run && good && entry[8] && entry[19])
         || table_error !== (want_run && !good)
         || (want_run && (act_slot !== want_slot || act_rx_addr !== entry[7:1] || act_tx_addr !== entry[15:9]
                          || act_tx_port !== entry[18:16]))) begin
       errors++;
       if (errors < 10) begin
-        $display("  FAIL at %0t slot %0d: run %b we %b re %b error %b", $time, want_slot, act_run, act_rx_we,
-                 act_tx_re, table_error);
+        $display("  FAIL at %0t slot %0d: run %b we %b re %b bypass %b error %b", $time, want_slot, act_run, act_rx_we,
+                 act_tx_re, act_bypass, table_error);
       end
     end
     if (want_run && good) begin
@@ -112,8 +115,8 @@
     if (want_run && !good) begin
       bad_entries++;
     end
-    if (want_run && entry[19] && (^entry[19:8] == entry[21])) begin
-      bit19_entries++;
+    if (want_run && good && entry[19]) begin
+      bypass_entries++;
     end
   endtask
 
@@ -137,8 +140,7 @@
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
 
-    // Load the table, a tenth of it with a fault and a twentieth with bit 19 set and good parity,
-    // which the base must treat as an illegal entry
+    // Load the table, a tenth of it with a fault and a twentieth with the bypass select set
     $display("load the table");
     for (int s = 0; s < 256; s++) begin
       logic [33:0] entry;
@@ -172,7 +174,7 @@
       $display("  FAIL offset %h", offset);
     end
 
-    // Bit 19 with good parity on entries that receive and send, in slots the run applies
+    // The bypass select on entries that receive and send, in slots the run applies
     for (int s = 20; s < 24; s++) begin
       model_table[s] = make_entry(1'b1, 7'(s), 1'b1, 7'(s + 1), 3'(s % 5));
       model_table[s][19] = 1'b1;
@@ -198,9 +200,9 @@
     issue(1'b1, 8'd7);
     repeat (4) issue(1'b0, 8'd0);
 
-    $display("  %0d good and %0d faulty entries applied, %0d of them with bit 19 set", good_entries, bad_entries,
-             bit19_entries);
-    if (errors == 0 && bad_entries > 40 && bit19_entries >= 12) begin
+    $display("  %0d good and %0d faulty entries applied, %0d good ones with the bypass select", good_entries,
+             bad_entries, bypass_entries);
+    if (errors == 0 && bad_entries > 40 && bypass_entries >= 12) begin
       $display("PASS slot_sequencer_tb");
     end else begin
       $display("FAIL slot_sequencer_tb: %0d errors", errors);
