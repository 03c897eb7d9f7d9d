// Local injection control

module local_injection (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   sched_slot,
  input  logic         sched_running,
  input  logic         sched_draining,
  input  logic         stat_run,
  input  logic         act_rx_we,
  input  logic [6:0]   act_rx_addr,
  input  logic [7:0]   act_slot,
  input  logic         parser_ready,
  input  logic         inj_valid,
  input  logic [255:0] inj_data,
  output logic         inj_ready,
  output logic [7:0]   inj_slot,
  output logic         wr_en,
  output logic [6:0]   wr_addr,
  output logic         wr_valid,
  output logic [271:0] wr_flit,
  output logic         parser_take
);

  logic [7:0]   slot_q;
  logic         wr_en_q;
  logic         wr_valid_q;
  logic [6:0]   wr_addr_q;
  logic [271:0] flit_q;

  logic running_q;
  logic draining_q;
  logic run_request_q;

  logic offer_run;
  logic offer_config;
  logic ready;
  logic transfer;

  // Announce each slot two cycles ahead of its transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 8'd0;
    end else begin
      slot_q <= sched_slot;
    end
  end

  // Copy the schedule state next to the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b1;
      draining_q <= 1'b0;
      run_request_q <= 1'b0;
    end else begin
      running_q <= sched_running;
      draining_q <= sched_draining;
      run_request_q <= stat_run;
    end
  end

  // Offer the slot to the fabric while running, or the parser while stopped
  // Only local registers feed inj_ready, because the top's schedule state arrives too late for the
  // port's output budget. The copies lag the top by a cycle, so the sampled stat_run pin closes
  // injection and the parser in the same cycles as the top's own registers would.
  assign offer_run = act_rx_we & run_request_q & ~draining_q;
  assign offer_config = ~running_q & ~run_request_q & parser_ready;
  assign ready = rst_n & (offer_run | offer_config);
  assign transfer = inj_valid & ready;

  // Load the injection register with the header for this slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      wr_valid_q <= 1'b0;
    end else begin
      wr_en_q <= act_rx_we;
      wr_valid_q <= transfer & act_rx_we;
    end
  end

  always_ff @(posedge clk) begin
    if (act_rx_we) begin
      wr_addr_q <= act_rx_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      flit_q <= {1'b0, 3'd0, 4'd0, act_slot, inj_data};
    end
  end

  assign inj_ready = ready;
  assign inj_slot = slot_q;
  assign wr_en = wr_en_q;
  assign wr_addr = wr_addr_q;
  assign wr_valid = wr_valid_q;
  assign wr_flit = flit_q;
  assign parser_take = transfer & offer_config;

endmodule
