diff -ruN a/rtl/flit_buffer.sv b/rtl/flit_buffer.sv
--- a/rtl/flit_buffer.sv	2026-12-25 08:23:57.159690223 +0000
+++ b/rtl/flit_buffer.sv	2026-12-25 08:44:00.427528239 +0000
@@ -9,6 +9,7 @@
   input  logic         wr_valid,
   input  logic [271:0] wr_flit,
   input  logic         rd_en,
+  input  logic         rd_bypass,
   input  logic [6:0]   rd_addr,
   input  logic [2:0]   rd_port,
   output logic [271:0] xb_flit,
@@ -26,18 +27,23 @@
   logic         write_valid;
   logic [6:0]   write_addr;
   logic [127:0] written;
+  logic         read_en;
   logic [63:0]  read_code [5];
   logic [284:0] decoded;
   logic [4:0]   word_fixed;
   logic [4:0]   word_uncorr;
   logic         read_hit;
   logic         read_route;
+  logic         read_bypass;
   logic [2:0]   read_port;
   logic [4:0]   xb_word_fixed;
   logic [4:0]   xb_word_uncorr;
 
   assign padded = {13'd0, wr_flit};
 
+  // Leave the memories and the written-entry vector alone on a bypass
+  assign read_en = rd_en & ~rd_bypass;
+
   // Encode and register the write data
   for (genvar w = 0; w < 5; w++) begin : g_word
     secded_encode u_encode (
@@ -54,7 +60,7 @@
       .wr_en   (write_en & write_valid),
       .wr_addr (write_addr),
       .wr_data (write_code[w]),
-      .rd_en   (rd_en),
+      .rd_en   (read_en),
       .rd_addr (rd_addr),
       .rd_data (read_code[w])
     );
@@ -94,9 +100,11 @@
     if (!rst_n) begin
       read_hit <= 1'b0;
       read_route <= 1'b0;
+      read_bypass <= 1'b0;
     end else begin
-      read_hit <= rd_en & written[rd_addr];
+      read_hit <= read_en & written[rd_addr];
       read_route <= rd_en;
+      read_bypass <= rd_bypass;
     end
   end
 
@@ -104,7 +112,9 @@
     read_port <= rd_port;
   end
 
-  // Load the crossbar input register
+  // Load the crossbar input register from the read or from the bypassed word
+  // On a bypass the write inputs hold the word received in the same slot, from the CRC check
+  // register or the injection register. The select is a register, so the mux adds one gate.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       xb_valid <= 1'b0;
@@ -112,7 +122,7 @@
       xb_word_fixed <= '0;
       xb_word_uncorr <= '0;
     end else begin
-      xb_valid <= read_hit;
+      xb_valid <= read_hit | (read_bypass & wr_valid);
       xb_route <= read_route;
       xb_word_fixed <= word_fixed & {5{read_hit}};
       xb_word_uncorr <= word_uncorr & {5{read_hit}};
@@ -120,7 +130,7 @@
   end
 
   always_ff @(posedge clk) begin
-    xb_flit <= decoded[271:0];
+    xb_flit <= read_bypass ? wr_flit : decoded[271:0];
     xb_port <= read_port;
   end
 
diff -ruN a/rtl/link_port.sv b/rtl/link_port.sv
--- a/rtl/link_port.sv	2026-12-25 08:23:57.159690223 +0000
+++ b/rtl/link_port.sv	2026-12-25 08:43:53.968248271 +0000
@@ -41,6 +41,7 @@
   logic         act_rx_we;
   logic [6:0]   act_rx_addr;
   logic         act_tx_re;
+  logic         act_bypass;
   logic [6:0]   act_tx_addr;
   logic [2:0]   act_tx_port;
   logic [7:0]   act_slot;
@@ -64,6 +65,7 @@
     .act_rx_we   (act_rx_we),
     .act_rx_addr (act_rx_addr),
     .act_tx_re   (act_tx_re),
+    .act_bypass  (act_bypass),
     .act_tx_addr (act_tx_addr),
     .act_tx_port (act_tx_port),
     .act_slot    (act_slot),
@@ -106,6 +108,7 @@
     .wr_valid  (buf_wr_valid),
     .wr_flit   (buf_wr_flit),
     .rd_en     (act_tx_re),
+    .rd_bypass (act_bypass),
     .rd_addr   (act_tx_addr),
     .rd_port   (act_tx_port),
     .xb_flit   (xb_out_flit),
diff -ruN a/rtl/local_port.sv b/rtl/local_port.sv
--- a/rtl/local_port.sv	2026-12-25 08:23:57.159690223 +0000
+++ b/rtl/local_port.sv	2026-12-25 08:43:53.968416536 +0000
@@ -48,6 +48,7 @@
   logic         act_rx_we;
   logic [6:0]   act_rx_addr;
   logic         act_tx_re;
+  logic         act_bypass;
   logic [6:0]   act_tx_addr;
   logic [2:0]   act_tx_port;
   logic [7:0]   act_slot;
@@ -79,6 +80,7 @@
     .act_rx_we   (act_rx_we),
     .act_rx_addr (act_rx_addr),
     .act_tx_re   (act_tx_re),
+    .act_bypass  (act_bypass),
     .act_tx_addr (act_tx_addr),
     .act_tx_port (act_tx_port),
     .act_slot    (act_slot),
@@ -136,6 +138,7 @@
     .wr_valid  (wr_valid),
     .wr_flit   (wr_flit),
     .rd_en     (act_tx_re),
+    .rd_bypass (act_bypass),
     .rd_addr   (act_tx_addr),
     .rd_port   (act_tx_port),
     .xb_flit   (xb_out_flit),
diff -ruN a/rtl/slot_sequencer.sv b/rtl/slot_sequencer.sv
--- a/rtl/slot_sequencer.sv	2026-12-25 08:39:41.540894296 +0000
+++ b/rtl/slot_sequencer.sv	2026-12-25 08:43:53.967832502 +0000
@@ -12,6 +12,7 @@
   output logic        act_rx_we,
   output logic [6:0]  act_rx_addr,
   output logic        act_tx_re,
+  output logic        act_bypass,
   output logic [6:0]  act_tx_addr,
   output logic [2:0]  act_tx_port,
   output logic [7:0]  act_slot,
@@ -72,22 +73,21 @@
     entry_slot <= read_slot;
   end
 
-  // Check both parity bits, the output port and the bypass bit
-  // Bit 19 passes parity in a table written for the final drop, so the base must reject it rather
-  // than send a buffered entry in its place.
-  assign entry_good = ~(^entry[7:0] ^ entry[20]) & ~(^entry[19:8] ^ entry[21]) & (entry[18:16] <= 3'd4)
-                      & ~entry[19];
+  // Check both parity bits and the output port
+  assign entry_good = ~(^entry[7:0] ^ entry[20]) & ~(^entry[19:8] ^ entry[21]) & (entry[18:16] <= 3'd4);
 
   // Load the actions, suppressed on a bad entry or a stopped schedule
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       act_rx_we <= 1'b0;
       act_tx_re <= 1'b0;
+      act_bypass <= 1'b0;
       act_run <= 1'b0;
       table_error <= 1'b0;
     end else begin
       act_rx_we <= entry_run & entry_good & entry[0];
       act_tx_re <= entry_run & entry_good & entry[8];
+      act_bypass <= entry_run & entry_good & entry[8] & entry[19];
       act_run <= entry_run;
       table_error <= entry_run & ~entry_good;
     end
