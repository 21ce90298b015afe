// ============================================================================
// dvse_fail_counters.sv    Per-pin saturating fail counters
// ============================================================================

module dvse_fail_counters
  import dvse_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        clear,
  input  logic [PINS_PER_LANE-1:0]    fail,
  output logic [16*PINS_PER_LANE-1:0] counts
);

  for (genvar p = 0; p < PINS_PER_LANE; p++) begin : g_pin
    logic [15:0] count;

    always_ff @(posedge clock) begin
      if (reset | clear) begin
        count <= '0;
      end else if (fail[p] & ~&count) begin
        count <= count + 1'b1;
      end
    end

    assign counts[16*p +: 16] = count;
  end

endmodule
