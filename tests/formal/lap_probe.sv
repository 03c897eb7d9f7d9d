// Receive unit with its window check brought out

module lap_probe #(
  parameter int RX_FIFO_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         count_sync_clk,
  input  logic         core_rst_pin_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic         rx_frame,
  input  logic [287:0] rx_flit,
  input  logic         start,
  input  logic [7:0]   slot,
  input  logic         run,
  input  logic [7:0]   offset,
  input  logic         act_rx_we,
  input  logic [6:0]   act_rx_addr,
  output logic         core_rst_n,
  output logic         core_reset_ordered,
  output logic         rx_reset_ordered,
  output logic         rx_rst_sync_n,
  output logic         rx_rst_core_first,
  output logic         rx_rst_core_n,
  output logic         aligned,
  output logic         count_error,
  output logic         lap_miss,
  output logic         lap_error,
  output logic [2:0]   write_index,
  output logic         write_lap,
  output logic [3:0]   write_gray,
  output logic [5:0]   entry_lap,
  output logic [2:0]   frame_index,
  output logic [2:0]   capture_index,
  output logic         capture_pending,
  output logic [2:0]   next_index,
  output logic         next_known,
  output logic [2:0]   read_index,
  output logic [4:0]   distance
);

  // Leave count_sync_clk unconnected here
  // The skew tasks of lap_check.sby move the first stage of the count
  // synchronizer onto it after elaboration.

  // Synchronize the core reset as the top does
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  link_receive #(
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) u_receive (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .test_mode    (1'b0),
    .rx_valid     (rx_valid),
    .rx_frame     (rx_frame),
    .rx_flit      (rx_flit),
    .start        (start),
    .slot         (slot),
    .run          (run),
    .offset       (offset),
    .act_rx_we    (act_rx_we),
    .act_rx_addr  (act_rx_addr),
    .buf_wr_en    (),
    .buf_wr_addr  (),
    .buf_wr_valid (),
    .buf_wr_flit  (),
    .crc_error    (),
    .align_error  ()
  );

  // Release each reset synchronizer first stage first
  assign core_reset_ordered = u_core_reset.stage1 | ~u_core_reset.stage2;
  assign rx_reset_ordered = u_receive.u_rx_reset.stage1 | ~u_receive.u_rx_reset.stage2;

  // Bring out the resets and the window check
  assign rx_rst_sync_n = u_receive.rx_rst_sync_n;
  assign rx_rst_core_first = u_receive.u_rx_reset_core.stage1;
  assign rx_rst_core_n = u_receive.rx_rst_core_n;
  assign aligned = u_receive.u_fifo.aligned;
  assign count_error = u_receive.u_fifo.count_error;
  assign lap_miss = u_receive.u_fifo.lap_miss;
  assign lap_error = u_receive.u_fifo.lap_error;

  // Bring out the pointers
  assign write_index = u_receive.u_fifo.write_index;
  assign write_lap = u_receive.u_fifo.write_lap;
  assign write_gray = u_receive.u_fifo.write_gray;
  assign entry_lap = u_receive.u_fifo.entry_lap;
  assign frame_index = u_receive.u_fifo.frame_index;
  assign capture_index = u_receive.u_fifo.capture_index;
  assign capture_pending = u_receive.u_fifo.capture_pending;
  assign next_index = u_receive.u_fifo.next_index;
  assign next_known = u_receive.u_fifo.next_known;
  assign read_index = u_receive.u_fifo.read_index;
  assign distance = u_receive.u_fifo.distance;

endmodule
