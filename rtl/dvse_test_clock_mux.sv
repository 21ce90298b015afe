// ============================================================================
// dvse_test_clock_mux.sv    Scan clock select at a clock root
// ============================================================================

module dvse_test_clock_mux (
  input  logic clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic clock_out
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_scan_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  // scan_mode is static in every mode, so this AND-OR select never switches
  // under a running clock.
  AO22x2_ASAP7_75t_R u_select (
    .A1 (clock),
    .A2 (scan_mode_n),
    .B1 (scan_clock),
    .B2 (scan_mode),
    .Y  (clock_out)
  );

endmodule
