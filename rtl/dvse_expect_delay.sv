// ============================================================================
// dvse_expect_delay.sv    Programmable delay line for expect and mask
// ============================================================================

module dvse_expect_delay
  import dvse_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic [4:0]               delay,

  input  logic                     in_valid,
  input  logic [PINS_PER_LANE-1:0] in_expect,
  input  logic [PINS_PER_LANE-1:0] in_mask,

  output logic                     out_valid,
  output logic [PINS_PER_LANE-1:0] out_expect,
  output logic [PINS_PER_LANE-1:0] out_mask
);

  localparam int ENTRY_BITS = 2 * PINS_PER_LANE;

  logic [DEPTH-1:1]      insert;
  logic [DEPTH-1:0]      valid;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  // ----------------------------------------------------------------------------
  // Insert point
  // ----------------------------------------------------------------------------
  // A row enters at stage DEPTH - delay and leaves from the last stage, so no
  // wide tap mux sits in front of the compare. Stages ahead of the insert
  // point carry nothing of use, and stage 0 is the insert point for the
  // longest delay. The decoded insert point is registered because each bit
  // fans out to a whole stage, so a new delay takes effect one edge later.
  always_ff @(posedge clock) begin
    for (int k = 1; k < DEPTH; k++) begin
      insert[k] <= delay == 5'(DEPTH - k);
    end
  end

  // ----------------------------------------------------------------------------
  // Stages
  // ----------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    entry[0] <= {in_mask, in_expect};
    for (int k = 1; k < DEPTH; k++) begin
      entry[k] <= insert[k] ? {in_mask, in_expect} : entry[k-1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid[0] <= in_valid;
      for (int k = 1; k < DEPTH; k++) begin
        valid[k] <= insert[k] ? in_valid : valid[k-1];
      end
    end
  end

  assign out_valid  = valid[DEPTH-1];
  assign out_expect = entry[DEPTH-1][0             +: PINS_PER_LANE];
  assign out_mask   = entry[DEPTH-1][PINS_PER_LANE +: PINS_PER_LANE];

endmodule
