// Single-port RAM 256x34, simulation model

module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] mem [0:255];
  string       path;

  initial path = $sformatf("%m");

  // Write, or read with the output held over a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      if (macro_fault_pkg::selected($sformatf("%m")) && macro_fault_pkg::address == int'(addr_in)) begin
        rd_out <= mem[addr_in] ^ macro_fault_pkg::flip[33:0];
        macro_fault_pkg::hits <= macro_fault_pkg::hits + 1;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // Record each word written, for the testbench's check of the stored tables
  always @(posedge clk) begin
    if (ce_in && we_in) macro_fault_pkg::table_words[macro_fault_pkg::table_key(path, int'(addr_in))] = wd_in;
  end

endmodule
