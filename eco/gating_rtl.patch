diff -ruN a/rtl/clock_gate.sv b/rtl/clock_gate.sv
--- a/rtl/clock_gate.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/clock_gate.sv	2026-12-26 15:50:50.502913237 +0000
@@ -0,0 +1,21 @@
+// Integrated clock gate wrapper
+
+// The only module that names the library's clock gate. The gate latches
+// its enables while the clock is low and passes the next rising edge only
+// if either was high: the functional enable in function and capture, the
+// test enable (scan_en) in scan shift.
+module clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx8DC_ASAP7_75t_L u_cell (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/flit_buffer.sv b/rtl/flit_buffer.sv
--- a/rtl/flit_buffer.sv	2026-12-26 15:28:59.729768240 +0000
+++ b/rtl/flit_buffer.sv	2026-12-26 16:47:25.090892831 +0000
@@ -3,6 +3,7 @@
 module flit_buffer (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         clear,
   input  logic         wr_en,
   input  logic [6:0]   wr_addr,
@@ -22,7 +23,8 @@
 
   logic [284:0] padded;
   logic [63:0]  encoded [5];
-  logic [63:0]  write_code [5];
+  logic [4:0][63:0] write_code;
+  logic [3:0]   code_clk [5];
   logic         write_en;
   logic         write_valid;
   logic [6:0]   write_addr;
@@ -44,15 +46,27 @@
   // Leave the memories and the written-entry vector alone on a bypass
   assign read_en = rd_en & ~rd_bypass;
 
-  // Encode and register the write data
+  // Encode and register the write data. The code loads only for a valid
+  // write flit, through clock gates of 16 bits each whose enable is the
+  // flit's valid bit. The memories write the code only with the valid bit
+  // registered at the same edge.
   for (genvar w = 0; w < 5; w++) begin : g_word
     secded_encode u_encode (
       .data (padded[57 * w +: 57]),
       .code (encoded[w])
     );
 
-    always_ff @(posedge clk) begin
-      write_code[w] <= encoded[w];
+    for (genvar q = 0; q < 4; q++) begin : g_quarter
+      clock_gate u_gate (
+        .clk         (clk),
+        .enable      (wr_valid),
+        .test_enable (scan_en),
+        .gated_clk   (code_clk[w][q])
+      );
+
+      always_ff @(posedge code_clk[w][q]) begin
+        write_code[w][16 * q +: 16] <= encoded[w][16 * q +: 16];
+      end
     end
 
     mem_tp_128x64 u_memory (
diff -ruN a/rtl/link_port.sv b/rtl/link_port.sv
--- a/rtl/link_port.sv	2026-12-26 15:28:59.730055819 +0000
+++ b/rtl/link_port.sv	2026-12-26 15:29:17.024753450 +0000
@@ -82,6 +82,7 @@
     .rx_clk       (rx_clk),
     .rx_rst_n     (rx_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .rx_valid     (rx_valid),
     .rx_frame     (rx_frame),
     .rx_flit      (rx_flit),
@@ -102,6 +103,7 @@
   flit_buffer u_buffer (
     .clk       (core_clk),
     .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
     .clear     (sched_start),
     .wr_en     (buf_wr_en),
     .wr_addr   (buf_wr_addr),
diff -ruN a/rtl/link_receive.sv b/rtl/link_receive.sv
--- a/rtl/link_receive.sv	2026-12-26 15:27:02.417438631 +0000
+++ b/rtl/link_receive.sv	2026-12-26 15:41:01.690912429 +0000
@@ -8,6 +8,7 @@
   input  logic         rx_clk,
   input  logic         rx_rst_n,
   input  logic         test_mode,
+  input  logic         scan_en,
   input  logic         rx_valid,
   input  logic         rx_frame,
   input  logic [287:0] rx_flit,
@@ -34,6 +35,7 @@
   logic [287:0] read_word;
   logic [15:0]  crc;
   logic         crc_bad;
+  logic [15:0]  flit_clk;
 
   // Reset the front end on either reset, and tell the core side
   reset_sync u_rx_reset (
@@ -69,6 +71,7 @@
   ) u_fifo (
     .rx_clk        (rx_clk),
     .rx_rst_n      (rx_rst_sync_n),
+    .scan_en       (scan_en),
     .wr_valid      (pin_valid),
     .wr_frame      (pin_frame),
     .wr_word       (pin_word),
@@ -106,7 +109,27 @@
 
   always_ff @(posedge core_clk) begin
     buf_wr_addr <= act_rx_addr;
-    buf_wr_flit <= {read_word[271] | crc_bad, read_word[270:0]};
+  end
+
+  // Load the buffer's write flit only from a valid word, through clock
+  // gates of 17 bits each whose enable is the read word's valid bit
+  for (genvar s = 0; s < 16; s++) begin : g_flit
+    clock_gate u_gate (
+      .clk         (core_clk),
+      .enable      (read_valid),
+      .test_enable (scan_en),
+      .gated_clk   (flit_clk[s])
+    );
+  end
+
+  always_ff @(posedge flit_clk[15]) begin
+    buf_wr_flit[271:255] <= {read_word[271] | crc_bad, read_word[270:255]};
+  end
+
+  for (genvar s = 0; s < 15; s++) begin : g_flit_bits
+    always_ff @(posedge flit_clk[s]) begin
+      buf_wr_flit[17 * s +: 17] <= read_word[17 * s +: 17];
+    end
   end
 
 endmodule
diff -ruN a/rtl/local_port.sv b/rtl/local_port.sv
--- a/rtl/local_port.sv	2026-12-26 15:28:59.730280880 +0000
+++ b/rtl/local_port.sv	2026-12-26 15:29:17.024929419 +0000
@@ -132,6 +132,7 @@
   flit_buffer u_buffer (
     .clk       (core_clk),
     .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
     .clear     (sched_start),
     .wr_en     (wr_en),
     .wr_addr   (wr_addr),
diff -ruN a/rtl/rx_fifo.sv b/rtl/rx_fifo.sv
--- a/rtl/rx_fifo.sv	2026-12-26 15:27:02.417438631 +0000
+++ b/rtl/rx_fifo.sv	2026-12-26 16:47:25.090502641 +0000
@@ -5,6 +5,7 @@
 ) (
   input  logic         rx_clk,
   input  logic         rx_rst_n,
+  input  logic         scan_en,
   input  logic         wr_valid,
   input  logic         wr_frame,
   input  logic [287:0] wr_word,
@@ -63,7 +64,9 @@
   logic [Depth-1:0] entry_lap;
   logic [Depth-1:0] entry_valid;
   logic [Depth-1:0] entry_frame;
-  logic [287:0]     entry_word [Depth];
+  logic [Depth-1:0][287:0] entry_word;
+  logic [Depth-1:0] entry_load;
+  logic [15:0]      entry_clk [Depth];
   logic [2:0]       frame_index;
   logic             frame_lap;
   logic             frame_toggle;
@@ -85,14 +88,34 @@
     end
   end
 
-  // Write every word, valid or idle; entries have no reset
+  // Write the flags of every word, valid or idle; entries have no reset
   always_ff @(posedge rx_clk) begin
     for (int e = 0; e < Depth; e++) begin
       if (rx_rst_n && write_index == 3'(e)) begin
         entry_lap[e] <= write_lap;
         entry_valid[e] <= wr_valid;
         entry_frame[e] <= wr_frame;
-        entry_word[e] <= wr_word;
+      end
+    end
+  end
+
+  // Write the word of a valid word only, through clock gates of 18 bits
+  // each, which the clock tree drives as leaves. The enable comes from the
+  // write pointer and the pin register's valid bit, both registers of the
+  // receive clock, in the cycle before the write.
+  for (genvar e = 0; e < Depth; e++) begin : g_entry
+    assign entry_load[e] = rx_rst_n & wr_valid & (write_index == 3'(e));
+
+    for (genvar s = 0; s < 16; s++) begin : g_slice
+      clock_gate u_gate (
+        .clk         (rx_clk),
+        .enable      (entry_load[e]),
+        .test_enable (scan_en),
+        .gated_clk   (entry_clk[e][s])
+      );
+
+      always_ff @(posedge entry_clk[e][s]) begin
+        entry_word[e][18 * s +: 18] <= wr_word[18 * s +: 18];
       end
     end
   end
@@ -146,6 +169,7 @@
   logic       read_valid;
   logic       read_frame;
   logic       read_checked;
+  logic       read_load;
 
   // Synchronize the frame toggle and the Gray write count
   sync_2ff u_sync_toggle (
@@ -284,9 +308,10 @@
     end
   end
 
-  // Take the entry only on its expected lap
+  // Take the entry only on its expected lap, and load a valid word
   assign lap_match = entry_lap[read_index] == read_lap;
   assign read_take = aligned & ~error_now & lap_match;
+  assign read_load = read_take & entry_valid[read_index];
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -294,14 +319,21 @@
       read_frame <= 1'b0;
       read_checked <= 1'b0;
     end else begin
-      read_valid <= read_take & entry_valid[read_index];
+      read_valid <= read_load;
       read_frame <= read_take & entry_frame[read_index];
       read_checked <= aligned & ~error_now;
     end
   end
 
+  // Hold the read word on idle words, so that they do not ripple through
+  // the CRC and the datapath behind it. The hold is an enable, not a clock
+  // gate: a gate's latch would sample the receive-side valid flag earlier
+  // than read_valid does, and could keep an old word that read_valid marks
+  // valid.
   always_ff @(posedge core_clk) begin
-    rd_word <= entry_word[read_index];
+    if (read_load) begin
+      rd_word <= entry_word[read_index];
+    end
   end
 
   assign rd_valid = read_valid & ~frame_error;
