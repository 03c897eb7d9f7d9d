// Router testbench definitions

package router_tb_pkg;

  localparam int LINKS = 4;
  localparam int PORTS = 5;
  localparam int LOCAL = 4;
  localparam int SLOTS = 256;
  localparam int BUFFER_ENTRIES = 128;
  localparam int EJECT_ENTRIES = 64;
  localparam logic [31:0] CONFIG_KEY = 32'h464F_5243;

  // Sticky flag positions in the packed status vector
  localparam int FLAG_CRC = 0;
  localparam int FLAG_ALIGN = 4;
  localparam int FLAG_ECC = 8;
  localparam int FLAG_FIXED = 13;
  localparam int FLAG_TABLE = 18;
  localparam int FLAG_COLLISION = 23;
  localparam int FLAG_OVERFLOW = 24;
  localparam int FLAG_CONFIG = 25;
  localparam int FLAGS = 26;

  typedef enum int {WORD_IDLE, WORD_FLIT, WORD_EITHER} word_kind_t;

  typedef struct {
    word_kind_t   kind;
    logic [271:0] flit;
    int           source;
    longint       drive_ps;
    longint       receive_cycle;
  } model_word_t;

  typedef struct {
    logic [255:0] payload;
    logic         poison;
    bit           optional;
    bit           poison_either;
    int           fault_bits;
    int           source;
    longint       drive_ps;
  } eject_word_t;

  // CRC-16, polynomial 0x1021, all-ones start, most significant bit first
  function automatic logic [15:0] crc16(input logic [271:0] data, input int width);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] flit_crc(input logic [271:0] flit);
    return crc16(flit, 272);
  endfunction

  function automatic logic [15:0] config_crc(input logic [255:0] payload);
    return crc16({32'b0, payload[255:16]}, 240);
  endfunction

  // SEC-DED (64,57): parity bits at powers of two, overall parity at bit 0
  function automatic logic [63:0] secded_encode(input logic [56:0] data);
    logic [63:0] code;
    logic parity;
    int d;
    code = '0;
    d = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[d];
        d++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      parity = 1'b0;
      for (int position = 3; position < 64; position++) begin
        if (((position >> k) & 1) == 1 && (position & (position - 1)) != 0) begin
          parity = parity ^ code[position];
        end
      end
      code[1 << k] = parity;
    end
    code[0] = ^code[63:1];
    return code;
  endfunction

  // Decode: data, corrected, uncorrectable
  function automatic logic [58:0] secded_decode(input logic [63:0] code);
    logic [5:0] syndrome;
    logic overall;
    logic [63:0] fixed;
    logic [56:0] data;
    logic corrected;
    logic uncorrectable;
    int d;
    syndrome = '0;
    for (int position = 1; position < 64; position++) begin
      if (code[position]) begin
        syndrome = syndrome ^ 6'(position);
      end
    end
    overall = ^code;
    fixed = code;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (overall) begin
      fixed[syndrome] = ~fixed[syndrome];
      corrected = 1'b1;
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end
    d = 0;
    data = '0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[d] = fixed[position];
        d++;
      end
    end
    return {uncorrectable, corrected, data};
  endfunction

  // Slot-table entry with its two parity bits
  function automatic logic [33:0] make_entry(input bit rx_we, input int rx_addr, input bit tx_re,
                                             input int tx_addr, input int tx_port);
    logic [33:0] entry;
    entry = '0;
    entry[0] = rx_we;
    entry[7:1] = 7'(rx_addr);
    entry[8] = tx_re;
    entry[15:9] = 7'(tx_addr);
    entry[18:16] = 3'(tx_port);
    entry[20] = ^entry[7:0];
    entry[21] = ^entry[19:8];
    return entry;
  endfunction

  // The base takes bit 19, the final drop's bypass select, for an illegal entry
  function automatic bit entry_good(input logic [33:0] entry);
    return (((^entry[7:0]) ^ entry[20]) == 1'b0) && (((^entry[19:8]) ^ entry[21]) == 1'b0) &&
           (entry[18:16] <= 3'd4) && entry[19] == 1'b0;
  endfunction

  function automatic logic [47:0] make_command(input int target, input int kind, input int address,
                                               input logic [33:0] data);
    return {1'b1, 3'(target), 2'(kind), 8'(address), data};
  endfunction

  // Configuration payload from four commands
  function automatic logic [255:0] make_config(input logic [47:0] command0, input logic [47:0] command1,
                                               input logic [47:0] command2, input logic [47:0] command3);
    logic [255:0] payload;
    payload = '0;
    payload[255:224] = CONFIG_KEY;
    payload[223:176] = command0;
    payload[175:128] = command1;
    payload[127:80] = command2;
    payload[79:32] = command3;
    payload[15:0] = config_crc(payload);
    return payload;
  endfunction

  function automatic logic [15:0] make_header(input bit poison, input int kind, input int slot);
    return {poison, 3'(kind), 4'b0, 8'(slot)};
  endfunction

endpackage
