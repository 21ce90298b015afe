// ============================================================================
// dvse_reset_sync.sv    Reset synchronizer, asynchronous assert
// ============================================================================

module dvse_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_n;

  // The kit flops store the inverse of D. The first stage presets its output
  // high in reset and loads low after release, and the second stage inverts
  // that back, so reset_out_n rises on the second edge after release.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .D      (1'b1),
    .CLK    (clock),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .D      (first_n),
    .CLK    (clock),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (reset_out_n)
  );

endmodule
