// SEC-DED (64,57) encoder

module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  logic [63:0] placed;
  logic [5:0]  check;

  // Place data bits at the positions that are not powers of two
  always_comb begin
    int index;
    placed = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        placed[position] = data[index];
        index = index + 1;
      end
    end
  end

  // Select the positions that each check bit covers
  function automatic logic [63:0] covered(int k);
    for (int position = 0; position < 64; position++) begin
      covered[position] = ((position >> k) & 1) == 1;
    end
  endfunction

  // Form each check bit as one XOR tree
  for (genvar k = 0; k < 6; k++) begin : g_check
    assign check[k] = ^(placed & covered(k));
  end

  // Insert the check bits, then the overall parity at bit 0
  always_comb begin
    code = placed;
    for (int k = 0; k < 6; k++) begin
      code[1 << k] = check[k];
    end
    code[0] = ^code[63:1];
  end

endmodule
