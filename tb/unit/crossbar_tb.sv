// Crossbar unit test

`timescale 1ns/1ps

module crossbar_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [4:0][271:0] in_flit;
  logic [4:0]        in_valid;
  logic [4:0]        in_route;
  logic [4:0][2:0]   in_port;
  logic [4:0]        in_uncorr;
  logic [4:0][271:0] out_flit;
  logic [4:0]        out_valid;
  logic              collision;

  logic [4:0][271:0] expect_flit;
  logic [4:0]        expect_valid;
  logic [4:0]        expect_routed;
  logic              expect_collision;
  int errors = 0;
  int collisions = 0;
  int poisoned = 0;

  crossbar dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_flit   (in_flit),
    .in_valid  (in_valid),
    .in_route  (in_route),
    .in_port   (in_port),
    .in_uncorr (in_uncorr),
    .out_flit  (out_flit),
    .out_valid (out_valid),
    .collision (collision)
  );

  always #5 clk = ~clk;

  // Build the expected outputs by scanning inputs from the highest number down
  task automatic predict();
    int claims;
    expect_collision = 1'b0;
    for (int o = 0; o < 5; o++) begin
      claims = 0;
      expect_routed[o] = 1'b0;
      for (int i = 4; i >= 0; i--) begin
        if (in_route[i] && int'(in_port[i]) == o) begin
          claims++;
          expect_routed[o] = 1'b1;
          expect_valid[o] = in_valid[i];
          expect_flit[o] = in_flit[i];
          expect_flit[o][271] = in_flit[i][271] | in_uncorr[i];
        end
      end
      if (!expect_routed[o]) begin
        expect_valid[o] = 1'b0;
      end
      if (claims > 1) begin
        expect_collision = 1'b1;
      end
    end
  endtask

  task automatic randomize_inputs(input int mode);
    for (int i = 0; i < 5; i++) begin
      for (int b = 0; b < 272; b += 32) begin
        in_flit[i][b +: 32] = $urandom;
      end
      in_valid[i] = $urandom_range(0, 3) != 0;
      in_route[i] = $urandom_range(0, 3) != 0;
      in_uncorr[i] = $urandom_range(0, 7) == 0;
      in_port[i] = 3'($urandom_range(0, 7));
    end
    // Make a permutation now and then, with no collision
    if (mode == 1) begin
      int order[5];
      for (int i = 0; i < 5; i++) begin
        order[i] = i;
      end
      order.shuffle();
      for (int i = 0; i < 5; i++) begin
        in_port[i] = 3'(order[i]);
        in_route[i] = 1'b1;
      end
    end
  endtask

  initial begin
    in_flit = '0;
    in_valid = '0;
    in_route = '0;
    in_port = '0;
    in_uncorr = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("crossbar_tb: two inputs on output 2, lower one wins");
    in_route = 5'b01010;
    in_port[1] = 3'd2;
    in_port[3] = 3'd2;
    in_valid = 5'b01010;
    in_flit[1] = {16'h0011, 256'h1};
    in_flit[3] = {16'h0033, 256'h3};
    @(negedge clk);
    if (!collision || out_flit[2] != {16'h0011, 256'h1} || !out_valid[2] || out_valid[3]) begin
      errors++;
      $display("FAIL: fixed collision case, collision %0b valid %b", collision, out_valid);
    end

    $display("crossbar_tb: random traffic");
    for (int n = 0; n < 20000; n++) begin
      randomize_inputs(n % 4 == 0 ? 1 : 0);
      predict();
      @(negedge clk);
      if (collision != expect_collision) begin
        errors++;
        $display("FAIL step %0d: collision %0b, expected %0b", n, collision, expect_collision);
      end
      for (int o = 0; o < 5; o++) begin
        if (out_valid[o] != expect_valid[o]) begin
          errors++;
          $display("FAIL step %0d: output %0d valid %0b, expected %0b", n, o, out_valid[o], expect_valid[o]);
        end else if (expect_routed[o] && out_flit[o] != expect_flit[o]) begin
          errors++;
          $display("FAIL step %0d: output %0d flit differs", n, o);
        end
        if (expect_routed[o] && expect_valid[o] && expect_flit[o][271]) begin
          poisoned++;
        end
      end
      if (expect_collision) begin
        collisions++;
      end
      if (errors > 10) begin
        break;
      end
    end
    $display("crossbar_tb: %0d collisions and %0d poisoned flits seen", collisions, poisoned);

    if (errors == 0 && collisions > 1000 && poisoned > 1000) begin
      $display("crossbar_tb: PASS");
    end else begin
      $error("crossbar_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
