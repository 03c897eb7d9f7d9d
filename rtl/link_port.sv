// Torus link port

module link_port #(
  parameter int RX_FIFO_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic         rx_frame,
  input  logic [287:0] rx_flit,
  output logic         tx_valid,
  output logic         tx_frame,
  output logic [287:0] tx_flit,
  input  logic [7:0]   sched_slot,
  input  logic         sched_act,
  input  logic         sched_start,
  output logic [271:0] xb_out_flit,
  output logic         xb_out_valid,
  output logic         xb_out_route,
  output logic [2:0]   xb_out_port,
  output logic         xb_out_uncorr,
  input  logic [271:0] xb_in_flit,
  input  logic         xb_in_valid,
  input  logic         cfg_valid,
  input  logic         cfg_kind,
  input  logic [7:0]   cfg_addr,
  input  logic [33:0]  cfg_data,
  output logic         stat_crc_error,
  output logic         stat_align_error,
  output logic         stat_ecc_error,
  output logic         stat_ecc_fixed,
  output logic         stat_table_error,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic         act_rx_we;
  logic [6:0]   act_rx_addr;
  logic         act_tx_re;
  logic [6:0]   act_tx_addr;
  logic [2:0]   act_tx_port;
  logic [7:0]   act_slot;
  logic         act_run;
  logic [7:0]   offset;
  logic         buf_wr_en;
  logic [6:0]   buf_wr_addr;
  logic         buf_wr_valid;
  logic [271:0] buf_wr_flit;
  logic         buffer_fixed;

  slot_sequencer u_sequencer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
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
    .table_error (stat_table_error),
    .offset      (offset)
  );

  link_receive #(
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) u_receive (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .test_mode    (test_mode),
    .rx_valid     (rx_valid),
    .rx_frame     (rx_frame),
    .rx_flit      (rx_flit),
    .start        (sched_start),
    .slot         (act_slot),
    .run          (act_run),
    .offset       (offset),
    .act_rx_we    (act_rx_we),
    .act_rx_addr  (act_rx_addr),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_valid (buf_wr_valid),
    .buf_wr_flit  (buf_wr_flit),
    .crc_error    (stat_crc_error),
    .align_error  (stat_align_error)
  );

  flit_buffer u_buffer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (sched_start),
    .wr_en     (buf_wr_en),
    .wr_addr   (buf_wr_addr),
    .wr_valid  (buf_wr_valid),
    .wr_flit   (buf_wr_flit),
    .rd_en     (act_tx_re),
    .rd_addr   (act_tx_addr),
    .rd_port   (act_tx_port),
    .xb_flit   (xb_out_flit),
    .xb_valid  (xb_out_valid),
    .xb_route  (xb_out_route),
    .xb_port   (xb_out_port),
    .xb_uncorr (xb_out_uncorr),
    .ecc_fixed (buffer_fixed)
  );

  // Register the code events for the status path
  // The flags leave the crossbar input register through an OR, which would otherwise sit in front
  // of the whole top-level wire to the status registers.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_ecc_error <= 1'b0;
      stat_ecc_fixed <= 1'b0;
    end else begin
      stat_ecc_error <= xb_out_uncorr;
      stat_ecc_fixed <= buffer_fixed;
    end
  end

  link_transmit u_transmit (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .xb_in_flit  (xb_in_flit),
    .xb_in_valid (xb_in_valid),
    .slot_zero   (act_run & (act_slot == 8'd0)),
    .tx_valid    (tx_valid),
    .tx_frame    (tx_frame),
    .tx_flit     (tx_flit)
  );

  // Leave the scan outputs to the chains stitched in layout
  assign scan_out = 2'b00;

endmodule
