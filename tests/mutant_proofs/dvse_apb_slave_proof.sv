// ============================================================================
// dvse_apb_slave_proof.sv    APB slave miter under the APB protocol
// ============================================================================

module dvse_apb_slave_proof (
  input logic         apb_clk,
  input logic         reset,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [15:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic         core_ready,
  input logic         irq_core,
  input logic         acknowledge_toggle,
  input logic [31:0]  response_rdata,
  input logic         response_error
);

  // Flops update in steps with apb_clk high (tick_map.v)
  `include "miter.svh"

  // ----------------------------------------------------------------------------
  // Transfer history
  // ----------------------------------------------------------------------------
  reg        transfer_last = 1'b0;
  reg        ready_last    = 1'b0;
  reg [48:0] fields_last   = '0;

  wire [48:0] fields = {apb_pwrite, apb_paddr, apb_pwdata};

  always @($global_clock) begin
    transfer_last <= apb_psel;
    ready_last    <= apb_penable & gold_apb_pready;
    fields_last   <= fields;
  end

  // ----------------------------------------------------------------------------
  // Input rules
  // ----------------------------------------------------------------------------
  // The core side of the toggle handshake is left free.
  always @* begin
    // One clock, so every step is an apb_clk cycle
    assume (apb_clk);

    // Start with a setup phase in reset, so that the first difference is
    // one of a transfer and not of a power-up value
    if ($initstate) begin
      assume (reset);
      assume (apb_psel & !apb_penable);
    end else if (transfer_last & !ready_last) begin
      // APB: the access phase follows the setup phase and holds its fields
      // until PREADY
      assume (apb_psel & apb_penable);
      assume (fields == fields_last);
    end else begin
      assume (!apb_penable);
    end
  end

endmodule
