// Mesochronous receive FIFO with frame alignment

module rx_fifo #(
  parameter int RX_FIFO_DEPTH = 6
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         wr_valid,
  input  logic         wr_frame,
  input  logic [287:0] wr_word,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_core_n,
  input  logic         start,
  input  logic [7:0]   slot,
  input  logic         run,
  input  logic [7:0]   offset,
  output logic         rd_valid,
  output logic [287:0] rd_word,
  output logic         align_error
);

  localparam int Depth = RX_FIFO_DEPTH;
  localparam int GrayBias = 8 - Depth;

  // Map a pointer and lap to the cyclic Gray code of the write count
  function automatic logic [3:0] count_gray(logic lap, logic [2:0] index);
    logic [3:0] biased;
    biased = 4'(index) + 4'(GrayBias);
    if (lap) begin
      biased = biased + 4'(Depth);
    end
    count_gray = biased ^ (biased >> 1);
  endfunction

  // Find the entry and lap of the word 256 writes later
  function automatic logic [2:0] frame_next_index(logic [2:0] index);
    frame_next_index = '0;
    for (int i = 0; i < Depth; i++) begin
      if (index == 3'(i)) begin
        frame_next_index = 3'((i + 256) % Depth);
      end
    end
  endfunction

  function automatic logic frame_next_flip(logic [2:0] index);
    frame_next_flip = 1'b0;
    for (int i = 0; i < Depth; i++) begin
      if (index == 3'(i)) begin
        frame_next_flip = 1'(((i + 256) / Depth) % 2);
      end
    end
  endfunction

  // Receive clock domain

  logic [2:0]       write_index;
  logic             write_lap;
  logic             write_wrap;
  logic [2:0]       write_index_next;
  logic             write_lap_next;
  logic [3:0]       write_gray;
  logic [Depth-1:0] entry_lap;
  logic [Depth-1:0] entry_valid;
  logic [Depth-1:0] entry_frame;
  logic [287:0]     entry_word [Depth];
  logic [2:0]       frame_index;
  logic             frame_lap;
  logic             frame_toggle;

  assign write_wrap = write_index == 3'(Depth - 1);
  assign write_index_next = write_wrap ? 3'd0 : write_index + 3'd1;
  assign write_lap_next = write_lap ^ write_wrap;

  // Step the write pointer on every receive cycle out of reset
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_index <= 3'd0;
      write_lap <= 1'b0;
      write_gray <= count_gray(1'b0, 3'd0);
    end else begin
      write_index <= write_index_next;
      write_lap <= write_lap_next;
      write_gray <= count_gray(write_lap_next, write_index_next);
    end
  end

  // Write every word, valid or idle; entries have no reset
  always_ff @(posedge rx_clk) begin
    for (int e = 0; e < Depth; e++) begin
      if (rx_rst_n && write_index == 3'(e)) begin
        entry_lap[e] <= write_lap;
        entry_valid[e] <= wr_valid;
        entry_frame[e] <= wr_frame;
        entry_word[e] <= wr_word;
      end
    end
  end

  // Note where each frame word went and flag it by a toggle
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      frame_index <= 3'd0;
      frame_lap <= 1'b0;
      frame_toggle <= 1'b0;
    end else if (wr_frame) begin
      frame_index <= write_index;
      frame_lap <= write_lap;
      frame_toggle <= ~frame_toggle;
    end
  end

  // Core clock domain

  logic       toggle_sync;
  logic       toggle_seen;
  logic       frame_edge;
  logic [3:0] gray_sync;
  logic [3:0] gray_held;
  logic [3:0] held_binary;
  logic [3:0] write_count;
  logic [2:0] capture_index;
  logic       capture_lap;
  logic       capture_pending;
  logic [2:0] capture_wait;
  logic [2:0] next_index;
  logic       next_lap;
  logic       next_known;
  logic [7:0] align_slot;
  logic       align_now;
  logic       aligned;
  logic       locked;
  logic [2:0] read_index;
  logic       read_lap;
  logic       read_wrap;
  logic [3:0] read_count;
  logic [4:0] distance;
  logic       count_error;
  logic       lap_miss;
  logic       lap_error;
  logic       window_error;
  logic       frame_error;
  logic       error_now;
  logic       lap_match;
  logic       read_take;
  logic       read_valid;
  logic       read_frame;
  logic       read_checked;

  // Synchronize the frame toggle and the Gray write count
  sync_2ff u_sync_toggle (
    .clk (core_clk),
    .d   (frame_toggle),
    .q   (toggle_sync)
  );

  for (genvar b = 0; b < 4; b++) begin : g_gray
    sync_2ff u_sync_gray (
      .clk (core_clk),
      .d   (write_gray[b]),
      .q   (gray_sync[b])
    );
  end

  // Hold the Gray count one more cycle so that a receive reset is always
  // seen before the count jump it causes
  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_sync;
    gray_held <= gray_sync;
  end

  assign frame_edge = toggle_sync ^ toggle_seen;

  // Convert the held count back to binary
  for (genvar b = 0; b < 4; b++) begin : g_binary
    assign held_binary[b] = ^gray_held[3:b];
  end

  assign write_count = held_binary - 4'(GrayBias);

  // Capture the frame position, then qualify it after Depth quiet cycles
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !rx_rst_core_n || start) begin
      capture_pending <= 1'b0;
      capture_wait <= 3'd0;
      next_known <= 1'b0;
    end else if (frame_edge) begin
      capture_pending <= 1'b1;
      capture_wait <= 3'd0;
    end else if (capture_pending) begin
      if (capture_wait == 3'(Depth - 1)) begin
        capture_pending <= 1'b0;
        next_known <= 1'b1;
      end else begin
        capture_wait <= capture_wait + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_edge) begin
      capture_index <= frame_index;
      capture_lap <= frame_lap;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_pending && !frame_edge && capture_wait == 3'(Depth - 1)) begin
      next_index <= frame_next_index(capture_index);
      next_lap <= capture_lap ^ frame_next_flip(capture_index);
    end
  end

  // Align two slots ahead so the frame word is read in slot offset
  always_ff @(posedge core_clk) begin
    align_slot <= offset - 8'd2;
  end

  assign align_now = run & next_known & ~aligned & ~locked & (slot == align_slot);

  // Step the read pointer every cycle
  assign read_wrap = read_index == 3'(Depth - 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_index <= 3'd0;
      read_lap <= 1'b0;
    end else if (align_now) begin
      read_index <= next_index;
      read_lap <= next_lap;
    end else begin
      read_index <= read_wrap ? 3'd0 : read_index + 3'd1;
      read_lap <= read_lap ^ read_wrap;
    end
  end

  // Check the synchronized write count against the read count
  assign read_count = read_lap ? 4'(read_index) + 4'(Depth) : 4'(read_index);

  always_comb begin
    distance = 5'(write_count) - 5'(read_count);
    if (distance[4]) begin
      distance = distance + 5'(2 * Depth);
    end
  end

  assign count_error = (distance >= 5'(Depth - 2)) & (distance <= 5'(2 * Depth - 3));

  // Flag an aligned read that found the wrong lap in its entry
  // The lap can change at the read edge when the read is outside the window, so it passes two flops.
  // These also let a receive reset reach the core side before the lap misses that it causes.
  assign lap_miss = aligned & ~lap_match;

  sync_2ff u_sync_lap (
    .clk (core_clk),
    .d   (lap_miss),
    .q   (lap_error)
  );

  assign window_error = aligned & (count_error | lap_error);

  // Expect a frame word in slot offset and in no other slot
  assign frame_error = read_checked & run & (read_frame ^ (slot == offset));

  assign error_now = rx_rst_core_n & (window_error | frame_error);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !rx_rst_core_n || start) begin
      aligned <= 1'b0;
      locked <= 1'b0;
    end else if (error_now) begin
      aligned <= 1'b0;
      locked <= 1'b1;
    end else if (align_now) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      align_error <= 1'b0;
    end else begin
      align_error <= error_now;
    end
  end

  // Take the entry only on its expected lap
  assign lap_match = entry_lap[read_index] == read_lap;
  assign read_take = aligned & ~error_now & lap_match;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_frame <= 1'b0;
      read_checked <= 1'b0;
    end else begin
      read_valid <= read_take & entry_valid[read_index];
      read_frame <= read_take & entry_frame[read_index];
      read_checked <= aligned & ~error_now;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_word <= entry_word[read_index];
  end

  assign rd_valid = read_valid & ~frame_error;

endmodule
