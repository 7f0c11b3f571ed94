module patch_proof #(
  parameter bit INVERT_SIGN = 1'b0
) (
  input  logic [23:0] angle,
  input  logic [23:0] rate,
  output logic        same
);

  logic [7:0]  beam_modulo;
  logic [7:0]  patch_beam;
  logic [25:0] beam_sum;
  logic        beam_in_range;
  logic [7:0]  rtl_beam;

  // frozen cone and the patch, fed from the registers' inverting outputs
  assign beam_modulo = 8'((angle + rate + 24'd32768) >> 16);

  beam_edge_patch u_patch (
    .beam_modulo(beam_modulo),
    .angle_sign_n(angle[23] ^ !INVERT_SIGN),
    .angle_bit22_n(!angle[22]),
    .rate_sign_n(!rate[23]),
    .beam(patch_beam)
  );

  // limit as the patched RTL forms it
  assign beam_sum = {{2{angle[23]}}, angle} + {{2{rate[23]}}, rate} + 26'd32768;
  assign beam_in_range = beam_sum[25:23] == 3'b000 || beam_sum[25:23] == 3'b111;
  assign rtl_beam = beam_in_range ? beam_sum[23:16] : {beam_sum[25], {7{!beam_sum[25]}}};

  assign same = patch_beam == rtl_beam;

endmodule
