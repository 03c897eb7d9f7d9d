// Link transmit with CRC generation

module link_transmit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] xb_in_flit,
  input  logic         xb_in_valid,
  input  logic         slot_zero,
  output logic         tx_valid,
  output logic         tx_frame,
  output logic [287:0] tx_flit
);

  logic         in_valid;
  logic [271:0] in_flit;
  logic [15:0]  crc;
  logic         pin_valid;
  logic [287:0] tx_word;
  logic [4:0]   frame_delay;

  // Register the crossbar output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xb_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_flit <= xb_in_flit;
  end

  crc16_272 u_crc (
    .flit (in_flit),
    .crc  (crc)
  );

  // Drive zeros on idle words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tx_word <= {crc, in_flit} & {288{in_valid}};
  end

  // Delay the slot-zero mark to the pins, five cycles behind the actions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_delay <= '0;
    end else begin
      frame_delay <= {frame_delay[3:0], slot_zero};
    end
  end

  assign tx_frame = frame_delay[4];

  // Refuse the transfer and drive a word of zeros from the moment the reset
  // asserts, ahead of the first edge that clears the registers behind them
  assign tx_valid = pin_valid & rst_n;
  assign tx_flit = tx_word & {288{rst_n}};

endmodule
