// SEC-DED encoder and decoder unit testbench

`timescale 1ps / 1ps

module secded_tb;

  logic [56:0] data;
  logic [63:0] code;
  logic [63:0] received;
  logic [56:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  int          errors = 0;

  secded_encode u_encode (
    .data (data),
    .code (code)
  );

  secded_decode u_decode (
    .code          (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Reference encoder, written out position by position
  function automatic logic [63:0] reference(logic [56:0] value);
    logic [63:0] word;
    int          next;
    word = '0;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if (position != 1 && position != 2 && position != 4 && position != 8 && position != 16 && position != 32) begin
        word[position] = value[next];
        next++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      logic bit_value;
      bit_value = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (position[k]) begin
          bit_value = bit_value ^ word[position];
        end
      end
      word[1 << k] = bit_value;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  task automatic expect_decode(string what, bit want_corrected, bit want_uncorrectable, bit check_data);
    #1;
    if (corrected !== want_corrected || uncorrectable !== want_uncorrectable || (check_data && decoded !== data)) begin
      errors++;
      if (errors < 10) begin
        $display("  FAIL %s: corrected %b uncorrectable %b data %h want %h", what, corrected, uncorrectable, decoded, data);
      end
    end
  endtask

  initial begin
    $display("encoder against the reference");
    for (int n = 0; n < 2000; n++) begin
      data = {$urandom, $urandom};
      if (n == 0) data = '0;
      if (n == 1) data = '1;
      if (n < 59 && n >= 2) data = 57'd1 << (n - 2);
      #1;
      if (code !== reference(data)) begin
        errors++;
        $display("  FAIL encode %h: %h, reference %h", data, code, reference(data));
      end
      if (^code !== 1'b0) begin
        errors++;
        $display("  FAIL overall parity of %h", code);
      end
    end
    data = 57'h0123_4567_89AB_CDE;
    #1;
    $display("  code of %h: %h", data, code);

    $display("clean words");
    for (int n = 0; n < 500; n++) begin
      data = {$urandom, $urandom};
      #1;
      received = code;
      expect_decode("clean", 1'b0, 1'b0, 1'b1);
    end

    $display("single errors at every position");
    for (int n = 0; n < 40; n++) begin
      data = {$urandom, $urandom};
      #1;
      for (int position = 0; position < 64; position++) begin
        received = code;
        received[position] = ~received[position];
        expect_decode($sformatf("single at %0d", position), 1'b1, 1'b0, 1'b1);
      end
    end

    $display("double errors");
    for (int n = 0; n < 3000; n++) begin
      int first;
      int second;
      data = {$urandom, $urandom};
      first = $urandom_range(0, 63);
      second = (first + $urandom_range(1, 63)) % 64;
      #1;
      received = code;
      received[first] = ~received[first];
      received[second] = ~received[second];
      expect_decode($sformatf("double at %0d and %0d", first, second), 1'b0, 1'b1, 1'b0);
    end

    if (errors == 0) begin
      $display("PASS secded_tb");
    end else begin
      $display("FAIL secded_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
