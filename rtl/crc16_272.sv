// CRC-16 over a 272-bit flit

module crc16_272 (
  input  logic [271:0] flit,
  output logic [15:0]  crc
);

  // Find which flit bits each CRC bit depends on, by running the
  // register over bit masks, so that every CRC bit is one XOR tree
  function automatic logic [15:0][271:0] input_masks();
    logic [15:0][271:0] state;
    logic [271:0]       feedback;
    state = '0;
    for (int i = 271; i >= 0; i--) begin
      feedback = state[15];
      feedback[i] = ~feedback[i];
      for (int j = 15; j > 0; j--) begin
        state[j] = state[j - 1];
      end
      state[0] = '0;
      for (int j = 0; j < 16; j++) begin
        if (((16'h1021 >> j) & 1) == 1) begin
          state[j] = state[j] ^ feedback;
        end
      end
    end
    return state;
  endfunction

  // Run the register from its start value over an all-zero flit
  function automatic logic [15:0] start_term();
    logic [15:0] state;
    state = 16'hFFFF;
    for (int i = 271; i >= 0; i--) begin
      if (state[15]) begin
        state = {state[14:0], 1'b0} ^ 16'h1021;
      end else begin
        state = {state[14:0], 1'b0};
      end
    end
    return state;
  endfunction

  localparam logic [15:0][271:0] Masks = input_masks();
  localparam logic [15:0] Start = start_term();

  for (genvar j = 0; j < 16; j++) begin : g_bit
    assign crc[j] = Start[j] ^ (^(flit & Masks[j]));
  end

endmodule
