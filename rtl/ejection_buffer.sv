// Ejection buffer

module ejection_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] in_flit,
  input  logic         in_valid,
  input  logic         ej_ready,
  output logic         ej_valid,
  output logic [255:0] ej_data,
  output logic         ej_poison,
  output logic         overflow,
  output logic         ecc_error,
  output logic         ecc_fixed
);

  localparam logic [6:0] Capacity = 7'd64;

  logic [6:0]  held_q;
  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  stored_q;
  logic        write_q;
  logic [5:0]  write_address_q;
  logic [4:0][63:0] write_word_q;
  logic        inflight_q;
  logic        head_valid_q;
  logic [256:0] head_q;
  logic        skid_valid_q;
  logic [256:0] skid_q;
  logic        overflow_q;
  logic        ecc_error_q;
  logic        ecc_fixed_q;

  logic        pop;
  logic        accept;
  logic        issue;
  logic [1:0]  queued;
  logic [284:0] padded;
  logic [4:0][63:0] encoded;
  logic [4:0][63:0] read_word;
  logic [4:0][56:0] decoded;
  logic [4:0]  corrected;
  logic [4:0]  uncorrectable;
  logic [284:0] read_flit;
  logic [256:0] arrival;

  // Count the held flits and accept while there is room
  assign pop = head_valid_q & ej_ready;
  assign accept = in_valid & ((held_q != Capacity) | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 7'd0;
    end else if (accept && !pop) begin
      held_q <= held_q + 7'd1;
    end else if (pop && !accept) begin
      held_q <= held_q - 7'd1;
    end
  end

  // Encode the accepted flit into five code words
  assign padded = {13'd0, in_flit};

  for (genvar w = 0; w < 5; w++) begin : g_encode
    secded_encode u_encode (
      .data (padded[57 * w +: 57]),
      .code (encoded[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_pointer_q <= 6'd0;
    end else begin
      write_q <= accept;
      if (accept) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_address_q <= write_pointer_q;
      write_word_q <= encoded;
    end
  end

  // Issue a head read whenever the two output registers can take its data
  assign queued = {1'b0, head_valid_q} + {1'b0, skid_valid_q} + {1'b0, inflight_q};
  assign issue = (stored_q != 7'd0) & ((queued - {1'b0, pop}) <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= 7'd0;
      read_pointer_q <= 6'd0;
      inflight_q <= 1'b0;
    end else begin
      if (write_q && !issue) begin
        stored_q <= stored_q + 7'd1;
      end else if (issue && !write_q) begin
        stored_q <= stored_q - 7'd1;
      end
      if (issue) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      inflight_q <= issue;
    end
  end

  // Store and read the code words
  for (genvar w = 0; w < 5; w++) begin : g_word
    mem_tp_64x64 u_mem (
      .clk     (clk),
      .wr_en   (write_q),
      .wr_addr (write_address_q),
      .wr_data (write_word_q[w]),
      .rd_en   (stored_q != 7'd0),
      .rd_addr (read_pointer_q),
      .rd_data (read_word[w])
    );

    secded_decode u_decode (
      .code          (read_word[w]),
      .data          (decoded[w]),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w])
    );

    assign read_flit[57 * w +: 57] = decoded[w];
  end

  assign arrival = {read_flit[271] | (uncorrectable != 5'd0), read_flit[255:0]};

  // Move data through the head and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      if (pop) begin
        head_valid_q <= 1'b1;
        skid_valid_q <= inflight_q;
      end
    end else if (head_valid_q && !pop) begin
      skid_valid_q <= inflight_q;
    end else begin
      head_valid_q <= inflight_q;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid_q) begin
      if (pop) begin
        head_q <= skid_q;
      end
    end else if (!head_valid_q || pop) begin
      if (inflight_q) begin
        head_q <= arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inflight_q && ((skid_valid_q && pop) || (!skid_valid_q && head_valid_q && !pop))) begin
      skid_q <= arrival;
    end
  end

  // Report drops and code errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
      ecc_error_q <= 1'b0;
      ecc_fixed_q <= 1'b0;
    end else begin
      overflow_q <= in_valid & ~accept;
      ecc_error_q <= inflight_q & (uncorrectable != 5'd0);
      ecc_fixed_q <= inflight_q & (corrected != 5'd0);
    end
  end

  assign ej_valid = head_valid_q;
  assign ej_data = head_q[255:0];
  assign ej_poison = head_q[256];
  assign overflow = overflow_q;
  assign ecc_error = ecc_error_q;
  assign ecc_fixed = ecc_fixed_q;

endmodule
