// Slot-table sequencer

module slot_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sched_slot,
  input  logic        sched_act,
  input  logic        cfg_valid,
  input  logic        cfg_kind,
  input  logic [7:0]  cfg_addr,
  input  logic [33:0] cfg_data,
  output logic        act_rx_we,
  output logic [6:0]  act_rx_addr,
  output logic        act_tx_re,
  output logic [6:0]  act_tx_addr,
  output logic [2:0]  act_tx_port,
  output logic [7:0]  act_slot,
  output logic        act_run,
  output logic        table_error,
  output logic [7:0]  offset
);

  logic        table_write;
  logic        register_write;
  logic [7:0]  table_addr;
  logic [33:0] table_data;
  logic        read_run;
  logic [7:0]  read_slot;
  logic [21:0] entry;
  logic        entry_run;
  logic [7:0]  entry_slot;
  logic        entry_good;

  // Let a table write take the macro over the lookahead read
  assign table_write = cfg_valid & ~cfg_kind;
  assign register_write = cfg_valid & cfg_kind & (cfg_addr == 8'd0);
  assign table_addr = table_write ? cfg_addr : sched_slot;

  mem_sp_256x34 u_table (
    .clk   (clk),
    .ce    (table_write | sched_act),
    .we    (table_write),
    .addr  (table_addr),
    .wdata (cfg_data),
    .rdata (table_data)
  );

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_run <= 1'b0;
    end else begin
      read_run <= sched_act & ~table_write;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= sched_slot;
  end

  // Register the raw entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_run <= 1'b0;
    end else begin
      entry_run <= read_run;
    end
  end

  always_ff @(posedge clk) begin
    entry <= table_data[21:0];
    entry_slot <= read_slot;
  end

  // Check both parity bits, the output port and the bypass bit
  // Bit 19 passes parity in a table written for the final drop, so the base must reject it rather
  // than send a buffered entry in its place.
  assign entry_good = ~(^entry[7:0] ^ entry[20]) & ~(^entry[19:8] ^ entry[21]) & (entry[18:16] <= 3'd4)
                      & ~entry[19];

  // Load the actions, suppressed on a bad entry or a stopped schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_rx_we <= 1'b0;
      act_tx_re <= 1'b0;
      act_run <= 1'b0;
      table_error <= 1'b0;
    end else begin
      act_rx_we <= entry_run & entry_good & entry[0];
      act_tx_re <= entry_run & entry_good & entry[8];
      act_run <= entry_run;
      table_error <= entry_run & ~entry_good;
    end
  end

  always_ff @(posedge clk) begin
    act_rx_addr <= entry[7:1];
    act_tx_addr <= entry[15:9];
    act_tx_port <= entry[18:16];
    act_slot <= entry_slot;
  end

  // Hold the wrap-link offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 8'd0;
    end else if (register_write) begin
      offset <= cfg_data[7:0];
    end
  end

endmodule
