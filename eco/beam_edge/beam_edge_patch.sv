module beam_edge_patch (
  input  logic [7:0] beam_modulo,
  input  logic       angle_sign_n,
  input  logic       angle_bit22_n,
  input  logic       rate_sign_n,
  output logic [7:0] beam
);

  logic angle_sign;
  logic rate_sign;
  logic low_clear;
  logic above;
  logic below;

  assign angle_sign = !angle_sign_n;
  assign rate_sign = !rate_sign_n;

  // past an edge the modulo bits wrap, and they are told apart from a sum near the other edge by the signs
  // and angle bit 22, which is set whenever the sum wraps twice
  assign low_clear = beam_modulo[6:0] == 7'd0 && !angle_bit22_n;
  assign above = (!angle_sign && !rate_sign && (beam_modulo[7] || low_clear)) || (angle_sign != rate_sign && beam_modulo[7] && low_clear);
  assign below = angle_sign && rate_sign && !beam_modulo[7] && !low_clear;

  assign beam = above ? 8'h7f : below ? 8'h80 : beam_modulo;

endmodule
