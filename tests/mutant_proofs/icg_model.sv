// ============================================================================
// icg_model.sv    Behavioral clock gate for the proofs with gated clocks
// ============================================================================

// The function of the integrated clock gate that dvse_clock_gate instantiates,
// for formal runs only: a latch that is open while CLK is low holds
// ENA | SE, and GCLK is CLK and the latched enable. The proof flow reads it in
// place of the library cell, which carries no function for Yosys.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
