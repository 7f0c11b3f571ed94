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

  // past an edge the modulo bits wrap. The signs and angle bit 22 tell the unlimited index B = 256 from B = 0 where
  // neither or both signs are negative, and B = 128 from B = -128 where one is
  assign low_clear = beam_modulo[6:0] == 7'd0 && !angle_bit22_n;
  assign above = (!angle_sign && !rate_sign && (beam_modulo[7] || low_clear)) || (angle_sign != rate_sign && beam_modulo[7] && low_clear);
  assign below = angle_sign && rate_sign && !beam_modulo[7] && !low_clear;

  assign beam = above ? 8'h7f : below ? 8'h80 : beam_modulo;

endmodule
