// Local port

module local_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [7:0]   sched_slot,
  input  logic         sched_act,
  input  logic         sched_start,
  input  logic         sched_running,
  input  logic         sched_draining,
  input  logic         stat_run,
  output logic [271:0] xb_out_flit,
  output logic         xb_out_valid,
  output logic         xb_out_route,
  output logic [2:0]   xb_out_port,
  output logic         xb_out_uncorr,
  input  logic [271:0] xb_in_flit,
  input  logic         xb_in_valid,
  input  logic         cfg_valid,
  input  logic         cfg_kind,
  input  logic [7:0]   cfg_addr,
  input  logic [33:0]  cfg_data,
  output logic         cfg_out_valid,
  output logic [2:0]   cfg_out_target,
  output logic         cfg_out_kind,
  output logic [7:0]   cfg_out_addr,
  output logic [33:0]  cfg_out_data,
  output logic         cfg_out_busy,
  input  logic         inj_valid,
  output logic         inj_ready,
  output logic [7:0]   inj_slot,
  input  logic [255:0] inj_data,
  output logic         ej_valid,
  input  logic         ej_ready,
  output logic [255:0] ej_data,
  output logic         ej_poison,
  output logic         stat_ecc_error,
  output logic         stat_ecc_fixed,
  output logic         stat_table_error,
  output logic         stat_config_error,
  output logic         stat_overflow_error,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [0:0]   scan_in,
  output logic [0:0]   scan_out
);

  logic         act_rx_we;
  logic [6:0]   act_rx_addr;
  logic         act_tx_re;
  logic [6:0]   act_tx_addr;
  logic [2:0]   act_tx_port;
  logic [7:0]   act_slot;
  logic         table_error;

  logic         wr_en;
  logic [6:0]   wr_addr;
  logic         wr_valid;
  logic [271:0] wr_flit;
  logic         buffer_fixed;

  logic         parser_ready;
  logic         parser_take;

  logic         ejection_valid;
  logic         ejection_error;
  logic         ejection_fixed;

  // Read the slot table
  slot_sequencer u_sequencer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .sched_slot  (sched_slot),
    .sched_act   (sched_act),
    .cfg_valid   (cfg_valid),
    .cfg_kind    (cfg_kind),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .act_rx_we   (act_rx_we),
    .act_rx_addr (act_rx_addr),
    .act_tx_re   (act_tx_re),
    .act_tx_addr (act_tx_addr),
    .act_tx_port (act_tx_port),
    .act_slot    (act_slot),
    .act_run     (),
    .table_error (table_error),
    .offset      ()
  );

  // Take flits from the fabric
  local_injection u_injection (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .sched_slot     (sched_slot),
    .sched_running  (sched_running),
    .sched_draining (sched_draining),
    .stat_run       (stat_run),
    .act_rx_we      (act_rx_we),
    .act_rx_addr    (act_rx_addr),
    .act_slot       (act_slot),
    .parser_ready   (parser_ready),
    .inj_valid      (inj_valid),
    .inj_data       (inj_data),
    .inj_ready      (inj_ready),
    .inj_slot       (inj_slot),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_valid       (wr_valid),
    .wr_flit        (wr_flit),
    .parser_take    (parser_take)
  );

  // Parse configuration packets while stopped
  config_parser u_parser (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .take         (parser_take),
    .payload      (wr_flit[255:0]),
    .ready        (parser_ready),
    .busy         (cfg_out_busy),
    .out_valid    (cfg_out_valid),
    .out_target   (cfg_out_target),
    .out_kind     (cfg_out_kind),
    .out_addr     (cfg_out_addr),
    .out_data     (cfg_out_data),
    .config_error (stat_config_error)
  );

  // Buffer the injected flits for the crossbar
  flit_buffer u_buffer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (sched_start),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_valid  (wr_valid),
    .wr_flit   (wr_flit),
    .rd_en     (act_tx_re),
    .rd_addr   (act_tx_addr),
    .rd_port   (act_tx_port),
    .xb_flit   (xb_out_flit),
    .xb_valid  (xb_out_valid),
    .xb_route  (xb_out_route),
    .xb_port   (xb_out_port),
    .xb_uncorr (xb_out_uncorr),
    .ecc_fixed (buffer_fixed)
  );

  // Hold flits for the fabric
  ejection_buffer u_ejection (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_flit   (xb_in_flit),
    .in_valid  (xb_in_valid),
    .ej_ready  (ej_ready),
    .ej_valid  (ejection_valid),
    .ej_data   (ej_data),
    .ej_poison (ej_poison),
    .overflow  (stat_overflow_error),
    .ecc_error (ejection_error),
    .ecc_fixed (ejection_fixed)
  );

  // Refuse transfers while the reset is asserted
  assign ej_valid = ejection_valid & core_rst_n;

  // Merge and register both memories' code events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_ecc_error <= 1'b0;
      stat_ecc_fixed <= 1'b0;
    end else begin
      stat_ecc_error <= xb_out_uncorr | ejection_error;
      stat_ecc_fixed <= buffer_fixed | ejection_fixed;
    end
  end

  assign stat_table_error = table_error;

  assign scan_out = 1'b0;

endmodule
