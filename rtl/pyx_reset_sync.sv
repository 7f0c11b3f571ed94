module pyx_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset,
  output logic reset_early
);

  logic stage1;
  logic stage2;
  logic stage3;

  // the early reset is taken after the second flop, so the first one feeds nothing but the second
  always_ff @(posedge clock) begin
    stage1 <= !reset_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign reset_early = stage2;
  assign reset = stage3;

endmodule
