// Register group activity

// Counts, for one register group, the clock cycles, the cycles that see any
// bit of the group change, and the cycles that bring a valid word. The state
// is sampled at the edge, so a change counts one edge after its load; over a
// run of thousands of cycles that shift is one cycle at most.
module group_counter #(
  parameter int    Width = 1,
  parameter string Group = "group",
  parameter bit    Qualified = 1'b1
) (
  input logic             clk,
  input logic [Width-1:0] state,
  input logic             valid
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;
  longint unsigned valid_loads = 0;
  logic [Width-1:0] last;
  bit               started = 1'b0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (started && state != last) begin
      loads <= loads + 1;
    end
    if (valid) begin
      valid_loads <= valid_loads + 1;
    end
    last <= state;
    started <= 1'b1;
  end

  // Name the port instance, two scopes above this counter, without the bench's top
  function automatic string owner();
    string path;
    int    cut;
    int    dots;
    path = $sformatf("%m");
    dots = 0;
    cut = path.len();
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 3) begin
          cut = i;
          break;
        end
      end
    end
    path = path.substr(0, cut - 1);
    if (path.len() > 10 && path.substr(0, 9) == "router_tb.") begin
      path = path.substr(10, path.len() - 1);
    end
    return path;
  endfunction

  final begin
    if (Qualified) begin
      $display("ACTIVITY %s %s cycles=%0d loads=%0d valid=%0d", owner(), Group, cycles, loads, valid_loads);
    end else begin
      $display("ACTIVITY %s %s cycles=%0d loads=%0d valid=-", owner(), Group, cycles, loads);
    end
  end

endmodule

// Link port groups
module link_port_activity (
  input logic           core_clk,
  input logic           rx_clk,
  input logic [289:0]   pin_state,
  input logic           pin_valid,
  input logic [1745:0]  entry_state,
  input logic           entry_valid,
  input logic [291:0]   read_state,
  input logic           read_valid,
  input logic [609:0]   write_state,
  input logic           write_valid,
  input logic [127:0]   written_state,
  input logic           written_valid,
  input logic [76:0]    sequencer_state,
  input logic           sequencer_valid,
  input logic [859:0]   crossbar_state,
  input logic           crossbar_valid,
  input logic [3:0]     status_state
);

  group_counter #(.Width(290), .Group("pin_register")) u_pin_register (
    .clk (rx_clk), .state (pin_state), .valid (pin_valid));
  group_counter #(.Width(1746), .Group("fifo_entries")) u_fifo_entries (
    .clk (rx_clk), .state (entry_state), .valid (entry_valid));
  group_counter #(.Width(292), .Group("fifo_read")) u_fifo_read (
    .clk (core_clk), .state (read_state), .valid (read_valid));
  group_counter #(.Width(610), .Group("buffer_write")) u_buffer_write (
    .clk (core_clk), .state (write_state), .valid (write_valid));
  group_counter #(.Width(128), .Group("written_vector")) u_written_vector (
    .clk (core_clk), .state (written_state), .valid (written_valid));
  group_counter #(.Width(77), .Group("configuration")) u_configuration (
    .clk (core_clk), .state (sequencer_state), .valid (sequencer_valid));
  group_counter #(.Width(860), .Group("crossbar_transmit")) u_crossbar_transmit (
    .clk (core_clk), .state (crossbar_state), .valid (crossbar_valid));
  group_counter #(.Width(4), .Group("status"), .Qualified(1'b0)) u_status (
    .clk (core_clk), .state (status_state), .valid (1'b0));

endmodule

// Local port groups
module local_port_activity (
  input logic           core_clk,
  input logic [280:0]   injection_state,
  input logic           injection_valid,
  input logic [328:0]   write_state,
  input logic           write_valid,
  input logic [127:0]   written_state,
  input logic           written_valid,
  input logic [67:0]    sequencer_state,
  input logic           sequencer_valid,
  input logic [51:0]    parser_state,
  input logic           parser_valid,
  input logic [292:0]   crossbar_state,
  input logic           crossbar_valid,
  input logic [326:0]   ejection_write_state,
  input logic           ejection_write_valid,
  input logic [515:0]   ejection_output_state,
  input logic           ejection_output_valid,
  input logic [6:0]     status_state,
  input logic [37:0]    other_state
);

  group_counter #(.Width(281), .Group("injection_register")) u_injection_register (
    .clk (core_clk), .state (injection_state), .valid (injection_valid));
  group_counter #(.Width(329), .Group("buffer_write")) u_buffer_write (
    .clk (core_clk), .state (write_state), .valid (write_valid));
  group_counter #(.Width(128), .Group("written_vector")) u_written_vector (
    .clk (core_clk), .state (written_state), .valid (written_valid));
  group_counter #(.Width(68), .Group("configuration")) u_configuration (
    .clk (core_clk), .state (sequencer_state), .valid (sequencer_valid));
  group_counter #(.Width(52), .Group("parser")) u_parser (
    .clk (core_clk), .state (parser_state), .valid (parser_valid));
  group_counter #(.Width(293), .Group("crossbar_register")) u_crossbar_register (
    .clk (core_clk), .state (crossbar_state), .valid (crossbar_valid));
  group_counter #(.Width(327), .Group("ejection_write")) u_ejection_write (
    .clk (core_clk), .state (ejection_write_state), .valid (ejection_write_valid));
  group_counter #(.Width(516), .Group("ejection_output")) u_ejection_output (
    .clk (core_clk), .state (ejection_output_state), .valid (ejection_output_valid));
  group_counter #(.Width(7), .Group("status"), .Qualified(1'b0)) u_status (
    .clk (core_clk), .state (status_state), .valid (1'b0));
  group_counter #(.Width(38), .Group("other"), .Qualified(1'b0)) u_other (
    .clk (core_clk), .state (other_state), .valid (1'b0));

endmodule

// Top-level groups
module router_activity (
  input logic           core_clk,
  input logic [1364:0]  crossbar_state,
  input logic           crossbar_valid,
  input logic [35:0]    counter_state,
  input logic           counter_valid,
  input logic [48:0]    table_write_state,
  input logic           table_write_valid,
  input logic [26:0]    status_state
);

  group_counter #(.Width(1365), .Group("crossbar_output")) u_crossbar_output (
    .clk (core_clk), .state (crossbar_state), .valid (crossbar_valid));
  group_counter #(.Width(36), .Group("slot_counter")) u_slot_counter (
    .clk (core_clk), .state (counter_state), .valid (counter_valid));
  group_counter #(.Width(49), .Group("table_write")) u_table_write (
    .clk (core_clk), .state (table_write_state), .valid (table_write_valid));
  group_counter #(.Width(27), .Group("status"), .Qualified(1'b0)) u_status (
    .clk (core_clk), .state (status_state), .valid (1'b0));

endmodule

// Bind the counters into each level
// The entry valid counts the writes at this edge (write pointer and pin valid bit); every other
// valid is the group's own valid register as loaded at the previous edge.
bind link_port link_port_activity u_group_activity (
  .core_clk        (core_clk),
  .rx_clk          (rx_clk),
  .pin_state       ({u_receive.pin_valid, u_receive.pin_frame, u_receive.pin_word}),
  .pin_valid       (u_receive.pin_valid),
  .entry_state     ({u_receive.u_fifo.entry_lap, u_receive.u_fifo.entry_valid,
                     u_receive.u_fifo.entry_frame,
                     u_receive.u_fifo.entry_word[0], u_receive.u_fifo.entry_word[1],
                     u_receive.u_fifo.entry_word[2], u_receive.u_fifo.entry_word[3],
                     u_receive.u_fifo.entry_word[4], u_receive.u_fifo.entry_word[5]}),
  .entry_valid     (u_receive.u_fifo.rx_rst_n & u_receive.u_fifo.wr_valid),
  .read_state      ({u_receive.u_fifo.rd_word, u_receive.u_fifo.read_valid,
                     u_receive.u_fifo.read_frame, u_receive.u_fifo.read_checked,
                     u_receive.crc_error}),
  .read_valid      (u_receive.u_fifo.rd_valid),
  .write_state     ({u_receive.buf_wr_en, u_receive.buf_wr_addr, u_receive.buf_wr_valid,
                     u_receive.buf_wr_flit, u_buffer.write_en, u_buffer.write_valid,
                     u_buffer.write_addr,
                     u_buffer.write_code[0], u_buffer.write_code[1], u_buffer.write_code[2],
                     u_buffer.write_code[3], u_buffer.write_code[4]}),
  .write_valid     (u_receive.buf_wr_valid),
  .written_state   (u_buffer.written),
  .written_valid   (u_buffer.write_en & u_buffer.write_valid),
  .sequencer_state ({u_sequencer.read_run, u_sequencer.read_slot, u_sequencer.entry,
                     u_sequencer.entry_run, u_sequencer.entry_slot, u_sequencer.act_rx_we,
                     u_sequencer.act_tx_re, u_sequencer.act_bypass, u_sequencer.act_run,
                     u_sequencer.act_rx_addr, u_sequencer.act_tx_addr, u_sequencer.act_tx_port,
                     u_sequencer.act_slot, u_sequencer.offset}),
  .sequencer_valid (u_sequencer.entry_run),
  .crossbar_state  ({u_buffer.read_hit, u_buffer.read_route, u_buffer.read_bypass,
                     u_buffer.read_port, u_buffer.xb_valid, u_buffer.xb_route,
                     u_buffer.xb_word_fixed, u_buffer.xb_word_uncorr, u_buffer.xb_flit,
                     u_buffer.xb_port, u_transmit.in_valid, u_transmit.in_flit,
                     u_transmit.pin_valid, u_transmit.tx_word, u_transmit.frame_delay}),
  .crossbar_valid  (u_buffer.xb_valid | u_transmit.in_valid),
  .status_state    ({stat_ecc_error, stat_ecc_fixed, u_receive.u_fifo.align_error,
                     u_sequencer.table_error})
);

bind local_port local_port_activity u_group_activity (
  .core_clk              (core_clk),
  .injection_state       ({u_injection.wr_en_q, u_injection.wr_valid_q, u_injection.wr_addr_q,
                           u_injection.flit_q}),
  .injection_valid       (u_injection.wr_valid_q),
  .write_state           ({u_buffer.write_en, u_buffer.write_valid, u_buffer.write_addr,
                           u_buffer.write_code[0], u_buffer.write_code[1],
                           u_buffer.write_code[2], u_buffer.write_code[3],
                           u_buffer.write_code[4]}),
  .write_valid           (u_buffer.write_valid),
  .written_state         (u_buffer.written),
  .written_valid         (u_buffer.write_en & u_buffer.write_valid),
  .sequencer_state       ({u_sequencer.read_run, u_sequencer.read_slot, u_sequencer.entry,
                           u_sequencer.entry_run, u_sequencer.entry_slot,
                           u_sequencer.act_rx_we, u_sequencer.act_tx_re,
                           u_sequencer.act_bypass, u_sequencer.act_rx_addr,
                           u_sequencer.act_tx_addr, u_sequencer.act_tx_port,
                           u_sequencer.act_slot}),
  .sequencer_valid       (u_sequencer.entry_run),
  .parser_state          ({u_parser.ready_q, u_parser.check_q, u_parser.send_q,
                           u_parser.index_q, u_parser.out_valid_q, u_parser.out_target_q,
                           u_parser.out_kind_q, u_parser.out_addr_q, u_parser.out_data_q}),
  .parser_valid          (u_parser.out_valid_q),
  .crossbar_state        ({u_buffer.read_hit, u_buffer.read_route, u_buffer.read_bypass,
                           u_buffer.read_port, u_buffer.xb_valid, u_buffer.xb_route,
                           u_buffer.xb_word_fixed, u_buffer.xb_word_uncorr,
                           u_buffer.xb_flit, u_buffer.xb_port}),
  .crossbar_valid        (u_buffer.xb_valid),
  .ejection_write_state  ({u_ejection.write_q, u_ejection.write_address_q,
                           u_ejection.write_word_q}),
  .ejection_write_valid  (u_ejection.write_q),
  .ejection_output_state ({u_ejection.head_valid_q, u_ejection.head_q,
                           u_ejection.skid_valid_q, u_ejection.skid_q}),
  .ejection_output_valid (u_ejection.inflight_q),
  .status_state          ({stat_ecc_error, stat_ecc_fixed, u_ejection.overflow_q,
                           u_ejection.ecc_error_q, u_ejection.ecc_fixed_q,
                           u_sequencer.table_error, u_parser.error_q}),
  .other_state           ({u_injection.slot_q, u_injection.running_q, u_injection.draining_q,
                           u_injection.run_request_q, u_ejection.held_q,
                           u_ejection.write_pointer_q, u_ejection.read_pointer_q,
                           u_ejection.stored_q, u_ejection.inflight_q})
);

bind router router_activity u_group_activity (
  .core_clk          (core_clk),
  .crossbar_state    ({u_crossbar.flit_q, u_crossbar.valid_q}),
  .crossbar_valid    (u_crossbar.valid_q != 5'd0),
  .counter_state     ({u_slot_counter.run_q, u_slot_counter.armed_q, u_slot_counter.active_q,
                       u_slot_counter.flush_q, u_slot_counter.flush_count_q,
                       u_slot_counter.slot_q, u_slot_counter.drain_frames_q,
                       u_slot_counter.frames_left_q, u_slot_counter.draining_q,
                       u_slot_counter.start_q, u_slot_counter.running_q,
                       u_slot_counter.busy_q}),
  .counter_valid     (u_slot_counter.active_q),
  .table_write_state ({u_table_write.valid_q, u_table_write.kind_q, u_table_write.addr_q,
                       u_table_write.data_q, u_table_write.drain_q}),
  .table_write_valid ((u_table_write.valid_q != 5'd0) | u_table_write.drain_q),
  .status_state      ({u_status.flags_q, u_crossbar.collision_q})
);
