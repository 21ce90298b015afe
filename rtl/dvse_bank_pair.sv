// ============================================================================
// dvse_bank_pair.sv    Even and odd row banks of one lane
// ============================================================================

module dvse_bank_pair
  import dvse_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      write_enable,
  input  logic                      write_bank,
  input  logic [BANK_ADDR_BITS-1:0] write_address,
  input  logic [SLICE_BITS-1:0]     write_data,
  input  logic                      read_enable,
  input  logic                      read_bank,
  input  logic [BANK_ADDR_BITS-1:0] read_address,

  output logic                      vec_push,
  output logic [SLICE_BITS-1:0]     vec_data
);

  logic                  read_even;
  logic                  read_odd;
  logic                  write_even;
  logic                  write_odd;
  logic [SLICE_BITS-1:0] even_data;
  logic [SLICE_BITS-1:0] odd_data;
  logic                  read_valid;
  logic                  read_from_even;
  logic                  read_from_odd;
  logic                  read_clock;

  // ----------------------------------------------------------------------------
  // Bank ports
  // ----------------------------------------------------------------------------
  assign read_even  = read_enable & !read_bank;
  assign read_odd   = read_enable & read_bank;
  assign write_even = write_enable & !write_bank;
  assign write_odd  = write_enable & write_bank;

  dvse_sram_256x128 u_bank_even (
    .clk        (clock),
    .enable     (read_even | write_even),
    .write      (write_even),
    .address    (read_even ? read_address : write_address),
    .write_data (write_data),
    .read_data  (even_data)
  );

  dvse_sram_256x128 u_bank_odd (
    .clk        (clock),
    .enable     (read_odd | write_odd),
    .write      (write_odd),
    .address    (read_odd ? read_address : write_address),
    .write_data (write_data),
    .read_data  (odd_data)
  );

  // ----------------------------------------------------------------------------
  // Read register and lane push
  // ----------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      vec_push   <= 1'b0;
    end else begin
      read_valid <= read_enable;
      vec_push   <= read_valid;
    end
  end

  // Both select polarities are flops, so the read register input is one
  // AND-OR gate a bit.
  always_ff @(posedge clock) begin
    read_from_even <= read_even;
    read_from_odd  <= read_odd;
  end

  dvse_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    vec_data <= (even_data & {SLICE_BITS{read_from_even}}) | (odd_data & {SLICE_BITS{read_from_odd}});
  end

endmodule
