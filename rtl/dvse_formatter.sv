// ============================================================================
// dvse_formatter.sv    Pin format, drive-enable override, north registers
// ============================================================================

module dvse_formatter
  import dvse_pkg::*;
(
  input  logic                       clock,
  input  logic                       free_clock,
  input  logic                       reset,
  input  logic                       run,

  input  logic [SLICE_BITS-1:0]      row_data,
  input  logic                       row_valid,

  input  logic [2*PINS_PER_LANE-1:0] pin_format,
  input  logic [PINS_PER_LANE-1:0]   drive_en_override,
  input  logic [PINS_PER_LANE-1:0]   drive_en_value,

  output logic [PINS_PER_LANE-1:0]   pin_drive,
  output logic [PINS_PER_LANE-1:0]   pin_drive_en,
  output logic [PINS_PER_LANE-1:0]   pin_expect,
  output logic [PINS_PER_LANE-1:0]   pin_mask,
  output logic                       pin_valid
);

  logic [PINS_PER_LANE-1:0] drive;
  logic [PINS_PER_LANE-1:0] drive_en;
  logic [PINS_PER_LANE-1:0] formatted_drive;
  logic [PINS_PER_LANE-1:0] formatted_drive_en;

  logic [PINS_PER_LANE-1:0] format_drive;
  logic [PINS_PER_LANE-1:0] format_drive_en;
  logic [PINS_PER_LANE-1:0] format_expect;
  logic [PINS_PER_LANE-1:0] format_mask;
  logic                     format_valid;

  assign drive    = row_data[DRIVE_LSB    +: PINS_PER_LANE];
  assign drive_en = row_data[DRIVE_EN_LSB +: PINS_PER_LANE];

  // ----------------------------------------------------------------------------
  // Per-pin format
  // ----------------------------------------------------------------------------
  // A row that is not valid (the pipeline after lane reset) leaves the pins
  // undriven.
  for (genvar p = 0; p < PINS_PER_LANE; p++) begin : g_pin
    logic [1:0] mode;

    assign mode = pin_format[2*p +: 2];

    always_comb begin
      case (mode)
        FORMAT_NORMAL:     formatted_drive[p] = row_valid & drive[p];
        FORMAT_INVERT:     formatted_drive[p] = row_valid & ~drive[p];
        FORMAT_FORCE_LOW:  formatted_drive[p] = 1'b0;
        FORMAT_FORCE_HIGH: formatted_drive[p] = row_valid;
      endcase
    end

    assign formatted_drive_en[p] = row_valid & (drive_en_override[p] ? drive_en_value[p] : drive_en[p]);
  end

  // ----------------------------------------------------------------------------
  // Format register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    format_drive    <= formatted_drive;
    format_drive_en <= formatted_drive_en;
    format_expect   <= row_data[EXPECT_LSB +: PINS_PER_LANE];
    format_mask     <= row_data[MASK_LSB   +: PINS_PER_LANE];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= row_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // North output register
  // ----------------------------------------------------------------------------
  // Data bits carry no reset. Lane reset holds the gate open for several
  // edges, which flushes the zeros of invalid rows through to the pins.
  always_ff @(posedge clock) begin
    pin_drive    <= format_drive;
    pin_drive_en <= format_drive_en;
    pin_expect   <= format_expect;
    pin_mask     <= format_mask;
  end

  // ----------------------------------------------------------------------------
  // Pin valid
  // ----------------------------------------------------------------------------
  // The output register takes the format row at every edge that the stall
  // gate passes. This flop runs on the free clock, so it falls in the first
  // cycle of a stall while the gated output register holds its row.
  always_ff @(posedge free_clock) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= run & format_valid;
    end
  end

endmodule
