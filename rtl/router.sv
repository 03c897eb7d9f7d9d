// Router top level

module router (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lnk0_rx_clk,
  input  logic         lnk0_rx_rst_n,
  input  logic         lnk1_rx_clk,
  input  logic         lnk1_rx_rst_n,
  input  logic         lnk2_rx_clk,
  input  logic         lnk2_rx_rst_n,
  input  logic         lnk3_rx_clk,
  input  logic         lnk3_rx_rst_n,
  input  logic         lnk0_rx_valid,
  input  logic         lnk0_rx_frame,
  input  logic [287:0] lnk0_rx_flit,
  output logic         lnk0_tx_valid,
  output logic         lnk0_tx_frame,
  output logic [287:0] lnk0_tx_flit,
  input  logic         lnk1_rx_valid,
  input  logic         lnk1_rx_frame,
  input  logic [287:0] lnk1_rx_flit,
  output logic         lnk1_tx_valid,
  output logic         lnk1_tx_frame,
  output logic [287:0] lnk1_tx_flit,
  input  logic         lnk2_rx_valid,
  input  logic         lnk2_rx_frame,
  input  logic [287:0] lnk2_rx_flit,
  output logic         lnk2_tx_valid,
  output logic         lnk2_tx_frame,
  output logic [287:0] lnk2_tx_flit,
  input  logic         lnk3_rx_valid,
  input  logic         lnk3_rx_frame,
  input  logic [287:0] lnk3_rx_flit,
  output logic         lnk3_tx_valid,
  output logic         lnk3_tx_frame,
  output logic [287:0] lnk3_tx_flit,
  input  logic         inj_valid,
  output logic         inj_ready,
  output logic [7:0]   inj_slot,
  input  logic [255:0] inj_data,
  output logic         ej_valid,
  input  logic         ej_ready,
  output logic [255:0] ej_data,
  output logic         ej_poison,
  input  logic         stat_run,
  input  logic         stat_clear,
  output logic         stat_running,
  output logic [3:0]   stat_err_crc,
  output logic [3:0]   stat_err_align,
  output logic [4:0]   stat_err_ecc,
  output logic [4:0]   stat_ecc_fixed,
  output logic [4:0]   stat_err_table,
  output logic         stat_err_collision,
  output logic         stat_err_overflow,
  output logic         stat_err_config,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic               rst_n;

  logic [7:0]         sched_slot;
  logic               sched_act;
  logic               sched_start;
  logic               sched_running;
  logic               sched_draining;

  logic [4:0][271:0]  xb_out_flit;
  logic [4:0]         xb_out_valid;
  logic [4:0]         xb_out_route;
  logic [4:0][2:0]    xb_out_port;
  logic [4:0]         xb_out_uncorr;
  logic [4:0][271:0]  xb_in_flit;
  logic [4:0]         xb_in_valid;
  logic               collision;

  logic               cfg_out_valid;
  logic [2:0]         cfg_out_target;
  logic               cfg_out_kind;
  logic [7:0]         cfg_out_addr;
  logic [33:0]        cfg_out_data;
  logic               cfg_out_busy;
  logic [4:0]         cfg_valid;
  logic               cfg_kind;
  logic [7:0]         cfg_addr;
  logic [33:0]        cfg_data;
  logic               cfg_busy;
  logic               drain_write;
  logic [7:0]         drain_data;

  logic [3:0]         crc_event;
  logic [3:0]         align_event;
  logic [4:0]         ecc_event;
  logic [4:0]         ecc_fixed_event;
  logic [4:0]         table_event;
  logic               overflow_event;
  logic               config_event;

  logic [287:0]       rx_flit [4];
  logic [287:0]       tx_flit [4];
  logic [3:0]         rx_clk;
  logic [3:0]         rx_rst_n;
  logic [3:0]         rx_valid;
  logic [3:0]         rx_frame;
  logic [3:0]         tx_valid;
  logic [3:0]         tx_frame;

  // Synchronize the core reset
  reset_sync u_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Count the slots
  slot_counter u_slot_counter (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .stat_run       (stat_run),
    .cfg_busy       (cfg_busy),
    .drain_write    (drain_write),
    .drain_data     (drain_data),
    .sched_slot     (sched_slot),
    .sched_act      (sched_act),
    .sched_start    (sched_start),
    .sched_running  (sched_running),
    .sched_draining (sched_draining),
    .stat_running   (stat_running)
  );

  // Gather the link pins by number
  assign rx_clk[0] = lnk0_rx_clk;
  assign rx_rst_n[0] = lnk0_rx_rst_n;
  assign rx_valid[0] = lnk0_rx_valid;
  assign rx_frame[0] = lnk0_rx_frame;
  assign rx_flit[0] = lnk0_rx_flit;
  assign lnk0_tx_valid = tx_valid[0];
  assign lnk0_tx_frame = tx_frame[0];
  assign lnk0_tx_flit = tx_flit[0];

  assign rx_clk[1] = lnk1_rx_clk;
  assign rx_rst_n[1] = lnk1_rx_rst_n;
  assign rx_valid[1] = lnk1_rx_valid;
  assign rx_frame[1] = lnk1_rx_frame;
  assign rx_flit[1] = lnk1_rx_flit;
  assign lnk1_tx_valid = tx_valid[1];
  assign lnk1_tx_frame = tx_frame[1];
  assign lnk1_tx_flit = tx_flit[1];

  assign rx_clk[2] = lnk2_rx_clk;
  assign rx_rst_n[2] = lnk2_rx_rst_n;
  assign rx_valid[2] = lnk2_rx_valid;
  assign rx_frame[2] = lnk2_rx_frame;
  assign rx_flit[2] = lnk2_rx_flit;
  assign lnk2_tx_valid = tx_valid[2];
  assign lnk2_tx_frame = tx_frame[2];
  assign lnk2_tx_flit = tx_flit[2];

  assign rx_clk[3] = lnk3_rx_clk;
  assign rx_rst_n[3] = lnk3_rx_rst_n;
  assign rx_valid[3] = lnk3_rx_valid;
  assign rx_frame[3] = lnk3_rx_frame;
  assign rx_flit[3] = lnk3_rx_flit;
  assign lnk3_tx_valid = tx_valid[3];
  assign lnk3_tx_frame = tx_frame[3];
  assign lnk3_tx_flit = tx_flit[3];

  // Link ports
  link_port u_link0 (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .rx_clk           (rx_clk[0]),
    .rx_rst_n         (rx_rst_n[0]),
    .rx_valid         (rx_valid[0]),
    .rx_frame         (rx_frame[0]),
    .rx_flit          (rx_flit[0]),
    .tx_valid         (tx_valid[0]),
    .tx_frame         (tx_frame[0]),
    .tx_flit          (tx_flit[0]),
    .sched_slot       (sched_slot),
    .sched_act        (sched_act),
    .sched_start      (sched_start),
    .xb_out_flit      (xb_out_flit[0]),
    .xb_out_valid     (xb_out_valid[0]),
    .xb_out_route     (xb_out_route[0]),
    .xb_out_port      (xb_out_port[0]),
    .xb_out_uncorr    (xb_out_uncorr[0]),
    .xb_in_flit       (xb_in_flit[0]),
    .xb_in_valid      (xb_in_valid[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_kind         (cfg_kind),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .stat_crc_error   (crc_event[0]),
    .stat_align_error (align_event[0]),
    .stat_ecc_error   (ecc_event[0]),
    .stat_ecc_fixed   (ecc_fixed_event[0]),
    .stat_table_error (table_event[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0 +: 2]),
    .scan_out         (scan_out[0 +: 2])
  );

  link_port u_link1 (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .rx_clk           (rx_clk[1]),
    .rx_rst_n         (rx_rst_n[1]),
    .rx_valid         (rx_valid[1]),
    .rx_frame         (rx_frame[1]),
    .rx_flit          (rx_flit[1]),
    .tx_valid         (tx_valid[1]),
    .tx_frame         (tx_frame[1]),
    .tx_flit          (tx_flit[1]),
    .sched_slot       (sched_slot),
    .sched_act        (sched_act),
    .sched_start      (sched_start),
    .xb_out_flit      (xb_out_flit[1]),
    .xb_out_valid     (xb_out_valid[1]),
    .xb_out_route     (xb_out_route[1]),
    .xb_out_port      (xb_out_port[1]),
    .xb_out_uncorr    (xb_out_uncorr[1]),
    .xb_in_flit       (xb_in_flit[1]),
    .xb_in_valid      (xb_in_valid[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_kind         (cfg_kind),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .stat_crc_error   (crc_event[1]),
    .stat_align_error (align_event[1]),
    .stat_ecc_error   (ecc_event[1]),
    .stat_ecc_fixed   (ecc_fixed_event[1]),
    .stat_table_error (table_event[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2 +: 2]),
    .scan_out         (scan_out[2 +: 2])
  );

  link_port u_link2 (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .rx_clk           (rx_clk[2]),
    .rx_rst_n         (rx_rst_n[2]),
    .rx_valid         (rx_valid[2]),
    .rx_frame         (rx_frame[2]),
    .rx_flit          (rx_flit[2]),
    .tx_valid         (tx_valid[2]),
    .tx_frame         (tx_frame[2]),
    .tx_flit          (tx_flit[2]),
    .sched_slot       (sched_slot),
    .sched_act        (sched_act),
    .sched_start      (sched_start),
    .xb_out_flit      (xb_out_flit[2]),
    .xb_out_valid     (xb_out_valid[2]),
    .xb_out_route     (xb_out_route[2]),
    .xb_out_port      (xb_out_port[2]),
    .xb_out_uncorr    (xb_out_uncorr[2]),
    .xb_in_flit       (xb_in_flit[2]),
    .xb_in_valid      (xb_in_valid[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_kind         (cfg_kind),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .stat_crc_error   (crc_event[2]),
    .stat_align_error (align_event[2]),
    .stat_ecc_error   (ecc_event[2]),
    .stat_ecc_fixed   (ecc_fixed_event[2]),
    .stat_table_error (table_event[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[4 +: 2]),
    .scan_out         (scan_out[4 +: 2])
  );

  link_port u_link3 (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .rx_clk           (rx_clk[3]),
    .rx_rst_n         (rx_rst_n[3]),
    .rx_valid         (rx_valid[3]),
    .rx_frame         (rx_frame[3]),
    .rx_flit          (rx_flit[3]),
    .tx_valid         (tx_valid[3]),
    .tx_frame         (tx_frame[3]),
    .tx_flit          (tx_flit[3]),
    .sched_slot       (sched_slot),
    .sched_act        (sched_act),
    .sched_start      (sched_start),
    .xb_out_flit      (xb_out_flit[3]),
    .xb_out_valid     (xb_out_valid[3]),
    .xb_out_route     (xb_out_route[3]),
    .xb_out_port      (xb_out_port[3]),
    .xb_out_uncorr    (xb_out_uncorr[3]),
    .xb_in_flit       (xb_in_flit[3]),
    .xb_in_valid      (xb_in_valid[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_kind         (cfg_kind),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .stat_crc_error   (crc_event[3]),
    .stat_align_error (align_event[3]),
    .stat_ecc_error   (ecc_event[3]),
    .stat_ecc_fixed   (ecc_fixed_event[3]),
    .stat_table_error (table_event[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[6 +: 2]),
    .scan_out         (scan_out[6 +: 2])
  );

  // Local port
  local_port u_local (
    .core_clk            (core_clk),
    .core_rst_n          (rst_n),
    .sched_slot          (sched_slot),
    .sched_act           (sched_act),
    .sched_start         (sched_start),
    .sched_running       (sched_running),
    .sched_draining      (sched_draining),
    .stat_run            (stat_run),
    .xb_out_flit         (xb_out_flit[4]),
    .xb_out_valid        (xb_out_valid[4]),
    .xb_out_route        (xb_out_route[4]),
    .xb_out_port         (xb_out_port[4]),
    .xb_out_uncorr       (xb_out_uncorr[4]),
    .xb_in_flit          (xb_in_flit[4]),
    .xb_in_valid         (xb_in_valid[4]),
    .cfg_valid           (cfg_valid[4]),
    .cfg_kind            (cfg_kind),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cfg_out_valid       (cfg_out_valid),
    .cfg_out_target      (cfg_out_target),
    .cfg_out_kind        (cfg_out_kind),
    .cfg_out_addr        (cfg_out_addr),
    .cfg_out_data        (cfg_out_data),
    .cfg_out_busy        (cfg_out_busy),
    .inj_valid           (inj_valid),
    .inj_ready           (inj_ready),
    .inj_slot            (inj_slot),
    .inj_data            (inj_data),
    .ej_valid            (ej_valid),
    .ej_ready            (ej_ready),
    .ej_data             (ej_data),
    .ej_poison           (ej_poison),
    .stat_ecc_error      (ecc_event[4]),
    .stat_ecc_fixed      (ecc_fixed_event[4]),
    .stat_table_error    (table_event[4]),
    .stat_config_error   (config_event),
    .stat_overflow_error (overflow_event),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[8]),
    .scan_out            (scan_out[8])
  );

  // Switch the flits
  crossbar u_crossbar (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_flit   (xb_out_flit),
    .in_valid  (xb_out_valid),
    .in_route  (xb_out_route),
    .in_port   (xb_out_port),
    .in_uncorr (xb_out_uncorr),
    .out_flit  (xb_in_flit),
    .out_valid (xb_in_valid),
    .collision (collision)
  );

  // Forward table and register writes
  table_write_dist u_table_write (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .in_valid    (cfg_out_valid),
    .in_target   (cfg_out_target),
    .in_kind     (cfg_out_kind),
    .in_addr     (cfg_out_addr),
    .in_data     (cfg_out_data),
    .in_pending  (cfg_out_busy),
    .port_valid  (cfg_valid),
    .port_kind   (cfg_kind),
    .port_addr   (cfg_addr),
    .port_data   (cfg_data),
    .drain_write (drain_write),
    .drain_data  (drain_data),
    .busy        (cfg_busy)
  );

  // Keep the error flags
  status_regs u_status (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .stat_clear         (stat_clear),
    .crc_event          (crc_event),
    .align_event        (align_event),
    .ecc_event          (ecc_event),
    .ecc_fixed_event    (ecc_fixed_event),
    .table_event        (table_event),
    .collision_event    (collision),
    .overflow_event     (overflow_event),
    .config_event       (config_event),
    .stat_err_crc       (stat_err_crc),
    .stat_err_align     (stat_err_align),
    .stat_err_ecc       (stat_err_ecc),
    .stat_ecc_fixed     (stat_ecc_fixed),
    .stat_err_table     (stat_err_table),
    .stat_err_collision (stat_err_collision),
    .stat_err_overflow  (stat_err_overflow),
    .stat_err_config    (stat_err_config)
  );

  // Leave the top's own chain to layout
  assign scan_out[9] = 1'b0;

endmodule
