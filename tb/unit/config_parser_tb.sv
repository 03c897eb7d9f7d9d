// Configuration parser unit test

`timescale 1ns/1ps

module config_parser_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         take = 1'b0;
  logic [255:0] payload = '0;
  logic         ready;
  logic         busy;
  logic         out_valid;
  logic [2:0]   out_target;
  logic         out_kind;
  logic [7:0]   out_addr;
  logic [33:0]  out_data;
  logic         config_error;

  logic [47:0] expected [$];
  int errors = 0;
  int commands_seen = 0;
  int errors_flagged = 0;

  config_parser dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .take         (take),
    .payload      (payload),
    .ready        (ready),
    .busy         (busy),
    .out_valid    (out_valid),
    .out_target   (out_target),
    .out_kind     (out_kind),
    .out_addr     (out_addr),
    .out_data     (out_data),
    .config_error (config_error)
  );

  always #5 clk = ~clk;

  // Compute the CRC a byte at a time
  function automatic logic [15:0] crc_bytes(input logic [7:0] bytes [], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < count; n++) begin
      crc = crc ^ {bytes[n], 8'h00};
      for (int b = 0; b < 8; b++) begin
        if (crc[15]) begin
          crc = (crc << 1) ^ 16'h1021;
        end else begin
          crc = crc << 1;
        end
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] packet_crc(input logic [255:0] packet);
    logic [7:0] bytes [];
    bytes = new[30];
    for (int n = 0; n < 30; n++) begin
      bytes[n] = packet[255 - 8 * n -: 8];
    end
    return crc_bytes(bytes, 30);
  endfunction

  function automatic logic [47:0] make_command(input logic valid, input int target, input int kind);
    logic [47:0] command;
    command[47] = valid;
    command[46:44] = 3'(target);
    command[43:42] = 2'(kind);
    command[41:34] = 8'($urandom);
    command[33:0] = {2'($urandom), 32'($urandom)};
    return command;
  endfunction

  function automatic logic [255:0] make_packet(input logic [47:0] c0, input logic [47:0] c1,
                                               input logic [47:0] c2, input logic [47:0] c3);
    logic [255:0] packet;
    packet = {32'h464F_5243, c0, c1, c2, c3, 16'h0000, 16'h0000};
    packet[15:0] = packet_crc(packet);
    return packet;
  endfunction

  // Compare every command that leaves with the next one expected
  always @(posedge clk) begin
    logic [47:0] next;
    if (rst_n) begin
      if (out_valid) begin
        commands_seen++;
        if (expected.size() == 0) begin
          errors++;
          $display("FAIL: unexpected command to target %0d", out_target);
        end else begin
          next = expected.pop_front();
          if ({out_target, out_kind, out_addr, out_data} != {next[46:44], next[42], next[41:0]}) begin
            errors++;
            $display("FAIL: command %h, expected %h", {out_target, out_kind, out_addr, out_data}, next);
          end
        end
      end
      if (config_error) begin
        errors_flagged++;
      end
    end
  end

  // Hand one packet over and wait until the parser is free again
  task automatic offer(input logic [255:0] packet, input logic good);
    int flagged_before;
    int cycles;
    flagged_before = errors_flagged;
    while (!ready) begin
      @(negedge clk);
    end
    payload = packet;
    take = 1'b1;
    if (good) begin
      for (int k = 0; k < 4; k++) begin
        if (packet[223 - 48 * k]) begin
          expected.push_back(packet[223 - 48 * k -: 48]);
        end
      end
    end
    @(negedge clk);
    take = 1'b0;
    if (ready || !busy) begin
      errors++;
      $display("FAIL: parser ready in the cycle after a take");
    end
    cycles = 0;
    while ((!ready || busy) && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL: %0d commands missing", expected.size());
      expected.delete();
    end
    if ((errors_flagged != flagged_before) == good) begin
      errors++;
      $display("FAIL: packet %s, error flag %0d", good ? "good" : "bad", errors_flagged - flagged_before);
    end
  endtask

  initial begin
    logic [7:0] check [];
    logic [255:0] packet;
    check = new[9];
    for (int n = 0; n < 9; n++) begin
      check[n] = 8'h31 + 8'(n);
    end
    if (crc_bytes(check, 9) != 16'h29B1) begin
      errors++;
      $display("FAIL: bench CRC of the check string is %h", crc_bytes(check, 9));
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    $display("config_parser_tb: four valid commands");
    offer(make_packet(make_command(1, 0, 0), make_command(1, 4, 1), make_command(1, 5, 1),
                      make_command(1, 3, 0)), 1'b1);

    $display("config_parser_tb: commands with the valid bit clear");
    offer(make_packet(make_command(0, 7, 3), make_command(1, 2, 0), make_command(0, 0, 0),
                      make_command(1, 1, 1)), 1'b1);

    $display("config_parser_tb: wrong key");
    packet = make_packet(make_command(1, 0, 0), make_command(1, 1, 0), make_command(1, 2, 0),
                         make_command(1, 3, 0));
    packet[240] = ~packet[240];
    packet[15:0] = packet_crc(packet);
    offer(packet, 1'b0);

    $display("config_parser_tb: wrong CRC");
    for (int b = 16; b < 256; b += 17) begin
      packet = make_packet(make_command(1, 0, 0), make_command(1, 1, 0), make_command(1, 2, 0),
                           make_command(1, 3, 0));
      packet[b] = ~packet[b];
      offer(packet, 1'b0);
    end
    packet = make_packet(make_command(1, 0, 0), make_command(1, 1, 0), make_command(1, 2, 0),
                         make_command(1, 3, 0));
    packet[3] = ~packet[3];
    offer(packet, 1'b0);

    $display("config_parser_tb: illegal target and kind");
    offer(make_packet(make_command(1, 0, 0), make_command(1, 6, 0), make_command(1, 2, 0),
                      make_command(1, 3, 0)), 1'b0);
    offer(make_packet(make_command(1, 0, 0), make_command(1, 1, 0), make_command(1, 2, 0),
                      make_command(1, 7, 1)), 1'b0);
    offer(make_packet(make_command(1, 0, 2), make_command(1, 1, 0), make_command(1, 2, 0),
                      make_command(1, 3, 0)), 1'b0);
    offer(make_packet(make_command(1, 0, 0), make_command(1, 1, 0), make_command(1, 2, 3),
                      make_command(1, 3, 0)), 1'b0);

    $display("config_parser_tb: random packets");
    for (int n = 0; n < 2000; n++) begin
      logic [47:0] c [4];
      logic good;
      good = 1'b1;
      for (int k = 0; k < 4; k++) begin
        c[k] = make_command($urandom_range(0, 3) != 0, $urandom_range(0, 5) + ($urandom_range(0, 15) == 0 ? 2 : 0),
                            $urandom_range(0, 15) == 0 ? 2 + $urandom_range(0, 1) : $urandom_range(0, 1));
        if (c[k][47] && (c[k][46:44] > 5 || c[k][43:42] > 1)) begin
          good = 1'b0;
        end
      end
      packet = make_packet(c[0], c[1], c[2], c[3]);
      if ($urandom_range(0, 9) == 0) begin
        int flip;
        flip = $urandom_range(0, 255);
        packet[flip] = ~packet[flip];
        good = 1'b0;
      end
      offer(packet, good);
    end

    $display("config_parser_tb: %0d commands, %0d packets flagged", commands_seen, errors_flagged);
    if (errors == 0) begin
      $display("config_parser_tb: PASS");
    end else begin
      $error("config_parser_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("config_parser_tb: watchdog expired");
    $finish;
  end

endmodule
