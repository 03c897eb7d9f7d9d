// Ejection buffer unit test

`timescale 1ns/1ps

module ejection_buffer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [271:0] in_flit = '0;
  logic         in_valid = 1'b0;
  logic         ej_ready = 1'b0;
  logic         ej_valid;
  logic [255:0] ej_data;
  logic         ej_poison;
  logic         overflow;
  logic         ecc_error;
  logic         ecc_fixed;

  logic [256:0] model [$];
  int errors = 0;
  int sent = 0;
  int taken = 0;
  int drops_expected = 0;
  int drops_seen = 0;
  int ecc_errors_seen = 0;
  int ecc_fixed_seen = 0;
  int streak = 0;
  int best_streak = 0;

  ejection_buffer dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_flit   (in_flit),
    .in_valid  (in_valid),
    .ej_ready  (ej_ready),
    .ej_valid  (ej_valid),
    .ej_data   (ej_data),
    .ej_poison (ej_poison),
    .overflow  (overflow),
    .ecc_error (ecc_error),
    .ecc_fixed (ecc_fixed)
  );

  always #5 clk = ~clk;

  // Hold at most 64 flits; a flit taken in the arrival cycle makes room
  always @(posedge clk) begin
    logic pop;
    logic [256:0] head;
    if (rst_n) begin
      pop = ej_valid & ej_ready;
      if (pop) begin
        taken++;
        if (model.size() == 0) begin
          errors++;
          $display("FAIL: flit offered with none held");
        end else begin
          head = model.pop_front();
          if ({ej_poison, ej_data} != head) begin
            errors++;
            $display("FAIL: flit %0d is %h/%0b, expected %h/%0b", taken, ej_data[31:0], ej_poison,
                     head[31:0], head[256]);
          end
        end
      end
      if (in_valid) begin
        if (model.size() < 64 || pop) begin
          model.push_back({in_flit[271], in_flit[255:0]});
        end else begin
          drops_expected++;
        end
      end
      if (overflow) begin
        drops_seen++;
      end
      if (ecc_error) begin
        ecc_errors_seen++;
      end
      if (ecc_fixed) begin
        ecc_fixed_seen++;
      end
      if (pop) begin
        streak++;
        if (streak > best_streak) begin
          best_streak = streak;
        end
      end else begin
        streak = 0;
      end
    end
  end

  function automatic logic [271:0] make_flit(input int n, input logic poison);
    logic [271:0] flit;
    for (int b = 0; b < 272; b += 32) begin
      flit[b +: 32] = $urandom;
    end
    flit[31:0] = n;
    flit[271] = poison;
    return flit;
  endfunction

  task automatic send(input logic poison);
    in_flit = make_flit(sent, poison);
    in_valid = 1'b1;
    sent++;
  endtask

  task automatic settle();
    in_valid = 1'b0;
    ej_ready = 1'b1;
    repeat (200) @(negedge clk);
    if (model.size() != 0) begin
      errors++;
      $display("FAIL: %0d flits never left", model.size());
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    $display("ejection_buffer_tb: 300 flits at full rate");
    ej_ready = 1'b1;
    for (int n = 0; n < 300; n++) begin
      send(n % 7 == 3);
      @(negedge clk);
    end
    settle();
    if (best_streak < 300) begin
      errors++;
      $display("FAIL: longest run of back-to-back flits %0d, expected 300", best_streak);
    end

    $display("ejection_buffer_tb: fill with ej_ready low, 70 flits");
    ej_ready = 1'b0;
    for (int n = 0; n < 70; n++) begin
      send(1'b0);
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (!ej_valid) begin
      errors++;
      $display("FAIL: nothing offered while full");
    end
    $display("  drops expected %0d, seen %0d", drops_expected, drops_seen);
    if (drops_expected != 6) begin
      errors++;
      $display("FAIL: the model dropped %0d, expected 6", drops_expected);
    end

    $display("ejection_buffer_tb: arrivals beside a take while full");
    for (int n = 0; n < 40; n++) begin
      send(1'b0);
      ej_ready = n % 2 == 0;
      @(negedge clk);
    end
    settle();

    $display("ejection_buffer_tb: random traffic and backpressure");
    for (int n = 0; n < 20000; n++) begin
      if ($urandom_range(0, 3) != 0) begin
        send($urandom_range(0, 15) == 0);
      end else begin
        in_valid = 1'b0;
      end
      ej_ready = $urandom_range(0, 9) < (n / 2000 % 2 == 0 ? 8 : 5);
      @(negedge clk);
    end
    settle();

    $display("ejection_buffer_tb: code errors on a macro read");
    macro_fault_pkg::target = "ejection_buffer_tb.dut.g_word[2].u_mem.u_macro";
    macro_fault_pkg::address = 5;
    macro_fault_pkg::flip = 64'h0000_0000_0010_0000;
    ej_ready = 1'b0;
    for (int n = 0; n < 64; n++) begin
      send(1'b0);
      @(negedge clk);
    end
    in_valid = 1'b0;
    ej_ready = 1'b1;
    repeat (80) @(negedge clk);
    if (macro_fault_pkg::hits == 0 || ecc_fixed_seen != 1 || ecc_errors_seen != 0) begin
      errors++;
      $display("FAIL: single flip, %0d hits, %0d fixed, %0d errors", macro_fault_pkg::hits, ecc_fixed_seen,
               ecc_errors_seen);
    end
    macro_fault_pkg::flip = 64'h0000_0000_0030_0000;
    ej_ready = 1'b0;
    for (int n = 0; n < 64; n++) begin
      send(1'b0);
      @(negedge clk);
    end
    in_valid = 1'b0;
    ej_ready = 1'b1;
    begin
      int poison_seen;
      poison_seen = 0;
      for (int n = 0; n < 80; n++) begin
        if (ej_valid && ej_poison) begin
          poison_seen++;
          if (model.size() != 0) begin
            model[0] = {1'b1, ej_data};
          end
        end
        @(negedge clk);
      end
      if (poison_seen != 1 || ecc_errors_seen != 1) begin
        errors++;
        $display("FAIL: double flip, %0d poisoned, %0d errors", poison_seen, ecc_errors_seen);
      end
    end
    macro_fault_pkg::target = "";
    settle();

    $display("ejection_buffer_tb: %0d sent, %0d taken, %0d dropped", sent, taken, drops_seen);
    if (drops_seen != drops_expected) begin
      errors++;
      $display("FAIL: %0d drops flagged, %0d expected", drops_seen, drops_expected);
    end
    if (sent != taken + drops_expected) begin
      errors++;
      $display("FAIL: flits lost");
    end
    if (errors == 0) begin
      $display("ejection_buffer_tb: PASS");
    end else begin
      $error("ejection_buffer_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("ejection_buffer_tb: watchdog expired");
    $finish;
  end

endmodule
