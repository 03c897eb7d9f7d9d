// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hand the raw reset through in test mode
  // The raw reset only releases the output here, and only with test_mode high, so in functional mode
  // the output is the second stage alone. A plain select let synthesis merge both inputs into one
  // complex gate that case analysis could not cut.
  assign rst_n_out = stage2 | (test_mode & rst_n_in);

endmodule
