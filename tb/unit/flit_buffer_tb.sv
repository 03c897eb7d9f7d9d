// Flit buffer unit testbench

`timescale 1ps / 1ps

module flit_buffer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic         wr_en = 1'b0;
  logic [6:0]   wr_addr = '0;
  logic         wr_valid = 1'b0;
  logic [271:0] wr_flit = '0;
  logic         rd_en = 1'b0;
  logic [6:0]   rd_addr = '0;
  logic [2:0]   rd_port = '0;
  logic [271:0] xb_flit;
  logic         xb_valid;
  logic         xb_route;
  logic [2:0]   xb_port;
  logic         xb_uncorr;
  logic         ecc_fixed;

  flit_buffer dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_valid  (wr_valid),
    .wr_flit   (wr_flit),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_port   (rd_port),
    .xb_flit   (xb_flit),
    .xb_valid  (xb_valid),
    .xb_route  (xb_route),
    .xb_port   (xb_port),
    .xb_uncorr (xb_uncorr),
    .ecc_fixed (ecc_fixed)
  );

  initial begin
    forever begin
      #454;
      clk = 1'b1;
      #455;
      clk = 1'b0;
    end
  end

  typedef struct {
    bit           route;
    bit           valid;
    logic [2:0]   port;
    logic [271:0] flit;
    bit           fixed;
    bit           uncorr;
  } expect_t;

  logic [271:0] model_flit [128];
  bit           model_written [128];
  expect_t      pending [$];
  expect_t      pipe [2];
  bit           last_write_en = 1'b0;
  logic [6:0]   last_write_addr;
  bit           last_write_valid;
  logic [271:0] last_write_flit;
  int           errors = 0;
  int           checks = 0;
  int           valid_reads = 0;

  function automatic logic [271:0] random_flit();
    logic [271:0] value;
    for (int w = 0; w < 9; w++) begin
      value[32 * w +: 32] = $urandom;
    end
    return value;
  endfunction

  // Compare the crossbar input register with what the read two cycles ago expects
  task automatic check_outputs(expect_t want);
    checks++;
    if (xb_route !== want.route || xb_valid !== want.valid || xb_uncorr !== want.uncorr || ecc_fixed !== want.fixed
        || (want.route && xb_port !== want.port) || (want.valid && !want.uncorr && xb_flit !== want.flit)) begin
      errors++;
      if (errors < 10) begin
        $display("  FAIL at %0t: route %b/%b valid %b/%b uncorr %b/%b fixed %b/%b port %0d/%0d flit %s",
                 $time, xb_route, want.route, xb_valid, want.valid, xb_uncorr, want.uncorr, ecc_fixed, want.fixed,
                 xb_port, want.port, (xb_flit === want.flit) ? "ok" : "differs");
      end
    end
  endtask

  // Drive one cycle: check, read, commit the previous write, write
  task automatic step(bit do_read, logic [6:0] read_addr, bit do_write, logic [6:0] write_addr, bit write_valid,
                      logic [271:0] flit, bit do_clear, bit want_fixed = 0, bit want_uncorr = 0);
    expect_t want;
    @(negedge clk);
    check_outputs(pipe[1]);
    pipe[1] = pipe[0];
    want.route = do_read;
    want.valid = do_read && model_written[read_addr];
    want.port = 3'($urandom_range(0, 4));
    want.flit = model_flit[read_addr];
    want.fixed = want.valid && want_fixed;
    want.uncorr = want.valid && want_uncorr;
    pipe[0] = want;
    if (want.valid) begin
      valid_reads++;
    end
    rd_en = do_read;
    rd_addr = read_addr;
    rd_port = want.port;
    if (last_write_en) begin
      model_written[last_write_addr] = last_write_valid;
      if (last_write_valid) begin
        model_flit[last_write_addr] = last_write_flit;
      end
    end
    if (do_clear) begin
      foreach (model_written[a]) begin
        model_written[a] = 1'b0;
      end
    end
    clear = do_clear;
    wr_en = do_write;
    wr_addr = write_addr;
    wr_valid = write_valid;
    wr_flit = flit;
    last_write_en = do_write;
    last_write_addr = write_addr;
    last_write_valid = write_valid;
    last_write_flit = flit;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(0, 0, 0, 0, 0, '0, 0);
  endtask

  string word2;

  initial begin
    foreach (model_written[a]) begin
      model_written[a] = 1'b0;
    end
    pipe[0] = '{default: 0};
    pipe[1] = '{default: 0};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Read every entry after reset: no flit, no flag
    $display("reads after reset");
    for (int a = 0; a < 128; a++) begin
      step(1, 7'(a), 0, 0, 0, '0, 0);
    end

    // Fill the buffer and read it back
    $display("write and read every entry");
    for (int a = 0; a < 128; a++) begin
      step(0, 0, 1, 7'(a), 1, random_flit(), 0);
    end
    idle(2);
    for (int a = 0; a < 128; a++) begin
      step(1, 7'(a), 0, 0, 0, '0, 0);
    end

    // Read an address in the cycle its write lands, and just after
    $display("read beside a write of the same entry");
    step(0, 0, 1, 7'd5, 1, random_flit(), 0);
    step(1, 7'd5, 0, 0, 0, '0, 0);
    step(1, 7'd5, 0, 0, 0, '0, 0);
    step(0, 0, 1, 7'd6, 0, '0, 0);
    step(1, 7'd6, 0, 0, 0, '0, 0);
    step(1, 7'd6, 0, 0, 0, '0, 0);

    // Clear the vector at a start
    $display("clear at start");
    step(0, 0, 0, 0, 0, '0, 1);
    for (int a = 0; a < 128; a++) begin
      step(1, 7'(a), 0, 0, 0, '0, 0);
    end

    // Mix random reads, writes, idle writes and clears on few addresses
    $display("random traffic");
    for (int n = 0; n < 5000; n++) begin
      step($urandom_range(0, 3) != 0, 7'($urandom_range(0, 11)), $urandom_range(0, 2) != 0, 7'($urandom_range(0, 11)),
           $urandom_range(0, 3) != 0, random_flit(), $urandom_range(0, 400) == 0);
    end
    idle(3);

    // Flip read bits of one macro
    $display("read errors in macro 2");
    step(0, 0, 1, 7'd40, 1, random_flit(), 0);
    idle(2);
    word2 = "flit_buffer_tb.dut.g_word[2].u_memory.u_macro";
    macro_fault_pkg::target = word2;
    macro_fault_pkg::address = 40;
    for (int position = 0; position < 64; position++) begin
      @(posedge clk);
      #1;
      macro_fault_pkg::flip = 64'd1 << position;
      step(1, 7'd40, 0, 0, 0, '0, 0, 1, 0);
    end
    @(posedge clk);
    #1;
    macro_fault_pkg::flip = 64'h0000_0100_0000_0001;
    step(1, 7'd40, 0, 0, 0, '0, 0, 0, 1);
    @(posedge clk);
    #1;
    macro_fault_pkg::flip = 64'h8000_0000_0000_0004;
    step(1, 7'd40, 0, 0, 0, '0, 0, 0, 1);
    idle(2);
    if (macro_fault_pkg::hits != 66) begin
      errors++;
      $display("  FAIL fault hits %0d, want 66 (target %s)", macro_fault_pkg::hits, word2);
    end

    // An unwritten entry raises no flag even with a double flip
    $display("no flag on an unwritten entry");
    step(0, 0, 1, 7'd41, 0, '0, 0);
    idle(2);
    macro_fault_pkg::address = 41;
    step(1, 7'd41, 0, 0, 0, '0, 0, 0, 0);
    idle(2);
    macro_fault_pkg::address = -1;

    $display("  %0d checks, %0d flit reads", checks, valid_reads);
    if (errors == 0 && valid_reads > 1000) begin
      $display("PASS flit_buffer_tb");
    end else begin
      $display("FAIL flit_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
