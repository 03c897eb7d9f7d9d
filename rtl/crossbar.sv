// Five-port flit crossbar

module crossbar (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0][271:0]  in_flit,
  input  logic [4:0]         in_valid,
  input  logic [4:0]         in_route,
  input  logic [4:0][2:0]    in_port,
  input  logic [4:0]         in_uncorr,
  output logic [4:0][271:0]  out_flit,
  output logic [4:0]         out_valid,
  output logic               collision
);

  logic [4:0][4:0] request;
  logic [4:0][4:0] grant;
  logic [4:0]      contended;
  logic [4:0][271:0] selected;
  logic [4:0]      selected_valid;
  logic [4:0]      selected_poison;

  logic [4:0][271:0] flit_q;
  logic [4:0]        valid_q;
  logic              collision_q;

  // Decode each input's route into a request per output
  always_comb begin
    for (int o = 0; o < 5; o++) begin
      for (int i = 0; i < 5; i++) begin
        request[o][i] = in_route[i] & (in_port[i] == 3'(o));
      end
    end
  end

  // Grant the lowest numbered requester and flag any other
  always_comb begin
    for (int o = 0; o < 5; o++) begin
      grant[o] = request[o] & (~request[o] + 5'd1);
      contended[o] = (request[o] & ~grant[o]) != 5'd0;
    end
  end

  // Select the granted flit and merge its uncorrectable flag into the poison bit
  always_comb begin
    for (int o = 0; o < 5; o++) begin
      selected[o] = '0;
      selected_valid[o] = 1'b0;
      selected_poison[o] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        selected[o] = selected[o] | ({272{grant[o][i]}} & in_flit[i]);
        selected_valid[o] = selected_valid[o] | (grant[o][i] & in_valid[i]);
        selected_poison[o] = selected_poison[o] | (grant[o][i] & in_uncorr[i]);
      end
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    for (int o = 0; o < 5; o++) begin
      if (request[o] != 5'd0) begin
        flit_q[o] <= {selected[o][271] | selected_poison[o], selected[o][270:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      collision_q <= 1'b0;
    end else begin
      valid_q <= selected_valid;
      collision_q <= contended != 5'd0;
    end
  end

  assign out_flit = flit_q;
  assign out_valid = valid_q;
  assign collision = collision_q;

endmodule
