// Configuration packet parser

module config_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         take,
  input  logic [255:0] payload,
  output logic         ready,
  output logic         busy,
  output logic         out_valid,
  output logic [2:0]   out_target,
  output logic         out_kind,
  output logic [7:0]   out_addr,
  output logic [33:0]  out_data,
  output logic         config_error
);

  localparam logic [31:0] Key = 32'h464F_5243;

  logic        ready_q;
  logic        check_q;
  logic        send_q;
  logic [1:0]  index_q;
  logic        error_q;
  logic        out_valid_q;
  logic [2:0]  out_target_q;
  logic        out_kind_q;
  logic [7:0]  out_addr_q;
  logic [33:0] out_data_q;

  logic [15:0]      crc;
  logic [3:0][47:0] command;
  logic             commands_legal;
  logic             packet_good;
  logic [47:0]      current;

  // Compute the CRC as one XOR tree per bit, from masks worked out at elaboration
  function automatic logic [15:0][239:0] crc_masks();
    logic [15:0][239:0] masks;
    logic [15:0] state;
    masks = '0;
    for (int b = 0; b < 240; b++) begin
      state = 16'h0000;
      for (int n = 239; n >= 0; n--) begin
        state = {state[14:0], 1'b0} ^ ({16{state[15] ^ (n == b)}} & 16'h1021);
      end
      for (int j = 0; j < 16; j++) begin
        masks[j][b] = state[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0] crc_start();
    logic [15:0] state;
    state = 16'hFFFF;
    for (int n = 0; n < 240; n++) begin
      state = {state[14:0], 1'b0} ^ ({16{state[15]}} & 16'h1021);
    end
    return state;
  endfunction

  localparam logic [15:0][239:0] CrcMasks = crc_masks();
  localparam logic [15:0] CrcStart = crc_start();

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      crc[j] = CrcStart[j] ^ (^(payload[255:16] & CrcMasks[j]));
    end
  end

  // Check every valid command for a legal target and kind
  always_comb begin
    commands_legal = 1'b1;
    for (int k = 0; k < 4; k++) begin
      command[k] = payload[223 - 48 * k -: 48];
      if (command[k][47] && (command[k][46:44] > 3'd5 || command[k][43:42] > 2'd1)) begin
        commands_legal = 1'b0;
      end
    end
  end

  assign packet_good = (payload[255:224] == Key) & (crc == payload[15:0]) & commands_legal;

  // Accept one packet, check it, then send its four commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      check_q <= 1'b0;
      send_q <= 1'b0;
      index_q <= 2'd0;
      error_q <= 1'b0;
    end else begin
      error_q <= check_q & ~packet_good;
      check_q <= take;
      if (take) begin
        ready_q <= 1'b0;
      end else if ((check_q && !packet_good) || (send_q && index_q == 2'd3)) begin
        ready_q <= 1'b1;
      end
      if (check_q) begin
        send_q <= packet_good;
        index_q <= 2'd0;
      end else if (send_q) begin
        send_q <= index_q != 2'd3;
        index_q <= index_q + 2'd1;
      end
    end
  end

  // Register one command a cycle
  assign current = command[index_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send_q & current[47];
    end
  end

  always_ff @(posedge clk) begin
    if (send_q) begin
      out_target_q <= current[46:44];
      out_kind_q <= current[42];
      out_addr_q <= current[41:34];
      out_data_q <= current[33:0];
    end
  end

  assign ready = ready_q;
  assign busy = ~ready_q | out_valid_q;
  assign out_valid = out_valid_q;
  assign out_target = out_target_q;
  assign out_kind = out_kind_q;
  assign out_addr = out_addr_q;
  assign out_data = out_data_q;
  assign config_error = error_q;

endmodule
