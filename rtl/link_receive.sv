// Link receive front end and CRC check

module link_receive #(
  parameter int RX_FIFO_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         test_mode,
  input  logic         rx_valid,
  input  logic         rx_frame,
  input  logic [287:0] rx_flit,
  input  logic         start,
  input  logic [7:0]   slot,
  input  logic         run,
  input  logic [7:0]   offset,
  input  logic         act_rx_we,
  input  logic [6:0]   act_rx_addr,
  output logic         buf_wr_en,
  output logic [6:0]   buf_wr_addr,
  output logic         buf_wr_valid,
  output logic [271:0] buf_wr_flit,
  output logic         crc_error,
  output logic         align_error
);

  logic         rx_rst_sync_n;
  logic         rx_rst_core_n;
  logic         pin_valid;
  logic         pin_frame;
  logic [287:0] pin_word;
  logic         read_valid;
  logic [287:0] read_word;
  logic [15:0]  crc;
  logic         crc_bad;

  // Reset the front end on either reset, and tell the core side
  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n)
  );

  sync_2ff u_rx_reset_core (
    .clk (core_clk),
    .d   (rx_rst_sync_n),
    .q   (rx_rst_core_n)
  );

  // Register the pins
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      pin_valid <= 1'b0;
      pin_frame <= 1'b0;
    end else begin
      pin_valid <= rx_valid;
      pin_frame <= rx_frame;
    end
  end

  always_ff @(posedge rx_clk) begin
    pin_word <= rx_flit;
  end

  rx_fifo #(
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) u_fifo (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_sync_n),
    .wr_valid      (pin_valid),
    .wr_frame      (pin_frame),
    .wr_word       (pin_word),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_rst_core_n (rx_rst_core_n),
    .start         (start),
    .slot          (slot),
    .run           (run),
    .offset        (offset),
    .rd_valid      (read_valid),
    .rd_word       (read_word),
    .align_error   (align_error)
  );

  // Check the CRC of valid words and poison a failing flit
  crc16_272 u_crc (
    .flit (read_word[271:0]),
    .crc  (crc)
  );

  assign crc_bad = read_valid & (crc != read_word[287:272]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      buf_wr_en <= 1'b0;
      buf_wr_valid <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      buf_wr_en <= act_rx_we;
      buf_wr_valid <= read_valid;
      crc_error <= crc_bad;
    end
  end

  always_ff @(posedge core_clk) begin
    buf_wr_addr <= act_rx_addr;
    buf_wr_flit <= {read_word[271] | crc_bad, read_word[270:0]};
  end

endmodule
