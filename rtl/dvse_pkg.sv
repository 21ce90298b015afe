// ============================================================================
// dvse_pkg.sv    Shared widths, opcodes and register indices
// ============================================================================

package dvse_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int LANES          = 8;
  localparam int PINS_PER_LANE  = 32;
  localparam int SLICE_BITS     = 128;
  localparam int ROW_BITS       = LANES * SLICE_BITS;
  localparam int STREAM_BITS    = 256;
  localparam int BEATS_PER_ROW  = ROW_BITS / STREAM_BITS;
  localparam int BANK_WORDS     = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int FIFO_ROWS      = 8;
  localparam int STAMP_BITS     = 48;
  localparam int RECORD_BITS    = STAMP_BITS + PINS_PER_LANE;
  localparam int LOG_RECORDS    = 256;
  localparam int LANE_CHAINS    = 5;
  localparam int TOP_CHAINS     = 8;
  localparam int SCAN_CHAINS    = LANES * LANE_CHAINS + TOP_CHAINS;

  // ----------------------------------------------------------------------------
  // Slice fields
  // ----------------------------------------------------------------------------
  localparam int DRIVE_LSB    = 0;
  localparam int DRIVE_EN_LSB = 32;
  localparam int EXPECT_LSB   = 64;
  localparam int MASK_LSB     = 96;

  // ----------------------------------------------------------------------------
  // Stream opcodes
  // ----------------------------------------------------------------------------
  localparam logic [7:0] OP_LITERAL   = 8'h01;
  localparam logic [7:0] OP_REPEAT    = 8'h02;
  localparam logic [7:0] OP_ALTERNATE = 8'h03;
  localparam logic [7:0] OP_FLUSH     = 8'h04;

  // ----------------------------------------------------------------------------
  // Pin formats
  // ----------------------------------------------------------------------------
  localparam logic [1:0] FORMAT_NORMAL     = 2'b00;
  localparam logic [1:0] FORMAT_INVERT     = 2'b01;
  localparam logic [1:0] FORMAT_FORCE_LOW  = 2'b10;
  localparam logic [1:0] FORMAT_FORCE_HIGH = 2'b11;

  // ----------------------------------------------------------------------------
  // Top registers (byte addresses)
  // ----------------------------------------------------------------------------
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0004;
  localparam logic [15:0] REG_STATUS       = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS   = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE   = 16'h0010;
  localparam logic [15:0] REG_ROW_COUNT    = 16'h0014;
  localparam logic [15:0] REG_LOST_ROWS    = 16'h0018;
  localparam logic [15:0] REG_LOG_COUNT    = 16'h0020;
  localparam logic [15:0] REG_LOG_OVERFLOW = 16'h0024;
  localparam logic [15:0] REG_LOG_POP      = 16'h0028;
  localparam logic [15:0] REG_LOG_CLEAR    = 16'h002C;
  localparam logic [15:0] REG_LOG_MASK     = 16'h0030;
  localparam logic [15:0] REG_LOG_STAMP_LO = 16'h0034;
  localparam logic [15:0] REG_LOG_STAMP_HI = 16'h0038;
  localparam logic [15:0] LANE_WINDOW_BASE = 16'h1000;
  localparam logic [15:0] LANE_WINDOW_SIZE = 16'h0400;

  localparam logic [31:0] ID_VALUE = 32'h4456_0001;

  // ----------------------------------------------------------------------------
  // Interrupt bits
  // ----------------------------------------------------------------------------
  localparam int IRQ_TEST_DONE     = 0;
  localparam int IRQ_STREAM_ERROR  = 1;
  localparam int IRQ_LOG_NOT_EMPTY = 2;
  localparam int IRQ_LOG_OVERFLOW  = 3;
  localparam int IRQ_MODE_DONE     = 4;
  localparam int IRQ_MODE_ABORT    = 5;
  localparam int IRQ_BITS          = 6;

  // ----------------------------------------------------------------------------
  // Lane registers (configuration bus index)
  // ----------------------------------------------------------------------------
  localparam logic [7:0] LANE_FORMAT0       = 8'h00;
  localparam logic [7:0] LANE_FORMAT1       = 8'h01;
  localparam logic [7:0] LANE_DEN_OVR_EN    = 8'h02;
  localparam logic [7:0] LANE_DEN_OVR_VAL   = 8'h03;
  localparam logic [7:0] LANE_EXPECT_DELAY  = 8'h04;
  localparam logic [7:0] LANE_COMPARE_CTRL  = 8'h05;
  localparam logic [7:0] LANE_COUNTER_CLEAR = 8'h06;
  localparam logic [7:0] LANE_RECORD_DROPS  = 8'h07;
  localparam logic [7:0] LANE_STAMP_LO      = 8'h08;
  localparam logic [7:0] LANE_STAMP_HI      = 8'h09;
  localparam logic [7:0] LANE_FAIL_COUNT0   = 8'h20;

endpackage
