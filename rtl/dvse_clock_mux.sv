// ============================================================================
// dvse_clock_mux.sv    Glitch-free two-clock select with forced leg 0
// ============================================================================

module dvse_clock_mux (
  input  logic       clock_0,
  input  logic       clock_1,
  input  logic       select,
  input  logic       force_0,
  input  logic [1:0] reset_n,
  input  logic       scan_mode,
  output logic       clock_out,
  output logic       select_done
);

  logic leg_0_want;
  logic leg_0_sync_n;
  logic leg_0_enable;
  logic leg_0_open;
  logic leg_0_clock;

  logic leg_1_want;
  logic leg_1_sync_n;
  logic leg_1_enable;
  logic leg_1_open;
  logic leg_1_clock;
  logic leg_1_clear_n;
  logic clock_1_n;

  logic force_0_n;
  logic scan_mode_n;

  // ----------------------------------------------------------------------------
  // Leg requests
  // ----------------------------------------------------------------------------
  // Each leg asks to open only once the other leg's enable flop reads closed.
  assign leg_0_want = (~select | force_0) & ~leg_1_enable;
  assign leg_1_want = select & ~leg_0_enable;

  // ----------------------------------------------------------------------------
  // Leg 0 enable, falling edge of clock_0
  // ----------------------------------------------------------------------------
  // The kit flops store the inverse of D, so two stages in series give the
  // request back at true polarity.
  DFFLQNx1_ASAP7_75t_R u_leg_0_sync (
    .D   (leg_0_want),
    .CLK (clock_0),
    .QN  (leg_0_sync_n)
  );

  DFFLQNx1_ASAP7_75t_R u_leg_0_enable (
    .D   (leg_0_sync_n),
    .CLK (clock_0),
    .QN  (leg_0_enable)
  );

  // ----------------------------------------------------------------------------
  // Leg 1 clear
  // ----------------------------------------------------------------------------
  // Either raw reset or force_0 closes leg 1 without a clock_1 edge, so a
  // stopped clock_1 can never hold the leg open.
  INVx1_ASAP7_75t_R u_force_inverter (
    .A (force_0),
    .Y (force_0_n)
  );

  AND3x1_ASAP7_75t_R u_leg_1_clear (
    .A (reset_n[0]),
    .B (reset_n[1]),
    .C (force_0_n),
    .Y (leg_1_clear_n)
  );

  // ----------------------------------------------------------------------------
  // Leg 1 enable, falling edge of clock_1
  // ----------------------------------------------------------------------------
  // The kit has no falling-edge flop with a clear, so the rising-edge cell
  // runs on the inverted clock.
  INVx1_ASAP7_75t_R u_clock_1_inverter (
    .A (clock_1),
    .Y (clock_1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_leg_1_sync (
    .D      (leg_1_want),
    .CLK    (clock_1_n),
    .RESETN (leg_1_clear_n),
    .SETN   (1'b1),
    .QN     (leg_1_sync_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_leg_1_enable (
    .D      (leg_1_sync_n),
    .CLK    (clock_1_n),
    .RESETN (1'b1),
    .SETN   (leg_1_clear_n),
    .QN     (leg_1_enable)
  );

  // ----------------------------------------------------------------------------
  // Scan override
  // ----------------------------------------------------------------------------
  INVx1_ASAP7_75t_R u_scan_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  OR2x2_ASAP7_75t_R u_leg_0_test (
    .A (leg_0_enable),
    .B (scan_mode),
    .Y (leg_0_open)
  );

  AND2x2_ASAP7_75t_R u_leg_1_test (
    .A (leg_1_enable),
    .B (scan_mode_n),
    .Y (leg_1_open)
  );

  // ----------------------------------------------------------------------------
  // Clock path
  // ----------------------------------------------------------------------------
  AND2x2_ASAP7_75t_R u_leg_0_gate (
    .A (clock_0),
    .B (leg_0_open),
    .Y (leg_0_clock)
  );

  AND2x2_ASAP7_75t_R u_leg_1_gate (
    .A (clock_1),
    .B (leg_1_open),
    .Y (leg_1_clock)
  );

  OR2x4_ASAP7_75t_R u_output_gate (
    .A (leg_0_clock),
    .B (leg_1_clock),
    .Y (clock_out)
  );

  // ----------------------------------------------------------------------------
  // Select status
  // ----------------------------------------------------------------------------
  assign select_done = select ? (leg_1_enable & ~leg_0_enable) : (leg_0_enable & ~leg_1_enable);

endmodule
