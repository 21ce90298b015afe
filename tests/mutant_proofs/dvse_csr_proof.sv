// ============================================================================
// dvse_csr_proof.sv    Top register miter from the crossing reset
// ============================================================================

module dvse_csr_proof (
  input logic          core_clk,
  input logic          crossing_reset,
  input logic          config_reset,
  input logic          datapath_reset,
  input logic          datapath_ready,
  input logic          request_toggle,
  input logic          request_write,
  input logic [13:0]   request_address,
  input logic [31:0]   request_wdata,
  input logic [8:0]    clock_select_done,
  input logic          run,
  input logic          halted,
  input logic          vec_push,
  input logic [9:0]    rows_held,
  input logic          idle,
  input logic          test_done,
  input logic          stream_error,
  input logic          log_read_valid,
  input logic [82:0]   log_read_data,
  input logic [8:0]    log_count,
  input logic [15:0]   log_overflow,
  input logic          log_overflowed,
  input logic [7:0]    cfg_ack,
  input logic [255:0]  cfg_rdata
);

  // Flops update in steps with core_clk high (tick_map.v)
  `include "miter.svh"

  // ----------------------------------------------------------------------------
  // Input rules
  // ----------------------------------------------------------------------------
  // Every other input is free in every cycle.
  always @* begin
    // One clock, so every step is a core_clk cycle
    assume (core_clk);

    // Start in the APB crossing reset, which clears the lane access timer
    if ($initstate) begin
      assume (crossing_reset);
    end
  end

endmodule
