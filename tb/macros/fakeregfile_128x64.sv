// Two-port register file 128x64, simulation model

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];
  string       key;

  initial key = macro_fault_pkg::enter($sformatf("%m"));

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Count the writes; each instance has its own entry
  always @(posedge wclk) begin
    if (wen_in) macro_fault_pkg::writes[key]++;
  end

  // Read the entry as it was before a write in the same cycle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (macro_fault_pkg::selected($sformatf("%m")) && macro_fault_pkg::address == int'(raddr_in)) begin
        rdata_out <= mem[raddr_in] ^ macro_fault_pkg::flip;
        macro_fault_pkg::hits <= macro_fault_pkg::hits + 1;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
