// Flit buffer with SEC-DED and written-entry vector

module flit_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic         wr_valid,
  input  logic [271:0] wr_flit,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  input  logic [2:0]   rd_port,
  output logic [271:0] xb_flit,
  output logic         xb_valid,
  output logic         xb_route,
  output logic [2:0]   xb_port,
  output logic         xb_uncorr,
  output logic         ecc_fixed
);

  logic [284:0] padded;
  logic [63:0]  encoded [5];
  logic [63:0]  write_code [5];
  logic         write_en;
  logic         write_valid;
  logic [6:0]   write_addr;
  logic [127:0] written;
  logic [63:0]  read_code [5];
  logic [284:0] decoded;
  logic [4:0]   word_fixed;
  logic [4:0]   word_uncorr;
  logic         read_hit;
  logic         read_route;
  logic [2:0]   read_port;
  logic [4:0]   xb_word_fixed;
  logic [4:0]   xb_word_uncorr;

  assign padded = {13'd0, wr_flit};

  // Encode and register the write data
  for (genvar w = 0; w < 5; w++) begin : g_word
    secded_encode u_encode (
      .data (padded[57 * w +: 57]),
      .code (encoded[w])
    );

    always_ff @(posedge clk) begin
      write_code[w] <= encoded[w];
    end

    mem_tp_128x64 u_memory (
      .clk     (clk),
      .wr_en   (write_en & write_valid),
      .wr_addr (write_addr),
      .wr_data (write_code[w]),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (read_code[w])
    );

    secded_decode u_decode (
      .code          (read_code[w]),
      .data          (decoded[57 * w +: 57]),
      .corrected     (word_fixed[w]),
      .uncorrectable (word_uncorr[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    write_valid <= wr_valid;
    write_addr <= wr_addr;
  end

  // Mark entries on the macro write; an idle write unmarks
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      written <= '0;
    end else if (write_en) begin
      written[write_addr] <= write_valid;
    end
  end

  // Look up the entry before a same-cycle write lands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hit <= 1'b0;
      read_route <= 1'b0;
    end else begin
      read_hit <= rd_en & written[rd_addr];
      read_route <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= rd_port;
  end

  // Load the crossbar input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
      xb_route <= 1'b0;
      xb_word_fixed <= '0;
      xb_word_uncorr <= '0;
    end else begin
      xb_valid <= read_hit;
      xb_route <= read_route;
      xb_word_fixed <= word_fixed & {5{read_hit}};
      xb_word_uncorr <= word_uncorr & {5{read_hit}};
    end
  end

  always_ff @(posedge clk) begin
    xb_flit <= decoded[271:0];
    xb_port <= read_port;
  end

  assign xb_uncorr = |xb_word_uncorr;
  assign ecc_fixed = |xb_word_fixed;

endmodule
