// Held register checks of the gated revision

// Two kinds of check per group: a held word, where it is used, matches an ungated shadow, and a
// hold: outside scan shift, an edge at which the group's enable was low leaves the group unchanged.
// A hold check samples the enable and the word just before each edge, in one process of the
// group's clock, and compares the word before the next edge with the word before the last. The
// word before an edge is what the last edge left, so no other process's order at an edge matters.

package held_check_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // Write flit shadows of the link receive checkers with their valid bits, by link port, and the
  // time of their last edge
  logic [272:0] flit_before [string];
  logic [272:0] flit_after [string];
  longint       flit_time [string];

  // Give the shadow that holds just before this edge, whichever checker runs first at the edge
  function automatic logic [272:0] write_flit(input string port);
    return flit_time[port] == $time ? flit_before[port] : flit_after[port];
  endfunction

  // Name the port that holds a checker two levels down
  function automatic string port_of(input string path);
    int dots;
    dots = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path.getc(i) == ".") begin
        dots++;
        if (dots == 2) return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

endpackage

// Receive FIFO: entry words and the read word
module held_check_fifo #(
  parameter int Depth = 6
) (
  input logic         rx_clk,
  input logic         rx_rst_n,
  input logic         scan_en,
  input logic [2:0]   write_index,
  input logic         wr_valid,
  input logic [287:0] wr_word,
  input logic [Depth-1:0][287:0] entry_word,
  input logic         core_clk,
  input logic [2:0]   read_index,
  input logic         read_load,
  input logic         read_valid,
  input logic         rd_valid,
  input logic [287:0] rd_word
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [287:0]    entry_shadow [Depth];
  logic [Depth-1:0] entry_shadow_valid;
  logic [287:0]    read_shadow;
  logic            read_shadow_valid;
  longint unsigned entry_checks;
  longint unsigned entry_traffic;
  longint unsigned read_checks;
  longint unsigned read_traffic;
  logic [287:0]    entry_last [Depth];
  logic [Depth-1:0] entry_closed = '0;
  logic [287:0]    read_last;
  logic            read_closed = 1'b0;
  longint unsigned entry_holds;
  longint unsigned read_holds;

  // Write every word, valid or idle, as the final drop did
  always @(posedge rx_clk) begin
    for (int e = 0; e < Depth; e++) begin
      if (rx_rst_n && write_index == 3'(e)) begin
        entry_shadow[e] <= wr_word;
        entry_shadow_valid[e] <= wr_valid;
      end
    end
  end

  // Hold each entry over a write to another entry or an idle word
  always @(posedge rx_clk) begin
    for (int e = 0; e < Depth; e++) begin
      if (entry_closed[e]) begin
        entry_holds++;
        if (entry_word[e] !== entry_last[e]) begin
          $error("%m: entry %0d changed from %h to %h at an edge with its enable low", e, entry_last[e],
                 entry_word[e]);
        end
      end
      entry_last[e] = entry_word[e];
      entry_closed[e] = !scan_en && !(rx_rst_n && wr_valid && write_index == 3'(e));
    end
  end

  // Hold the read word without read_load
  always @(posedge core_clk) begin
    if (read_closed) begin
      read_holds++;
      if (rd_word !== read_last) begin
        $error("%m: rd_word changed from %h to %h at an edge with read_load low", read_last, rd_word);
      end
    end
    read_last = rd_word;
    read_closed = !scan_en && !read_load;
  end

  always @(posedge core_clk) begin
    read_shadow <= entry_word[read_index];
    read_shadow_valid <= read_load;

    // Compare an entry as the read takes it, which must find a valid word last written there
    if (read_load) begin
      entry_checks++;
      if (!entry_shadow_valid[read_index] || entry_word[read_index] !== entry_shadow[read_index]) begin
        $error("%m: entry %0d read as valid holds %h, last written %h, valid %b", read_index,
               entry_word[read_index], entry_shadow[read_index], entry_shadow_valid[read_index]);
      end
    end

    // Compare the read word while the CRC check uses it
    if (read_valid) begin
      entry_traffic++;
      read_checks++;
      if (!read_shadow_valid || rd_word !== read_shadow) begin
        $error("%m: rd_word with read_valid holds %h, the ungated register %h, loaded valid %b", rd_word,
               read_shadow, read_shadow_valid);
      end
    end
    if (read_load) read_traffic++;
  end

  final begin
    $display("HELD %m entry_word: %0d checks, %0d valid reads, %0d holds", entry_checks, entry_traffic,
             entry_holds);
    $display("HELD %m rd_word: %0d checks, %0d valid loads, %0d holds", read_checks, read_traffic, read_holds);
    if (entry_traffic != 0 && entry_checks == 0) $error("%m: valid reads but no entry word checked");
    if (read_traffic != 0 && read_checks == 0) $error("%m: valid loads but no read word checked");
  end

endmodule

// Link receive: the CRC check register
module held_check_receive (
  input logic         core_clk,
  input logic         scan_en,
  input logic         read_valid,
  input logic [287:0] read_word,
  input logic         crc_bad,
  input logic         buf_wr_valid,
  input logic [271:0] buf_wr_flit
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [271:0]    flit_shadow;
  logic            flit_shadow_valid;
  logic [271:0]    flit_next;
  longint unsigned flit_checks;
  longint unsigned flit_traffic;
  logic [271:0]    flit_last;
  logic            flit_closed = 1'b0;
  longint unsigned flit_holds;
  string           port;

  initial begin
    port = held_check_pkg::port_of($sformatf("%m"));
    held_check_pkg::flit_before[port] = '0;
    held_check_pkg::flit_after[port] = '0;
    held_check_pkg::flit_time[port] = -1;
  end

  // Load every cycle, as the final drop did, and publish the shadow for the bypass check
  always @(posedge core_clk) begin
    flit_next = {read_word[271] | crc_bad, read_word[270:0]};
    held_check_pkg::flit_before[port] = {flit_shadow_valid, flit_shadow};
    held_check_pkg::flit_after[port] = {read_valid, flit_next};
    held_check_pkg::flit_time[port] = $time;
    flit_shadow <= flit_next;
    flit_shadow_valid <= read_valid;

    // Compare while the buffer's encoders and the bypass take it
    if (buf_wr_valid) begin
      flit_checks++;
      if (!flit_shadow_valid || buf_wr_flit !== flit_shadow) begin
        $error("%m: buf_wr_flit with buf_wr_valid holds %h, the ungated register %h, loaded valid %b",
               buf_wr_flit, flit_shadow, flit_shadow_valid);
      end
    end
    if (read_valid) flit_traffic++;
  end

  // Hold the write flit without read_valid, the FIFO's rd_valid
  always @(posedge core_clk) begin
    if (flit_closed) begin
      flit_holds++;
      if (buf_wr_flit !== flit_last) begin
        $error("%m: buf_wr_flit changed from %h to %h at an edge with read_valid low", flit_last, buf_wr_flit);
      end
    end
    flit_last = buf_wr_flit;
    flit_closed = !scan_en && !read_valid;
  end

  final begin
    $display("HELD %m buf_wr_flit: %0d checks, %0d valid loads, %0d holds", flit_checks, flit_traffic,
             flit_holds);
    if (flit_traffic != 0 && flit_checks == 0) $error("%m: valid loads but no write flit checked");
  end

endmodule

// Flit buffer: the write code and the bypass
module held_check_buffer (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         wr_en,
  input logic         wr_valid,
  input logic [63:0]  encoded [5],
  input logic [4:0][63:0] write_code,
  input logic         write_en,
  input logic         write_valid,
  input logic         read_bypass,
  input logic [271:0] xb_flit,
  input logic         xb_valid
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0]     code_shadow [5];
  logic            code_shadow_valid;
  logic            bypass_seen;
  logic [272:0]    bypass_shadow;
  longint unsigned code_checks;
  longint unsigned code_traffic;
  longint unsigned bypass_checks;
  longint unsigned bypass_traffic;
  logic [4:0][63:0] code_last;
  logic            code_closed = 1'b0;
  longint unsigned code_holds;
  string           name;
  string           port;
  bit              linked;
  longint          last_edge;

  initial begin
    name = $sformatf("%m");
    port = held_check_pkg::port_of(name);
  end

  always @(posedge clk) begin
    code_shadow <= encoded;
    code_shadow_valid <= wr_valid;
    bypass_seen <= read_bypass;

    // Compare the code as the memories write it
    if (write_en && write_valid) begin
      code_checks++;
      if (!code_shadow_valid) $error("%m: write_code written, but its last load was not a valid flit");
      for (int w = 0; w < 5; w++) begin
        if (write_code[w] !== code_shadow[w]) begin
          $error("%s: write_code word %0d written as %h, the ungated register %h", name, w, write_code[w],
                 code_shadow[w]);
        end
      end
    end
    if (rst_n && wr_en && wr_valid) code_traffic++;

    // Compare a link port's bypassed word once the crossbar input register marks it valid
    // The local port's bypass takes the injection register, which is not held.
    linked = held_check_pkg::flit_time.exists(port);
    if (linked && bypass_seen && xb_valid) begin
      bypass_checks++;
      if (bypass_shadow !== {1'b1, xb_flit}) begin
        $error("%m: bypassed word %h marked valid, the ungated CRC check register held %h, loaded valid %b",
               xb_flit, bypass_shadow[271:0], bypass_shadow[272]);
      end
    end
    if (linked && read_bypass) begin
      if (held_check_pkg::flit_time[port] != $time && held_check_pkg::flit_time[port] != last_edge) begin
        $error("%m: the link receive checker last ran at %0t, not at this edge or the one before",
               held_check_pkg::flit_time[port]);
      end
      bypass_shadow <= held_check_pkg::write_flit(port);
    end
    if (linked && read_bypass && wr_valid) bypass_traffic++;
    last_edge = $time;
  end

  // Hold the write code without wr_valid
  always @(posedge clk) begin
    if (code_closed) begin
      code_holds++;
      if (write_code !== code_last) begin
        $error("%m: write_code changed from %h to %h at an edge with wr_valid low", code_last, write_code);
      end
    end
    code_last = write_code;
    code_closed = !scan_en && !wr_valid;
  end

  final begin
    $display("HELD %m write_code: %0d checks, %0d valid writes, %0d holds", code_checks, code_traffic,
             code_holds);
    if (code_traffic != 0 && code_checks == 0) $error("%m: valid writes but no write code checked");
    if (held_check_pkg::flit_time.exists(port)) begin
      $display("HELD %m bypass: %0d checks, %0d valid bypass selects", bypass_checks, bypass_traffic);
      if (bypass_traffic != 0 && bypass_checks == 0) $error("%m: valid bypass selects but no bypass checked");
    end
  end

endmodule

bind rx_fifo held_check_fifo #(
  .Depth (RX_FIFO_DEPTH)
) u_held_check (
  .rx_clk      (rx_clk),
  .rx_rst_n    (rx_rst_n),
  .scan_en     (scan_en),
  .write_index (write_index),
  .wr_valid    (wr_valid),
  .wr_word     (wr_word),
  .entry_word  (entry_word),
  .core_clk    (core_clk),
  .read_index  (read_index),
  .read_load   (read_load),
  .read_valid  (read_valid),
  .rd_valid    (rd_valid),
  .rd_word     (rd_word)
);

bind link_receive held_check_receive u_held_check (
  .core_clk     (core_clk),
  .scan_en      (scan_en),
  .read_valid   (read_valid),
  .read_word    (read_word),
  .crc_bad      (crc_bad),
  .buf_wr_valid (buf_wr_valid),
  .buf_wr_flit  (buf_wr_flit)
);

bind flit_buffer held_check_buffer u_held_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .wr_en       (wr_en),
  .wr_valid    (wr_valid),
  .encoded     (encoded),
  .write_code  (write_code),
  .write_en    (write_en),
  .write_valid (write_valid),
  .read_bypass (read_bypass),
  .xb_flit     (xb_flit),
  .xb_valid    (xb_valid)
);
