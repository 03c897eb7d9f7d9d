diff -ruN -x build a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh	2026-12-26 15:28:59.737521830 +0000
+++ b/tb/run_bench.sh	2026-12-26 15:29:28.038106144 +0000
@@ -30,7 +30,7 @@
 mkdir -p "$build"
 echo "building the testbench in $build/obj"
 if ! verilator --binary --timing -Wno-fatal --top-module router_tb \
-    tb/macros/macro_fault_pkg.sv tb/macros/*.sv "$rtl"/*.sv tb/router_tb_pkg.sv tb/router_tb.sv \
+    tb/macros/macro_fault_pkg.sv tb/macros/*.sv cells/*.sv "$rtl"/*.sv tb/router_tb_pkg.sv tb/router_tb.sv \
     -Itb -Mdir "$build/obj" -j 4 > "$build/build.log" 2>&1; then
   tail -n 30 "$build/build.log"
   echo "build failed"
diff -ruN -x build a/tb/unit/run.sh b/tb/unit/run.sh
--- a/tb/unit/run.sh	2026-12-26 15:27:21.868138048 +0000
+++ b/tb/unit/run.sh	2026-12-26 15:50:50.509286782 +0000
@@ -36,18 +36,18 @@
 
 run_bench secded secded_tb "" rtl/secded_encode.sv rtl/secded_decode.sv tb/unit/secded_tb.sv
 
-run_bench flit_buffer flit_buffer_tb "" $macros rtl/mem_tp_128x64.sv rtl/secded_encode.sv \
+run_bench flit_buffer flit_buffer_tb "" $macros cells/ICGx8DC_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/mem_tp_128x64.sv rtl/secded_encode.sv \
   rtl/secded_decode.sv rtl/flit_buffer.sv tb/unit/flit_buffer_tb.sv
 
 run_bench slot_sequencer slot_sequencer_tb "" $macros rtl/mem_sp_256x34.sv rtl/slot_sequencer.sv \
   tb/unit/slot_sequencer_tb.sv
 
 for depth in 3 4 5 6; do
-  run_bench "rx_fifo_depth$depth" rx_fifo_tb "-GDEPTH=$depth" rtl/sync_2ff.sv rtl/reset_sync.sv rtl/rx_fifo.sv \
+  run_bench "rx_fifo_depth$depth" rx_fifo_tb "-GDEPTH=$depth" cells/ICGx8DC_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/rx_fifo.sv \
     tb/unit/rx_fifo_tb.sv
 done
 
-run_bench link_port link_port_tb "" $macros rtl/crc16_272.sv rtl/secded_encode.sv rtl/secded_decode.sv \
+run_bench link_port link_port_tb "" $macros cells/ICGx8DC_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/crc16_272.sv rtl/secded_encode.sv rtl/secded_decode.sv \
   rtl/mem_tp_128x64.sv rtl/mem_sp_256x34.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/rx_fifo.sv \
   rtl/slot_sequencer.sv rtl/flit_buffer.sv rtl/link_receive.sv rtl/link_transmit.sv rtl/link_port.sv \
   tb/unit/link_port_tb.sv
diff -ruN a/cells/ICGx8DC_ASAP7_75t_L.sv b/cells/ICGx8DC_ASAP7_75t_L.sv
--- a/cells/ICGx8DC_ASAP7_75t_L.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/cells/ICGx8DC_ASAP7_75t_L.sv	2026-12-26 15:50:50.508757200 +0000
@@ -0,0 +1,24 @@
+// Simulation model of the kit's integrated clock gate, ICGx8DC_ASAP7_75t_L
+
+// Written from the function that the kit's Liberty states for the cell:
+// a latch that is open while CLK is low holds ENA | SE, and GCLK is CLK
+// and the latch. Synthesis and layout take the cell from the kit; this
+// model serves only the project's own simulations of the RTL.
+module ICGx8DC_ASAP7_75t_L (
+  input  logic CLK,
+  input  logic ENA,
+  input  logic SE,
+  output logic GCLK
+);
+
+  logic enabled;
+
+  always_latch begin
+    if (!CLK) begin
+      enabled <= ENA | SE;
+    end
+  end
+
+  assign GCLK = CLK & enabled;
+
+endmodule
