// ============================================================================
// dvse_compare.sv    Masked compare of captured pins
// ============================================================================

module dvse_compare
  import dvse_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     enable,

  input  logic                     expect_valid,
  input  logic [PINS_PER_LANE-1:0] expect_bits,
  input  logic [PINS_PER_LANE-1:0] mask,
  input  logic [PINS_PER_LANE-1:0] captured,

  output logic                     compared,
  output logic [PINS_PER_LANE-1:0] fail,
  output logic                     any_fail
);

  logic [PINS_PER_LANE-1:0] mismatch;

  assign mismatch = {PINS_PER_LANE{expect_valid & enable}} & ~mask & (captured ^ expect_bits);

  always_ff @(posedge clock) begin
    if (reset) begin
      compared <= 1'b0;
      fail     <= '0;
      any_fail <= 1'b0;
    end else begin
      compared <= expect_valid;
      fail     <= mismatch;
      any_fail <= |mismatch;
    end
  end

endmodule
