// Table and register write distribution

module table_write_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  in_target,
  input  logic        in_kind,
  input  logic [7:0]  in_addr,
  input  logic [33:0] in_data,
  input  logic        in_pending,
  output logic [4:0]  port_valid,
  output logic        port_kind,
  output logic [7:0]  port_addr,
  output logic [33:0] port_data,
  output logic        drain_write,
  output logic [7:0]  drain_data,
  output logic        busy
);

  logic [4:0]  valid_q;
  logic        kind_q;
  logic [7:0]  addr_q;
  logic [33:0] data_q;
  logic        drain_q;

  logic        top_register;

  // Register the command and decode its target
  assign top_register = in_valid & (in_target == 3'd5) & in_kind & (in_addr == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      drain_q <= 1'b0;
    end else begin
      for (int p = 0; p < 5; p++) begin
        valid_q[p] <= in_valid & (in_target == 3'(p));
      end
      drain_q <= top_register;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      kind_q <= in_kind;
      addr_q <= in_addr;
      data_q <= in_data;
    end
  end

  // Report a write in flight until the ports have applied it
  assign busy = in_pending | in_valid | (valid_q != 5'd0) | drain_q;

  assign port_valid = valid_q;
  assign port_kind = kind_q;
  assign port_addr = addr_q;
  assign port_data = data_q;
  assign drain_write = drain_q;
  assign drain_data = data_q[7:0];

endmodule
