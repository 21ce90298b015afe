// ============================================================================
// dvse_top.sv    Vector streaming and compare engine, top level
// ============================================================================

module dvse_top
  import dvse_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 pin_clk,
  input  logic                 apb_clk,
  input  logic                 scan_clk,
  input  logic                 core_rst_n,
  input  logic                 pin_rst_n,
  input  logic                 apb_rst_n,
  input  logic [255:0]         s_axis_tdata,
  input  logic [7:0]           s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [15:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 irq,
  output logic [255:0]         pin_drive,
  output logic [255:0]         pin_drive_en,
  output logic [LANES-1:0]     pin_valid,
  input  logic [255:0]         pin_in,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Clocks and resets
  logic                              core_root;
  logic                              pin_root;
  logic                              apb_root;
  logic                              sel_clk;
  logic                              datapath_reset_n_raw;
  logic                              datapath_reset_n_sync;
  logic                              datapath_reset;
  logic                              datapath_ready;
  logic                              config_reset;
  logic                              crossing_reset_core;
  logic                              crossing_reset_n_core;
  logic                              crossing_reset_apb;

  // Mode and stall control
  logic                              clock_select;
  logic                              clock_force;
  logic [LANES:0]                    clock_select_done;
  logic                              halt;
  logic                              halted;
  logic                              lane_run;
  logic                              lane_rst;
  logic [4:0]                        pop_count;
  logic                              row_read;

  // Stream and rows
  logic                              beat_valid;
  logic                              beat_ready;
  logic                              beat_header;
  logic                              beat_last;
  logic                              beat_literal;
  logic                              beat_repeat;
  logic                              beat_alternate;
  logic                              beat_flush;
  logic                              beat_count_zero;
  logic                              beat_count_one;
  logic [STREAM_BITS-1:0]            beat_data;
  logic                              row_valid;
  logic                              row_ready;
  logic [ROW_BITS-1:0]               row_data;
  logic                              decoder_idle;
  logic                              last_beat;
  logic                              stream_error;
  logic                              block_idle;
  logic                              test_done;
  logic                              row_push;
  logic [9:0]                        rows_held;
  logic [9:0]                        unused_bank_fill;

  // Banks
  logic                              write_enable;
  logic                              write_bank;
  logic [BANK_ADDR_BITS-1:0]         write_address;
  logic                              read_enable;
  logic                              read_bank;
  logic [BANK_ADDR_BITS-1:0]         read_address;
  logic [LANES-1:0]                  vec_push;
  logic [LANES-1:0][SLICE_BITS-1:0]  vec_data;

  // Records and fail log
  logic [LANES-1:0]                  rec_valid;
  logic [LANES-1:0]                  rec_ready;
  logic [LANES-1:0][RECORD_BITS-1:0] rec_data;
  logic                              log_read_request;
  logic                              log_read_valid;
  logic [RECORD_BITS+2:0]            log_read_data;
  logic                              log_pop;
  logic                              log_clear;
  logic [8:0]                        log_count;
  logic [15:0]                       log_overflow;
  logic                              log_overflowed;

  // APB crossing
  logic                              request_toggle;
  logic                              request_write;
  logic [13:0]                       request_address;
  logic [31:0]                       request_wdata;
  logic                              acknowledge_toggle;
  logic [31:0]                       response_rdata;
  logic                              response_error;
  logic                              irq_core;

  // Lane configuration bus
  logic [LANES-1:0]                  cfg_req;
  logic                              cfg_write;
  logic [7:0]                        cfg_addr;
  logic [31:0]                       cfg_wdata;
  logic [LANES-1:0]                  cfg_ack;
  logic [LANES-1:0][31:0]            cfg_rdata;

  logic [TOP_CHAINS-1:0]             unused_top_scan_in;

  // ----------------------------------------------------------------------------
  // Clock roots
  // ----------------------------------------------------------------------------
  dvse_test_clock_mux u_core_test_clock_mux (
    .clock      (core_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (core_root)
  );

  dvse_test_clock_mux u_pin_test_clock_mux (
    .clock      (pin_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (pin_root)
  );

  dvse_test_clock_mux u_apb_test_clock_mux (
    .clock      (apb_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (apb_root)
  );

  // Same select as the lane muxes, so the stall decision is timed against
  // the lane clock in every mode
  dvse_clock_mux u_sel_clock_mux (
    .clock_0     (core_root),
    .clock_1     (pin_root),
    .select      (clock_select),
    .force_0     (clock_force),
    .reset_n     ({pin_rst_n, core_rst_n}),
    .scan_mode   (scan_mode),
    .clock_out   (sel_clk),
    .select_done (clock_select_done[LANES])
  );

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  dvse_reset_ctrl u_reset_ctrl (
    .core_clk              (core_root),
    .apb_clk               (apb_root),
    .core_rst_n            (core_rst_n),
    .pin_rst_n             (pin_rst_n),
    .apb_rst_n             (apb_rst_n),
    .force_reset           (clock_force),
    .lane_rst              (lane_rst),
    .datapath_reset_n_raw  (datapath_reset_n_raw),
    .datapath_reset_n_sync (datapath_reset_n_sync),
    .datapath_reset        (datapath_reset),
    .datapath_ready        (datapath_ready),
    .config_reset          (config_reset),
    .crossing_reset_core   (crossing_reset_core),
    .crossing_reset_n_core (crossing_reset_n_core),
    .crossing_reset_apb    (crossing_reset_apb)
  );

  // ----------------------------------------------------------------------------
  // Stream path
  // ----------------------------------------------------------------------------
  dvse_ingest u_ingest (
    .clock           (core_root),
    .reset           (datapath_reset),
    .reset_sync_n    (datapath_reset_n_sync),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_header     (beat_header),
    .beat_last       (beat_last),
    .beat_literal    (beat_literal),
    .beat_repeat     (beat_repeat),
    .beat_alternate  (beat_alternate),
    .beat_flush      (beat_flush),
    .beat_count_zero (beat_count_zero),
    .beat_count_one  (beat_count_one),
    .beat_data       (beat_data)
  );

  dvse_decoder u_decoder (
    .clock           (core_root),
    .reset           (datapath_reset),
    .reset_n_raw     (datapath_reset_n_raw),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_header     (beat_header),
    .beat_last       (beat_last),
    .beat_literal    (beat_literal),
    .beat_repeat     (beat_repeat),
    .beat_alternate  (beat_alternate),
    .beat_flush      (beat_flush),
    .beat_count_zero (beat_count_zero),
    .beat_count_one  (beat_count_one),
    .beat_data       (beat_data),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .idle            (decoder_idle),
    .last_beat       (last_beat),
    .stream_error    (stream_error)
  );

  dvse_bank_ctrl u_bank_ctrl (
    .clock         (core_root),
    .reset         (datapath_reset),
    .reset_n_raw   (datapath_reset_n_raw),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .decoder_idle  (decoder_idle),
    .last_beat     (last_beat),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .row_read      (row_read),
    .pop_count     (pop_count),
    .vec_push      (row_push),
    .bank_fill     (unused_bank_fill),
    .rows_held     (rows_held),
    .idle          (block_idle),
    .test_done     (test_done)
  );

  // ----------------------------------------------------------------------------
  // Bank pairs
  // ----------------------------------------------------------------------------
  dvse_bank_pair u_bank_pair_0 (
    .clock         (core_root),
    .reset         (datapath_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (row_data[0*SLICE_BITS +: SLICE_BITS]),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .vec_push      (vec_push[0]),
    .vec_data      (vec_data[0])
  );

  dvse_bank_pair u_bank_pair_1 (
    .clock         (core_root),
    .reset         (datapath_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (row_data[1*SLICE_BITS +: SLICE_BITS]),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .vec_push      (vec_push[1]),
    .vec_data      (vec_data[1])
  );

  dvse_bank_pair u_bank_pair_2 (
    .clock         (core_root),
    .reset         (datapath_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (row_data[2*SLICE_BITS +: SLICE_BITS]),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .vec_push      (vec_push[2]),
    .vec_data      (vec_data[2])
  );

  dvse_bank_pair u_bank_pair_3 (
    .clock         (core_root),
    .reset         (datapath_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (row_data[3*SLICE_BITS +: SLICE_BITS]),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .vec_push      (vec_push[3]),
    .vec_data      (vec_data[3])
  );

  dvse_bank_pair u_bank_pair_4 (
    .clock         (core_root),
    .reset         (datapath_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (row_data[4*SLICE_BITS +: SLICE_BITS]),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .vec_push      (vec_push[4]),
    .vec_data      (vec_data[4])
  );

  dvse_bank_pair u_bank_pair_5 (
    .clock         (core_root),
    .reset         (datapath_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (row_data[5*SLICE_BITS +: SLICE_BITS]),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .vec_push      (vec_push[5]),
    .vec_data      (vec_data[5])
  );

  dvse_bank_pair u_bank_pair_6 (
    .clock         (core_root),
    .reset         (datapath_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (row_data[6*SLICE_BITS +: SLICE_BITS]),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .vec_push      (vec_push[6]),
    .vec_data      (vec_data[6])
  );

  dvse_bank_pair u_bank_pair_7 (
    .clock         (core_root),
    .reset         (datapath_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (row_data[7*SLICE_BITS +: SLICE_BITS]),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .vec_push      (vec_push[7]),
    .vec_data      (vec_data[7])
  );

  // ----------------------------------------------------------------------------
  // Stall control
  // ----------------------------------------------------------------------------
  dvse_stall_ctrl u_stall_ctrl (
    .core_clk             (core_root),
    .sel_clk              (sel_clk),
    .datapath_reset       (datapath_reset),
    .datapath_reset_n_raw (datapath_reset_n_raw),
    .clock_select         (clock_select),
    .halt                 (halt),
    .row_read             (row_read),
    .pop_count            (pop_count),
    .lane_run             (lane_run),
    .lane_rst             (lane_rst),
    .halted               (halted)
  );

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------
  dvse_lane u_lane_0 (
    .core_clk          (core_root),
    .pin_clk           (pin_root),
    .core_rst_n        (core_rst_n),
    .pin_rst_n         (pin_rst_n),
    .vec_rst           (datapath_reset),
    .vec_push          (vec_push[0]),
    .vec_data          (vec_data[0]),
    .lane_run          (lane_run),
    .lane_rst          (lane_rst),
    .clock_select      (clock_select),
    .clock_force       (clock_force),
    .clock_select_done (clock_select_done[0]),
    .rec_valid         (rec_valid[0]),
    .rec_data          (rec_data[0]),
    .rec_ready         (rec_ready[0]),
    .cfg_req           (cfg_req[0]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[0]),
    .cfg_rdata         (cfg_rdata[0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .pin_drive         (pin_drive[0*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_drive_en      (pin_drive_en[0*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_valid         (pin_valid[0]),
    .pin_in            (pin_in[0*PINS_PER_LANE +: PINS_PER_LANE])
  );

  dvse_lane u_lane_1 (
    .core_clk          (core_root),
    .pin_clk           (pin_root),
    .core_rst_n        (core_rst_n),
    .pin_rst_n         (pin_rst_n),
    .vec_rst           (datapath_reset),
    .vec_push          (vec_push[1]),
    .vec_data          (vec_data[1]),
    .lane_run          (lane_run),
    .lane_rst          (lane_rst),
    .clock_select      (clock_select),
    .clock_force       (clock_force),
    .clock_select_done (clock_select_done[1]),
    .rec_valid         (rec_valid[1]),
    .rec_data          (rec_data[1]),
    .rec_ready         (rec_ready[1]),
    .cfg_req           (cfg_req[1]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[1]),
    .cfg_rdata         (cfg_rdata[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .pin_drive         (pin_drive[1*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_drive_en      (pin_drive_en[1*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_valid         (pin_valid[1]),
    .pin_in            (pin_in[1*PINS_PER_LANE +: PINS_PER_LANE])
  );

  dvse_lane u_lane_2 (
    .core_clk          (core_root),
    .pin_clk           (pin_root),
    .core_rst_n        (core_rst_n),
    .pin_rst_n         (pin_rst_n),
    .vec_rst           (datapath_reset),
    .vec_push          (vec_push[2]),
    .vec_data          (vec_data[2]),
    .lane_run          (lane_run),
    .lane_rst          (lane_rst),
    .clock_select      (clock_select),
    .clock_force       (clock_force),
    .clock_select_done (clock_select_done[2]),
    .rec_valid         (rec_valid[2]),
    .rec_data          (rec_data[2]),
    .rec_ready         (rec_ready[2]),
    .cfg_req           (cfg_req[2]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[2]),
    .cfg_rdata         (cfg_rdata[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .pin_drive         (pin_drive[2*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_drive_en      (pin_drive_en[2*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_valid         (pin_valid[2]),
    .pin_in            (pin_in[2*PINS_PER_LANE +: PINS_PER_LANE])
  );

  dvse_lane u_lane_3 (
    .core_clk          (core_root),
    .pin_clk           (pin_root),
    .core_rst_n        (core_rst_n),
    .pin_rst_n         (pin_rst_n),
    .vec_rst           (datapath_reset),
    .vec_push          (vec_push[3]),
    .vec_data          (vec_data[3]),
    .lane_run          (lane_run),
    .lane_rst          (lane_rst),
    .clock_select      (clock_select),
    .clock_force       (clock_force),
    .clock_select_done (clock_select_done[3]),
    .rec_valid         (rec_valid[3]),
    .rec_data          (rec_data[3]),
    .rec_ready         (rec_ready[3]),
    .cfg_req           (cfg_req[3]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[3]),
    .cfg_rdata         (cfg_rdata[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .pin_drive         (pin_drive[3*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_drive_en      (pin_drive_en[3*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_valid         (pin_valid[3]),
    .pin_in            (pin_in[3*PINS_PER_LANE +: PINS_PER_LANE])
  );

  dvse_lane u_lane_4 (
    .core_clk          (core_root),
    .pin_clk           (pin_root),
    .core_rst_n        (core_rst_n),
    .pin_rst_n         (pin_rst_n),
    .vec_rst           (datapath_reset),
    .vec_push          (vec_push[4]),
    .vec_data          (vec_data[4]),
    .lane_run          (lane_run),
    .lane_rst          (lane_rst),
    .clock_select      (clock_select),
    .clock_force       (clock_force),
    .clock_select_done (clock_select_done[4]),
    .rec_valid         (rec_valid[4]),
    .rec_data          (rec_data[4]),
    .rec_ready         (rec_ready[4]),
    .cfg_req           (cfg_req[4]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[4]),
    .cfg_rdata         (cfg_rdata[4]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[4*LANE_CHAINS +: LANE_CHAINS]),
    .pin_drive         (pin_drive[4*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_drive_en      (pin_drive_en[4*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_valid         (pin_valid[4]),
    .pin_in            (pin_in[4*PINS_PER_LANE +: PINS_PER_LANE])
  );

  dvse_lane u_lane_5 (
    .core_clk          (core_root),
    .pin_clk           (pin_root),
    .core_rst_n        (core_rst_n),
    .pin_rst_n         (pin_rst_n),
    .vec_rst           (datapath_reset),
    .vec_push          (vec_push[5]),
    .vec_data          (vec_data[5]),
    .lane_run          (lane_run),
    .lane_rst          (lane_rst),
    .clock_select      (clock_select),
    .clock_force       (clock_force),
    .clock_select_done (clock_select_done[5]),
    .rec_valid         (rec_valid[5]),
    .rec_data          (rec_data[5]),
    .rec_ready         (rec_ready[5]),
    .cfg_req           (cfg_req[5]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[5]),
    .cfg_rdata         (cfg_rdata[5]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[5*LANE_CHAINS +: LANE_CHAINS]),
    .pin_drive         (pin_drive[5*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_drive_en      (pin_drive_en[5*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_valid         (pin_valid[5]),
    .pin_in            (pin_in[5*PINS_PER_LANE +: PINS_PER_LANE])
  );

  dvse_lane u_lane_6 (
    .core_clk          (core_root),
    .pin_clk           (pin_root),
    .core_rst_n        (core_rst_n),
    .pin_rst_n         (pin_rst_n),
    .vec_rst           (datapath_reset),
    .vec_push          (vec_push[6]),
    .vec_data          (vec_data[6]),
    .lane_run          (lane_run),
    .lane_rst          (lane_rst),
    .clock_select      (clock_select),
    .clock_force       (clock_force),
    .clock_select_done (clock_select_done[6]),
    .rec_valid         (rec_valid[6]),
    .rec_data          (rec_data[6]),
    .rec_ready         (rec_ready[6]),
    .cfg_req           (cfg_req[6]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[6]),
    .cfg_rdata         (cfg_rdata[6]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[6*LANE_CHAINS +: LANE_CHAINS]),
    .pin_drive         (pin_drive[6*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_drive_en      (pin_drive_en[6*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_valid         (pin_valid[6]),
    .pin_in            (pin_in[6*PINS_PER_LANE +: PINS_PER_LANE])
  );

  dvse_lane u_lane_7 (
    .core_clk          (core_root),
    .pin_clk           (pin_root),
    .core_rst_n        (core_rst_n),
    .pin_rst_n         (pin_rst_n),
    .vec_rst           (datapath_reset),
    .vec_push          (vec_push[7]),
    .vec_data          (vec_data[7]),
    .lane_run          (lane_run),
    .lane_rst          (lane_rst),
    .clock_select      (clock_select),
    .clock_force       (clock_force),
    .clock_select_done (clock_select_done[7]),
    .rec_valid         (rec_valid[7]),
    .rec_data          (rec_data[7]),
    .rec_ready         (rec_ready[7]),
    .cfg_req           (cfg_req[7]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[7]),
    .cfg_rdata         (cfg_rdata[7]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[7*LANE_CHAINS +: LANE_CHAINS]),
    .pin_drive         (pin_drive[7*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_drive_en      (pin_drive_en[7*PINS_PER_LANE +: PINS_PER_LANE]),
    .pin_valid         (pin_valid[7]),
    .pin_in            (pin_in[7*PINS_PER_LANE +: PINS_PER_LANE])
  );

  // ----------------------------------------------------------------------------
  // Fail log
  // ----------------------------------------------------------------------------
  dvse_fail_merger u_fail_merger (
    .core_clk         (core_root),
    .reset            (datapath_reset),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .log_read_request (log_read_request),
    .log_read_valid   (log_read_valid),
    .log_read_data    (log_read_data),
    .log_pop          (log_pop),
    .log_clear        (log_clear),
    .log_count        (log_count),
    .log_overflow     (log_overflow),
    .log_overflowed   (log_overflowed)
  );

  // ----------------------------------------------------------------------------
  // Registers and APB
  // ----------------------------------------------------------------------------
  dvse_apb_slave u_apb_slave (
    .apb_clk            (apb_root),
    .reset              (crossing_reset_apb),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .core_ready         (crossing_reset_n_core),
    .irq_core           (irq_core),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error)
  );

  dvse_csr u_csr (
    .core_clk           (core_root),
    .crossing_reset     (crossing_reset_core),
    .config_reset       (config_reset),
    .datapath_reset     (datapath_reset),
    .datapath_ready     (datapath_ready),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .irq_core           (irq_core),
    .halt               (halt),
    .clock_select       (clock_select),
    .clock_force        (clock_force),
    .clock_select_done  (clock_select_done),
    .run                (lane_run),
    .halted             (halted),
    .vec_push           (row_push),
    .rows_held          (rows_held),
    .idle               (block_idle),
    .test_done          (test_done),
    .stream_error       (stream_error),
    .log_read_request   (log_read_request),
    .log_read_valid     (log_read_valid),
    .log_read_data      (log_read_data),
    .log_pop            (log_pop),
    .log_clear          (log_clear),
    .log_count          (log_count),
    .log_overflow       (log_overflow),
    .log_overflowed     (log_overflowed),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata)
  );

  // ----------------------------------------------------------------------------
  // Top scan chains
  // ----------------------------------------------------------------------------
  // The flow stitches the top's own chains between these ports.
  assign unused_top_scan_in                    = scan_in[SCAN_CHAINS-1 -: TOP_CHAINS];
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
