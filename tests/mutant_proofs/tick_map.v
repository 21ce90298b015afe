// ============================================================================
// tick_map.v    Clocked flops as enabled flops of one step
// ============================================================================

// In the miters every flop updates once per proof step in which its clock
// input is high, so each clock input marks the steps that hold its rising
// edge. Clocks may then tick in any order, together or apart, without the
// extra sampling flops and clock-phase steps of clk2fflogic.
module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] next = CLK ? D : Q;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (next),
    .Q (Q)
  );
endmodule
