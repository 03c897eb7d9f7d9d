// Memory arrays for the equivalence checks, each with the read behaviour of its macro's
// simulation model: a read takes the entry as it was before a write in the same cycle.
// tools/eqcheck/mutant.sh and unit.sh write memories with these in both designs.

module fakeregfile_128x64_array (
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
  always_ff @(posedge wclk) if (wen_in) mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  always_ff @(posedge rclk) if (ren_in) rdata_out <= mem[raddr_in];
endmodule

module fakeregfile_64x64_array (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);
  logic [63:0] mem [0:63];
  always_ff @(posedge wclk) if (wen_in) mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  always_ff @(posedge rclk) if (ren_in) rdata_out <= mem[raddr_in];
endmodule

module fakeram7_256x34_array (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);
  logic [33:0] mem [0:255];
  always_ff @(posedge clk) begin
    if (ce_in && we_in) mem[addr_in] <= wd_in;
    else if (ce_in) rd_out <= mem[addr_in];
  end
endmodule
