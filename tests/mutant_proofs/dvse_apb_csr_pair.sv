// ============================================================================
// dvse_apb_csr_pair.sv    APB slave and top registers as joined in dvse_top
// ============================================================================

// The two halves of the APB toggle handshake, connected as dvse_top connects
// them, for the equivalence proof of a mutant whose effect depends on when the
// core_clk half samples the request fields. The resets enter as the outputs of
// the crossing reset synchronizers (dvse_reset_ctrl), which the proof file
// models.
module dvse_apb_csr_pair
  import dvse_pkg::*;
(
  input  logic                     apb_clk,
  input  logic                     core_clk,
  input  logic                     crossing_reset_apb,
  input  logic                     crossing_reset_core,
  input  logic                     config_reset,
  input  logic                     datapath_reset,
  input  logic                     datapath_ready,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [15:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  output logic                     irq,

  output logic                     halt,
  output logic                     clock_select,
  output logic                     clock_force,
  input  logic [LANES:0]           clock_select_done,
  input  logic                     run,
  input  logic                     halted,
  input  logic                     vec_push,
  input  logic [9:0]               rows_held,
  input  logic                     idle,
  input  logic                     test_done,
  input  logic                     stream_error,
  output logic                     log_read_request,
  input  logic                     log_read_valid,
  input  logic [RECORD_BITS+2:0]   log_read_data,
  output logic                     log_pop,
  output logic                     log_clear,
  input  logic [8:0]               log_count,
  input  logic [15:0]              log_overflow,
  input  logic                     log_overflowed,
  output logic [LANES-1:0]         cfg_req,
  output logic                     cfg_write,
  output logic [7:0]               cfg_addr,
  output logic [31:0]              cfg_wdata,
  input  logic [LANES-1:0]         cfg_ack,
  input  logic [LANES-1:0][31:0]   cfg_rdata
);

  logic        irq_core;
  logic        request_toggle;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  dvse_apb_slave u_apb_slave (
    .apb_clk            (apb_clk),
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
    .core_ready         (!crossing_reset_core),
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
    .core_clk           (core_clk),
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
    .run                (run),
    .halted             (halted),
    .vec_push           (vec_push),
    .rows_held          (rows_held),
    .idle               (idle),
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

endmodule
