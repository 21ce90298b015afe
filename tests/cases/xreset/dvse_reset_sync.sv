// ============================================================================
// dvse_reset_sync.sv    Faulty reset synchronizer that never asserts
// ============================================================================

// The input is left unconnected, so the output rises two edges after power-up
// and the logic behind it is never reset. The reset check must fail on it.
module dvse_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_n;

  always_ff @(posedge clock) begin
    first_n     <= 1'b1;
    reset_out_n <= first_n;
  end

endmodule
