// SEC-DED (64,57) decoder

module secded_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0] syndrome;
  logic       parity;

  // Select the positions that each syndrome bit covers
  function automatic logic [63:0] covered(int k);
    for (int position = 0; position < 64; position++) begin
      covered[position] = ((position >> k) & 1) == 1;
    end
  endfunction

  // Reduce each syndrome bit as one XOR tree
  for (genvar k = 0; k < 6; k++) begin : g_syndrome
    assign syndrome[k] = ^(code & covered(k));
  end

  assign parity = ^code;

  // Flip the data bit whose position the syndrome names
  always_comb begin
    int index;
    data = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = code[position] ^ (parity & (syndrome == 6'(position)));
        index = index + 1;
      end
    end
  end

  assign corrected = parity;
  assign uncorrectable = ~parity & (syndrome != 6'd0);

endmodule
