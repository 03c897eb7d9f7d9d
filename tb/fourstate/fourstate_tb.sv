// Four-state reset check of the router

module fourstate_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import router_tb_pkg::*;

  localparam int PERIOD = 909;
  localparam int DRIVE_DELAY = 60;

  logic         core_clk;
  logic         core_rst_n;
  logic [3:0]   rx_clk;
  logic [3:0]   rx_rst_n;
  logic [3:0]   rx_valid;
  logic [3:0]   rx_frame;
  logic [287:0] rx_flit [4];
  logic [3:0]   tx_valid;
  logic [3:0]   tx_frame;
  logic [287:0] tx_flit [4];
  logic         inj_valid;
  logic         inj_ready;
  logic [7:0]   inj_slot;
  logic [255:0] inj_data;
  logic         ej_valid;
  logic         ej_ready;
  logic [255:0] ej_data;
  logic         ej_poison;
  logic         stat_run;
  logic         stat_clear;
  logic         stat_running;
  logic [3:0]   stat_err_crc;
  logic [3:0]   stat_err_align;
  logic [4:0]   stat_err_ecc;
  logic [4:0]   stat_ecc_fixed;
  logic [4:0]   stat_err_table;
  logic         stat_err_collision;
  logic         stat_err_overflow;
  logic         stat_err_config;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  router dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .lnk0_rx_clk        (rx_clk[0]),
    .lnk0_rx_rst_n      (rx_rst_n[0]),
    .lnk0_rx_valid      (rx_valid[0]),
    .lnk0_rx_frame      (rx_frame[0]),
    .lnk0_rx_flit       (rx_flit[0]),
    .lnk0_tx_valid      (tx_valid[0]),
    .lnk0_tx_frame      (tx_frame[0]),
    .lnk0_tx_flit       (tx_flit[0]),
    .lnk1_rx_clk        (rx_clk[1]),
    .lnk1_rx_rst_n      (rx_rst_n[1]),
    .lnk1_rx_valid      (rx_valid[1]),
    .lnk1_rx_frame      (rx_frame[1]),
    .lnk1_rx_flit       (rx_flit[1]),
    .lnk1_tx_valid      (tx_valid[1]),
    .lnk1_tx_frame      (tx_frame[1]),
    .lnk1_tx_flit       (tx_flit[1]),
    .lnk2_rx_clk        (rx_clk[2]),
    .lnk2_rx_rst_n      (rx_rst_n[2]),
    .lnk2_rx_valid      (rx_valid[2]),
    .lnk2_rx_frame      (rx_frame[2]),
    .lnk2_rx_flit       (rx_flit[2]),
    .lnk2_tx_valid      (tx_valid[2]),
    .lnk2_tx_frame      (tx_frame[2]),
    .lnk2_tx_flit       (tx_flit[2]),
    .lnk3_rx_clk        (rx_clk[3]),
    .lnk3_rx_rst_n      (rx_rst_n[3]),
    .lnk3_rx_valid      (rx_valid[3]),
    .lnk3_rx_frame      (rx_frame[3]),
    .lnk3_rx_flit       (rx_flit[3]),
    .lnk3_tx_valid      (tx_valid[3]),
    .lnk3_tx_frame      (tx_frame[3]),
    .lnk3_tx_flit       (tx_flit[3]),
    .inj_valid          (inj_valid),
    .inj_ready          (inj_ready),
    .inj_slot           (inj_slot),
    .inj_data           (inj_data),
    .ej_valid           (ej_valid),
    .ej_ready           (ej_ready),
    .ej_data            (ej_data),
    .ej_poison          (ej_poison),
    .stat_run           (stat_run),
    .stat_clear         (stat_clear),
    .stat_running       (stat_running),
    .stat_err_crc       (stat_err_crc),
    .stat_err_align     (stat_err_align),
    .stat_err_ecc       (stat_err_ecc),
    .stat_ecc_fixed     (stat_ecc_fixed),
    .stat_err_table     (stat_err_table),
    .stat_err_collision (stat_err_collision),
    .stat_err_overflow  (stat_err_overflow),
    .stat_err_config    (stat_err_config),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  int     errors;
  int     checked_cycles;
  longint cycle;
  bit     checking;
  logic [255:0] packets [$];

  // Clocks: core, and the receive clocks at four phases
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD - PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_receive
    initial begin
      rx_clk[link] = 1'b0;
      #(100 + 200 * link);
      forever begin
        rx_clk[link] = 1'b1;
        #(PERIOD / 2) rx_clk[link] = 1'b0;
        #(PERIOD - PERIOD / 2);
      end
    end

    // Idle neighbour words with a good CRC
    always @(posedge rx_clk[link]) begin
      #(DRIVE_DELAY);
      rx_valid[link] = 1'b0;
      rx_frame[link] = 1'b0;
      rx_flit[link] = {flit_crc('0), 272'b0};
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Control outputs must be known in every cycle after reset
  function automatic void check_known();
    string unknown;
    unknown = "";
    if ($isunknown(inj_ready)) unknown = {unknown, " inj_ready"};
    if ($isunknown(inj_slot)) unknown = {unknown, " inj_slot"};
    if ($isunknown(ej_valid)) unknown = {unknown, " ej_valid"};
    if (ej_valid === 1'b1 && $isunknown(ej_poison)) unknown = {unknown, " ej_poison"};
    if (ej_valid === 1'b1 && $isunknown(ej_data)) unknown = {unknown, " ej_data"};
    if ($isunknown(stat_running)) unknown = {unknown, " stat_running"};
    if ($isunknown(stat_err_crc)) unknown = {unknown, " stat_err_crc"};
    if ($isunknown(stat_err_align)) unknown = {unknown, " stat_err_align"};
    if ($isunknown(stat_err_ecc)) unknown = {unknown, " stat_err_ecc"};
    if ($isunknown(stat_ecc_fixed)) unknown = {unknown, " stat_ecc_fixed"};
    if ($isunknown(stat_err_table)) unknown = {unknown, " stat_err_table"};
    if ($isunknown(stat_err_collision)) unknown = {unknown, " stat_err_collision"};
    if ($isunknown(stat_err_overflow)) unknown = {unknown, " stat_err_overflow"};
    if ($isunknown(stat_err_config)) unknown = {unknown, " stat_err_config"};
    if ($isunknown(tx_valid)) unknown = {unknown, " lnk_tx_valid"};
    if ($isunknown(tx_frame)) unknown = {unknown, " lnk_tx_frame"};
    if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
    for (int link = 0; link < 4; link++) begin
      if (tx_valid[link] === 1'b1 && $isunknown(tx_flit[link])) unknown = {unknown, $sformatf(" lnk%0d_tx_flit", link)};
    end
    if (unknown != "") begin
      errors++;
      $error("cycle %0d: unknown after reset:%s", cycle, unknown);
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      check_known();
      checked_cycles++;
    end
  end

  // One packet per four commands
  task automatic queue_commands(input logic [47:0] commands [$]);
    logic [47:0] command [4];
    while (commands.size() != 0) begin
      for (int k = 0; k < 4; k++) begin
        command[k] = commands.size() != 0 ? commands.pop_front() : 48'h0;
      end
      packets.push_back(make_config(command[0], command[1], command[2], command[3]));
    end
  endtask

  task automatic send_packets();
    while (packets.size() != 0) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      inj_valid = 1'b1;
      inj_data = packets[0];
      @(negedge core_clk);
      if (inj_ready === 1'b1) void'(packets.pop_front());
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    inj_valid = 1'b0;
  endtask

  initial begin
    logic [47:0] commands [$];
    errors = 0;
    checked_cycles = 0;
    cycle = 0;
    checking = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0;
    rx_valid = 4'b0;
    rx_frame = 4'b0;
    for (int link = 0; link < 4; link++) rx_flit[link] = '0;
    inj_valid = 1'b0;
    inj_data = '0;
    ej_ready = 1'b1;
    stat_run = 1'b0;
    stat_clear = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Reset every domain, then check from the cycle after the synchronized release
    repeat (6) @(posedge core_clk);
    #(PERIOD / 3);
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    repeat (3) @(posedge core_clk);
    checking = 1'b1;
    $display("reset released, checking control outputs");

    // Load every entry: local slots inject and every port sends at the earliest slot
    for (int port = 0; port < 5; port++) begin
      for (int slot = 0; slot < 256; slot++) begin
        commands.push_back(make_command(port, 0, slot,
                                        make_entry(1'b1, slot % 128, 1'b1, (slot + 125) % 128, (port + 1 + slot % 4) % 5)));
      end
    end
    for (int link = 0; link < 4; link++) commands.push_back(make_command(link, 1, 0, 34'(10 + link)));
    queue_commands(commands);
    send_packets();
    $display("tables loaded in cycle %0d", cycle);

    // Run two frames with a flit in every local slot
    repeat (20) @(posedge core_clk);
    #(DRIVE_DELAY);
    stat_run = 1'b1;
    for (int i = 0; i < 560; i++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      inj_valid = stat_running === 1'b1;
      inj_data = {8{32'(i) ^ 32'hA5A5_0F0F}};
    end
    inj_valid = 1'b0;
    stat_run = 1'b0;
    repeat (600) @(posedge core_clk);
    if (stat_running !== 1'b0) begin
      errors++;
      $error("schedule did not stop");
    end
    $display("%0d cycles checked, %0d with unknown control outputs", checked_cycles, errors);
    if (errors == 0 && checked_cycles > 1000) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(20000 * PERIOD);
    $error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
