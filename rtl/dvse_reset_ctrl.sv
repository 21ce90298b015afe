// ============================================================================
// dvse_reset_ctrl.sv    Reset synchronizers and datapath ready
// ============================================================================

module dvse_reset_ctrl (
  input  logic core_clk,
  input  logic apb_clk,
  input  logic core_rst_n,
  input  logic pin_rst_n,
  input  logic apb_rst_n,
  input  logic force_reset,
  input  logic lane_rst,
  output logic datapath_reset_n_raw,
  output logic datapath_reset_n_sync,
  output logic datapath_reset,
  output logic datapath_ready,
  output logic config_reset,
  output logic crossing_reset_core,
  output logic crossing_reset_n_core,
  output logic crossing_reset_apb
);

  logic config_reset_n_sync;
  logic crossing_reset_n_raw;
  logic crossing_reset_n_apb;
  logic lane_reset_core;
  logic lane_reset_seen;

  // ----------------------------------------------------------------------------
  // Datapath reset
  // ----------------------------------------------------------------------------
  // clock_force holds the datapath in reset, so a recovery from a stopped
  // pin_clk always restarts every lane from the same state.
  assign datapath_reset_n_raw = core_rst_n & pin_rst_n & !force_reset;

  dvse_reset_sync u_datapath_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (datapath_reset_n_raw),
    .reset_out_n (datapath_reset_n_sync)
  );

  dvse_sync #(
    .WIDTH (1)
  ) u_lane_reset_sync (
    .clock    (core_clk),
    .data_in  (lane_rst),
    .data_out (lane_reset_core)
  );

  // One register drives the lanes' vec_rst and the top units, so every
  // core-side crossing half leaves reset on the same edge. It is held until
  // lane_rst has been seen high and then low, because in freerun sel_clk
  // stops during the reset and the sel_clk halves are only cleared once the
  // muxes reopen.
  always_ff @(posedge core_clk) begin
    if (!datapath_reset_n_sync) begin
      lane_reset_seen <= 1'b0;
      datapath_reset  <= 1'b1;
    end else begin
      if (lane_reset_core) begin
        lane_reset_seen <= 1'b1;
      end
      datapath_reset <= !lane_reset_seen | lane_reset_core;
    end
  end

  assign datapath_ready = !datapath_reset;

  // ----------------------------------------------------------------------------
  // Configuration reset
  // ----------------------------------------------------------------------------
  dvse_reset_sync u_config_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (config_reset_n_sync)
  );

  assign config_reset = !config_reset_n_sync;

  // ----------------------------------------------------------------------------
  // APB crossing reset
  // ----------------------------------------------------------------------------
  assign crossing_reset_n_raw = apb_rst_n & core_rst_n;

  dvse_reset_sync u_crossing_core_sync (
    .clock       (core_clk),
    .reset_in_n  (crossing_reset_n_raw),
    .reset_out_n (crossing_reset_n_core)
  );

  dvse_reset_sync u_crossing_apb_sync (
    .clock       (apb_clk),
    .reset_in_n  (crossing_reset_n_raw),
    .reset_out_n (crossing_reset_n_apb)
  );

  assign crossing_reset_core = !crossing_reset_n_core;
  assign crossing_reset_apb  = !crossing_reset_n_apb;

endmodule
