// ============================================================================
// dvse_capture.sv    North pin input capture register
// ============================================================================

module dvse_capture
  import dvse_pkg::*;
(
  input  logic                     clock,
  input  logic [PINS_PER_LANE-1:0] pin_in,
  output logic [PINS_PER_LANE-1:0] captured
);

  always_ff @(posedge clock) begin
    captured <= pin_in;
  end

endmodule
