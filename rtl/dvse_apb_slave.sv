// ============================================================================
// dvse_apb_slave.sv    APB slave with toggle handshake into core_clk
// ============================================================================

module dvse_apb_slave (
  input  logic        apb_clk,
  input  logic        reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        core_ready,
  input  logic        irq_core,
  output logic        request_toggle,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic core_ready_sync;
  logic pending;
  logic start;
  logic answered;
  logic [1:0] unused_address_bits;

  // ----------------------------------------------------------------------------
  // Synchronizers from core_clk
  // ----------------------------------------------------------------------------
  dvse_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clock    (apb_clk),
    .data_in  ({acknowledge_toggle, core_ready, irq_core}),
    .data_out ({acknowledge_sync, core_ready_sync, irq})
  );

  // ----------------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------------
  // The request leaves in the setup phase, since PADDR, PWRITE and PWDATA are
  // already valid there.
  assign start    = apb_psel & !apb_penable;
  assign answered = pending & (acknowledge_sync == request_toggle);

  always_ff @(posedge apb_clk) begin
    if (reset) begin
      pending        <= 1'b0;
      request_toggle <= 1'b0;
      apb_pready     <= 1'b1;
      apb_pslverr    <= 1'b1;
      apb_prdata     <= 32'd0;
    end else begin
      apb_pready <= 1'b0;

      if (start & core_ready_sync) begin
        pending        <= 1'b1;
        request_toggle <= !request_toggle;
      end

      // Core half still in reset
      if (start & !core_ready_sync) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= 32'd0;
      end

      if (answered) begin
        pending     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata  <= response_rdata;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Request fields
  // ----------------------------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_write   <= apb_pwrite;
      request_address <= apb_paddr[15:2];
      request_wdata   <= apb_pwdata;
    end
  end

  assign unused_address_bits = apb_paddr[1:0];

endmodule
