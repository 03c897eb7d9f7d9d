// Views of the units that carry the flit buffer's crossbar data, for the
// equivalence of the idle-write mutants taken unit by unit
//
// A view masks a flit with its valid bit, at a unit's input or output. The
// proof of the idle-write mutants (record Mutant survivors and their
// equivalence) chains these claims:
//   buffer: the flit buffer and its mutant, each with its crossbar data
//           masked by its valid bit, are equal;
//   crossbar: with every output masked, the crossbar is the same whether
//           input 0 is masked or not;
//   transmit, ejection: each unit that takes a crossbar output is the same
//           whether that input is masked or not.
// None of these modules is part of the design.

// Flit buffer with its crossbar data masked by its valid bit
module buffer_view (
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
  output logic [271:0] view_flit,
  output logic         xb_valid,
  output logic         xb_route,
  output logic [2:0]   xb_port,
  output logic         xb_uncorr,
  output logic         ecc_fixed
);
  logic [271:0] xb_flit;

  flit_buffer u_buffer (.*);

  assign view_flit = xb_flit & {272{xb_valid}};
endmodule

// Crossbar with input 0 masked when MaskInput is set, and every output masked
// when MaskOutput is set
module crossbar_view #(
  parameter bit MaskInput = 1'b0,
  parameter bit MaskOutput = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0][271:0]  in_flit,
  input  logic [4:0]         in_valid,
  input  logic [4:0]         in_route,
  input  logic [4:0][2:0]    in_port,
  input  logic [4:0]         in_uncorr,
  output logic [4:0][271:0]  view_flit,
  output logic [4:0]         out_valid,
  output logic               collision
);
  logic [4:0][271:0] taken_flit;
  logic [4:0][271:0] out_flit;

  always_comb begin
    taken_flit = in_flit;
    if (MaskInput) begin
      taken_flit[0] = in_flit[0] & {272{in_valid[0]}};
    end
  end

  crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_flit   (taken_flit),
    .in_valid  (in_valid),
    .in_route  (in_route),
    .in_port   (in_port),
    .in_uncorr (in_uncorr),
    .out_flit  (out_flit),
    .out_valid (out_valid),
    .collision (collision)
  );

  always_comb begin
    for (int o = 0; o < 5; o++) begin
      view_flit[o] = MaskOutput ? out_flit[o] & {272{out_valid[o]}} : out_flit[o];
    end
  end
endmodule

module crossbar_plain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0][271:0]  in_flit,
  input  logic [4:0]         in_valid,
  input  logic [4:0]         in_route,
  input  logic [4:0][2:0]    in_port,
  input  logic [4:0]         in_uncorr,
  output logic [4:0][271:0]  view_flit,
  output logic [4:0]         out_valid,
  output logic               collision
);
  crossbar_view #(.MaskInput(1'b0)) u_view (.*);
endmodule

module crossbar_masked (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0][271:0]  in_flit,
  input  logic [4:0]         in_valid,
  input  logic [4:0]         in_route,
  input  logic [4:0][2:0]    in_port,
  input  logic [4:0]         in_uncorr,
  output logic [4:0][271:0]  view_flit,
  output logic [4:0]         out_valid,
  output logic               collision
);
  crossbar_view #(.MaskInput(1'b1)) u_view (.*);
endmodule

// The crossbar's bare outputs, which do show input 0's data when it is not
// valid: the check of these two is to find a difference
module crossbar_bare (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0][271:0]  in_flit,
  input  logic [4:0]         in_valid,
  input  logic [4:0]         in_route,
  input  logic [4:0][2:0]    in_port,
  input  logic [4:0]         in_uncorr,
  output logic [4:0][271:0]  view_flit,
  output logic [4:0]         out_valid,
  output logic               collision
);
  crossbar_view #(.MaskInput(1'b0), .MaskOutput(1'b0)) u_view (.*);
endmodule

module crossbar_bare_masked (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0][271:0]  in_flit,
  input  logic [4:0]         in_valid,
  input  logic [4:0]         in_route,
  input  logic [4:0][2:0]    in_port,
  input  logic [4:0]         in_uncorr,
  output logic [4:0][271:0]  view_flit,
  output logic [4:0]         out_valid,
  output logic               collision
);
  crossbar_view #(.MaskInput(1'b1), .MaskOutput(1'b0)) u_view (.*);
endmodule

// Link transmit, its crossbar input masked when Mask is set
module transmit_view #(
  parameter bit Mask = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] xb_in_flit,
  input  logic         xb_in_valid,
  input  logic         slot_zero,
  output logic         tx_valid,
  output logic         tx_frame,
  output logic [287:0] tx_flit
);
  link_transmit u_transmit (
    .clk         (clk),
    .rst_n       (rst_n),
    .xb_in_flit  (Mask ? xb_in_flit & {272{xb_in_valid}} : xb_in_flit),
    .xb_in_valid (xb_in_valid),
    .slot_zero   (slot_zero),
    .tx_valid    (tx_valid),
    .tx_frame    (tx_frame),
    .tx_flit     (tx_flit)
  );
endmodule

module transmit_plain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] xb_in_flit,
  input  logic         xb_in_valid,
  input  logic         slot_zero,
  output logic         tx_valid,
  output logic         tx_frame,
  output logic [287:0] tx_flit
);
  transmit_view #(.Mask(1'b0)) u_view (.*);
endmodule

module transmit_masked (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] xb_in_flit,
  input  logic         xb_in_valid,
  input  logic         slot_zero,
  output logic         tx_valid,
  output logic         tx_frame,
  output logic [287:0] tx_flit
);
  transmit_view #(.Mask(1'b1)) u_view (.*);
endmodule

// Ejection buffer, its crossbar input masked when Mask is set
module ejection_view #(
  parameter bit Mask = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] in_flit,
  input  logic         in_valid,
  input  logic         ej_ready,
  output logic         ej_valid,
  output logic [255:0] ej_data,
  output logic         ej_poison,
  output logic         overflow,
  output logic         ecc_error,
  output logic         ecc_fixed
);
  ejection_buffer u_ejection (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_flit   (Mask ? in_flit & {272{in_valid}} : in_flit),
    .in_valid  (in_valid),
    .ej_ready  (ej_ready),
    .ej_valid  (ej_valid),
    .ej_data   (ej_data),
    .ej_poison (ej_poison),
    .overflow  (overflow),
    .ecc_error (ecc_error),
    .ecc_fixed (ecc_fixed)
  );
endmodule

module ejection_plain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] in_flit,
  input  logic         in_valid,
  input  logic         ej_ready,
  output logic         ej_valid,
  output logic [255:0] ej_data,
  output logic         ej_poison,
  output logic         overflow,
  output logic         ecc_error,
  output logic         ecc_fixed
);
  ejection_view #(.Mask(1'b0)) u_view (.*);
endmodule

module ejection_masked (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] in_flit,
  input  logic         in_valid,
  input  logic         ej_ready,
  output logic         ej_valid,
  output logic [255:0] ej_data,
  output logic         ej_poison,
  output logic         overflow,
  output logic         ecc_error,
  output logic         ecc_fixed
);
  ejection_view #(.Mask(1'b1)) u_view (.*);
endmodule
