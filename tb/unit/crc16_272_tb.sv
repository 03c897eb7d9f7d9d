// CRC-16 unit testbench

`timescale 1ps / 1ps

module crc16_272_tb;

  logic [271:0] flit;
  logic [15:0]  crc;
  int           errors = 0;
  logic [15:0]  table_value [256];

  crc16_272 dut (
    .flit (flit),
    .crc  (crc)
  );

  // Build the byte table of the 0x1021 polynomial
  function automatic void build_table();
    for (int b = 0; b < 256; b++) begin
      logic [15:0] value;
      value = 16'(b) << 8;
      for (int i = 0; i < 8; i++) begin
        value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
      end
      table_value[b] = value;
    end
  endfunction

  // Reference: byte-wise table CRC over bytes taken from the top of the flit
  function automatic logic [15:0] reference(logic [271:0] data);
    logic [15:0] value;
    value = 16'hFFFF;
    for (int k = 33; k >= 0; k--) begin
      value = (value << 8) ^ table_value[value[15:8] ^ data[8 * k +: 8]];
    end
    return value;
  endfunction

  function automatic logic [15:0] reference_bytes(string text);
    logic [15:0] value;
    value = 16'hFFFF;
    for (int k = 0; k < text.len(); k++) begin
      value = (value << 8) ^ table_value[value[15:8] ^ 8'(text[k])];
    end
    return value;
  endfunction

  task automatic check(string what);
    #1;
    if (crc !== reference(flit)) begin
      errors = errors + 1;
      $display("  FAIL %s: crc %h, reference %h", what, crc, reference(flit));
    end
  endtask

  initial begin
    build_table();

    // Check the reference itself on the usual check string
    $display("reference check string");
    if (reference_bytes("123456789") !== 16'h29B1) begin
      errors = errors + 1;
      $display("  FAIL reference gives %h for the check string", reference_bytes("123456789"));
    end

    $display("fixed flits");
    flit = '0;
    check("all zero");
    $display("  crc of the all-zero flit: %h", crc);
    flit = '1;
    check("all one");
    $display("  crc of the all-one flit: %h", crc);

    $display("single bits");
    for (int i = 0; i < 272; i++) begin
      flit = '0;
      flit[i] = 1'b1;
      check($sformatf("bit %0d", i));
    end

    $display("random flits");
    for (int n = 0; n < 500; n++) begin
      for (int w = 0; w < 9; w++) begin
        flit[32 * w +: 32] = $urandom;
      end
      check($sformatf("random %0d", n));
    end

    if (errors == 0) begin
      $display("PASS crc16_272_tb");
    end else begin
      $display("FAIL crc16_272_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
