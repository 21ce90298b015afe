// ============================================================================
// dvse_lane.sv    Vector lane of 32 pins
// ============================================================================

module dvse_lane
  import dvse_pkg::*;
#(
  parameter int EXPECT_DEPTH = 24
) (
  input  logic                     core_clk,
  input  logic                     pin_clk,
  input  logic                     core_rst_n,
  input  logic                     pin_rst_n,

  input  logic                     vec_rst,
  input  logic                     vec_push,
  input  logic [SLICE_BITS-1:0]    vec_data,

  input  logic                     lane_run,
  input  logic                     lane_rst,
  input  logic                     clock_select,
  input  logic                     clock_force,
  output logic                     clock_select_done,

  output logic                     rec_valid,
  output logic [RECORD_BITS-1:0]   rec_data,
  input  logic                     rec_ready,

  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [7:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out,

  output logic [PINS_PER_LANE-1:0] pin_drive,
  output logic [PINS_PER_LANE-1:0] pin_drive_en,
  output logic                     pin_valid,
  input  logic [PINS_PER_LANE-1:0] pin_in
);

  logic                        lane_clk_free;
  logic                        lane_clk;
  logic                        core_side_reset;

  logic [SLICE_BITS-1:0]       row_data;
  logic                        row_valid;

  logic [2*PINS_PER_LANE-1:0]  pin_format;
  logic [PINS_PER_LANE-1:0]    drive_en_override;
  logic [PINS_PER_LANE-1:0]    drive_en_value;
  logic [4:0]                  expect_delay;
  logic                        compare_enable;
  logic                        counter_clear;

  logic [PINS_PER_LANE-1:0]    pin_expect;
  logic [PINS_PER_LANE-1:0]    pin_mask;
  logic [PINS_PER_LANE-1:0]    captured;

  logic                        delayed_valid;
  logic [PINS_PER_LANE-1:0]    delayed_expect;
  logic [PINS_PER_LANE-1:0]    delayed_mask;

  logic                        compared;
  logic [PINS_PER_LANE-1:0]    fail;
  logic                        any_fail;

  logic [16*PINS_PER_LANE-1:0] fail_counts;
  logic [15:0]                 record_drops;
  logic [STAMP_BITS-1:0]       stamp;

  // ----------------------------------------------------------------------------
  // Lane clocks
  // ----------------------------------------------------------------------------
  dvse_clock_mux u_clock_mux (
    .clock_0     (core_clk),
    .clock_1     (pin_clk),
    .select      (clock_select),
    .force_0     (clock_force),
    .reset_n     ({pin_rst_n, core_rst_n}),
    .scan_mode   (scan_mode),
    .clock_out   (lane_clk_free),
    .select_done (clock_select_done)
  );

  dvse_clock_gate u_stall_gate (
    .clock       (lane_clk_free),
    .enable      (lane_run | lane_rst),
    .test_enable (scan_en),
    .gated_clock (lane_clk)
  );

  // ----------------------------------------------------------------------------
  // Drive path
  // ----------------------------------------------------------------------------
  dvse_vector_fifo u_vector_fifo (
    .write_clock (core_clk),
    .write_reset (vec_rst),
    .push        (vec_push),
    .push_data   (vec_data),
    .read_clock  (lane_clk),
    .read_reset  (lane_rst),
    .read_data   (row_data),
    .read_valid  (row_valid),
    .scan_en     (scan_en)
  );

  dvse_formatter u_formatter (
    .clock             (lane_clk),
    .free_clock        (lane_clk_free),
    .reset             (lane_rst),
    .run               (lane_run),
    .row_data          (row_data),
    .row_valid         (row_valid),
    .pin_format        (pin_format),
    .drive_en_override (drive_en_override),
    .drive_en_value    (drive_en_value),
    .pin_drive         (pin_drive),
    .pin_drive_en      (pin_drive_en),
    .pin_expect        (pin_expect),
    .pin_mask          (pin_mask),
    .pin_valid         (pin_valid)
  );

  // ----------------------------------------------------------------------------
  // Compare path
  // ----------------------------------------------------------------------------
  dvse_capture u_capture (
    .clock    (lane_clk_free),
    .pin_in   (pin_in),
    .captured (captured)
  );

  dvse_expect_delay #(
    .DEPTH (EXPECT_DEPTH)
  ) u_expect_delay (
    .clock      (lane_clk_free),
    .reset      (lane_rst),
    .delay      (expect_delay),
    .in_valid   (pin_valid),
    .in_expect  (pin_expect),
    .in_mask    (pin_mask),
    .out_valid  (delayed_valid),
    .out_expect (delayed_expect),
    .out_mask   (delayed_mask)
  );

  dvse_compare u_compare (
    .clock        (lane_clk_free),
    .reset        (lane_rst),
    .enable       (compare_enable),
    .expect_valid (delayed_valid),
    .expect_bits  (delayed_expect),
    .mask         (delayed_mask),
    .captured     (captured),
    .compared     (compared),
    .fail         (fail),
    .any_fail     (any_fail)
  );

  dvse_fail_counters u_fail_counters (
    .clock  (lane_clk_free),
    .reset  (lane_rst),
    .clear  (counter_clear),
    .fail   (fail),
    .counts (fail_counts)
  );

  dvse_fail_record u_fail_record (
    .lane_clock   (lane_clk_free),
    .lane_reset   (lane_rst),
    .compared     (compared),
    .fail         (fail),
    .any_fail     (any_fail),
    .clear_drops  (counter_clear),
    .stamp        (stamp),
    .drops        (record_drops),
    .core_clock   (core_clk),
    .core_reset   (core_side_reset),
    .record_valid (rec_valid),
    .record_data  (rec_data),
    .record_ready (rec_ready),
    .scan_en      (scan_en)
  );

  // ----------------------------------------------------------------------------
  // Lane registers
  // ----------------------------------------------------------------------------
  dvse_lane_csr #(
    .EXPECT_DEPTH (EXPECT_DEPTH)
  ) u_lane_csr (
    .core_clock        (core_clk),
    .vector_reset      (vec_rst),
    .core_reset        (core_side_reset),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .lane_clock        (lane_clk_free),
    .lane_reset        (lane_rst),
    .pin_format        (pin_format),
    .drive_en_override (drive_en_override),
    .drive_en_value    (drive_en_value),
    .expect_delay      (expect_delay),
    .compare_enable    (compare_enable),
    .counter_clear     (counter_clear),
    .fail_counts       (fail_counts),
    .record_drops      (record_drops),
    .stamp             (stamp)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------
  // Chains are stitched after synthesis, so the outputs are tied here.
  assign scan_out = '0;

endmodule
