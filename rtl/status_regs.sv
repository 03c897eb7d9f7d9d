// Sticky status flags

module status_regs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stat_clear,
  input  logic [3:0] crc_event,
  input  logic [3:0] align_event,
  input  logic [4:0] ecc_event,
  input  logic [4:0] ecc_fixed_event,
  input  logic [4:0] table_event,
  input  logic       collision_event,
  input  logic       overflow_event,
  input  logic       config_event,
  output logic [3:0] stat_err_crc,
  output logic [3:0] stat_err_align,
  output logic [4:0] stat_err_ecc,
  output logic [4:0] stat_ecc_fixed,
  output logic [4:0] stat_err_table,
  output logic       stat_err_collision,
  output logic       stat_err_overflow,
  output logic       stat_err_config
);

  localparam int Flags = 26;

  logic [Flags-1:0] events;
  logic [Flags-1:0] flags_q;

  assign events = {config_event, overflow_event, collision_event, table_event, ecc_fixed_event,
                   ecc_event, align_event, crc_event};

  // Set on an event, clear on stat_clear unless an event arrives in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else if (stat_clear) begin
      flags_q <= events;
    end else begin
      flags_q <= flags_q | events;
    end
  end

  assign stat_err_crc = flags_q[3:0];
  assign stat_err_align = flags_q[7:4];
  assign stat_err_ecc = flags_q[12:8];
  assign stat_ecc_fixed = flags_q[17:13];
  assign stat_err_table = flags_q[22:18];
  assign stat_err_collision = flags_q[23];
  assign stat_err_overflow = flags_q[24];
  assign stat_err_config = flags_q[25];

endmodule
