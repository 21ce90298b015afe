// ============================================================================
// dvse_tb_pkg.sv    Testbench constants, random source and stream builder
// ============================================================================

`timescale 1ns/1ps

package dvse_tb_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int LANES          = 8;
  localparam int PINS           = 32;
  localparam int BEATS_PER_ROW  = 4;
  localparam int PIPELINE_HOLD  = 2;
  localparam int LOG_RECORDS    = 256;

  typedef logic [1023:0] row_t;
  typedef logic [511:0]  pins_t;

  typedef struct packed {
    logic         valid;
    logic         last;
    logic [7:0]   user;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [7:0]  lane;
    logic [47:0] stamp;
    logic [31:0] mask;
  } record_t;

  typedef enum int {MON_OFF, MON_RUN, MON_RESET, MON_WAIT_CLEAR, MON_FREE} monitor_t;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------
  localparam real PIN_PERIOD  = 1.25;
  localparam real APB_PERIOD  = 10.0;
  localparam real RESET_MIN   = 20.0;
  localparam int  ERROR_LIMIT = 40;

  // ----------------------------------------------------------------------------
  // APB transfer lengths
  // ----------------------------------------------------------------------------
  // apb_clk cycles from the setup phase to PREADY, both included. A fail-log
  // record read may wait a further LOG_WAIT_CYCLES core_clk cycles.
  localparam int  APB_TOP_LENGTH  = 5;
  localparam int  APB_LANE_LENGTH = 28;
  localparam real LOG_WAIT_CYCLES = 256.0;

  // ----------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------
  localparam int STREAM_LINES  = 4096;
  localparam int CASE_ROWS     = 4096;
  localparam int CASE_RECORDS  = 4096;
  localparam int CASE_FLIPS    = 1024;
  localparam int SUMMARY_WORDS = 80;

  localparam int SUM_ROWS_EMITTED    = 0;
  localparam int SUM_ROWS_AT_PINS    = 1;
  localparam int SUM_STREAM_ERRORS   = 4;
  localparam int SUM_TEST_DONE       = 5;
  localparam int SUM_RECORDS         = 7;
  localparam int SUM_LOG_COUNT_MIN   = 8;
  localparam int SUM_LOG_COUNT_MAX   = 9;
  localparam int SUM_OVERFLOW_MIN    = 10;
  localparam int SUM_OVERFLOW_MAX    = 11;
  localparam int SUM_FIGURE_MIN      = 13;
  localparam int SUM_FIGURE_MAX      = 14;
  localparam int SUM_LONGEST_DELAY   = 17;
  localparam int SUM_FIGURE_START    = 18;
  localparam int SUM_FIGURE_WINDOW   = 19;
  localparam int SUM_LANE_RECORDS    = 32;
  localparam int SUM_LANE_DROPS_MIN  = 40;
  localparam int SUM_LANE_DROPS_MAX  = 48;
  localparam int SUM_LANE_OFFSET     = 56;
  localparam int SUM_LANE_LOGGED_MIN = 64;
  localparam int SUM_LANE_LOGGED_MAX = 72;

  typedef struct {
    int figure;
    int delay_override;
    bit switch_modes;
    bit read_all_counters;
    int log_read_limit;
  } case_options_t;

  localparam int FIGURE_NONE     = 0;
  localparam int FIGURE_LOCKSTEP = 1;
  localparam int FIGURE_LITERAL  = 2;
  localparam int FIGURE_FREERUN  = 3;
  localparam int FIGURE_SHAPE    = 4;

  // ----------------------------------------------------------------------------
  // Top registers
  // ----------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS   = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE   = 16'h0010;
  localparam logic [15:0] ADDR_ROW_COUNT    = 16'h0014;
  localparam logic [15:0] ADDR_LOST_ROWS    = 16'h0018;
  localparam logic [15:0] ADDR_LOG_COUNT    = 16'h0020;
  localparam logic [15:0] ADDR_LOG_OVERFLOW = 16'h0024;
  localparam logic [15:0] ADDR_LOG_POP      = 16'h0028;
  localparam logic [15:0] ADDR_LOG_CLEAR    = 16'h002C;
  localparam logic [15:0] ADDR_LOG_MASK     = 16'h0030;
  localparam logic [15:0] ADDR_LOG_STAMP_LO = 16'h0034;
  localparam logic [15:0] ADDR_LOG_STAMP_HI = 16'h0038;
  localparam logic [15:0] ADDR_UNMAPPED     = 16'h0040;

  localparam logic [31:0] ID_VALUE          = 32'h4456_0001;
  localparam logic [31:0] STATUS_READY_IDLE = 32'h0000_0054;

  localparam int CONTROL_HALT  = 0;
  localparam int CONTROL_MODE  = 1;
  localparam int CONTROL_FORCE = 2;

  localparam int STATUS_RUNNING      = 0;
  localparam int STATUS_MODE_BUSY    = 1;
  localparam int STATUS_CLOCKS_MATCH = 2;
  localparam int STATUS_FORCED       = 3;
  localparam int STATUS_IDLE         = 4;
  localparam int STATUS_LOG_FULL     = 5;
  localparam int STATUS_READY        = 6;

  localparam int IRQ_TEST_DONE     = 0;
  localparam int IRQ_STREAM_ERROR  = 1;
  localparam int IRQ_LOG_NOT_EMPTY = 2;
  localparam int IRQ_LOG_OVERFLOW  = 3;
  localparam int IRQ_MODE_DONE     = 4;
  localparam int IRQ_MODE_ABORT    = 5;
  localparam logic [31:0] IRQ_ALL  = 32'h3F;

  // ----------------------------------------------------------------------------
  // Lane registers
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

  function automatic logic [15:0] lane_address(int lane, logic [7:0] index);
    return 16'h1000 + 16'(lane) * 16'h0400 + 16'(index) * 16'd4;
  endfunction

  // ----------------------------------------------------------------------------
  // Stream opcodes
  // ----------------------------------------------------------------------------
  localparam logic [7:0] OP_LITERAL   = 8'h01;
  localparam logic [7:0] OP_REPEAT    = 8'h02;
  localparam logic [7:0] OP_ALTERNATE = 8'h03;
  localparam logic [7:0] OP_FLUSH     = 8'h04;

  // ----------------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------------
  function automatic logic [127:0] make_slice(logic [31:0] drive, logic [31:0] drive_en,
                                              logic [31:0] expect_bits, logic [31:0] mask);
    return {mask, expect_bits, drive_en, drive};
  endfunction

  // Pins seen with every lane register at its reset value
  function automatic pins_t reset_format(row_t row);
    pins_t pins;
    for (int lane = 0; lane < LANES; lane++) begin
      pins[32*lane +: 32]       = row[128*lane +: 32];
      pins[256 + 32*lane +: 32] = row[128*lane + 32 +: 32];
    end
    return pins;
  endfunction

  function automatic row_t flush_row(row_t last);
    row_t row = last;
    for (int lane = 0; lane < LANES; lane++)
      row[128*lane + 96 +: 32] = '1;
    return row;
  endfunction

  // ----------------------------------------------------------------------------
  // Random source
  // ----------------------------------------------------------------------------
  // A private xorshift keeps every run repeatable whatever the simulator does
  // with its own seeds.
  class dvse_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] word();
      return next()[47:16];
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : word() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Directed stream builder
  // ----------------------------------------------------------------------------
  // Rows are built with expect equal to drive, so a board that returns the
  // driven value gives no fail unless a flip is placed on an unmasked pin.
  class dvse_stream;
    beat_t       beats[$];
    row_t        rows[$];
    row_t        last;
    row_t        second;
    logic [31:0] flips[longint];
    dvse_random  random;

    function new(dvse_random source);
      random = source;
      last   = '0;
      second = '0;
    endfunction

    function row_t random_row();
      row_t row;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] drive = random.word();
        logic [31:0] mask  = random.word() & random.word() & random.word();
        row[128*lane +: 128] = make_slice(drive, random.word(), drive, mask);
      end
      return row;
    endfunction

    function void header(logic [7:0] opcode, int unsigned count, bit tlast = 0);
      beat_t beat;
      beat.valid = 1;
      beat.last  = tlast;
      beat.user  = 8'h01;
      beat.data  = '0;
      beat.data[7:0]   = opcode;
      beat.data[63:32] = count;
      beats.push_back(beat);
    endfunction

    // With masked_errors set, the expect bits of masked pins differ from the
    // drive, which must not fail
    function void literal(int unsigned count, bit masked_errors = 0);
      header(OP_LITERAL, count);
      for (int unsigned r = 0; r < count; r++) begin
        row_t row = random_row();
        if (masked_errors)
          for (int lane = 0; lane < LANES; lane++)
            row[128*lane + 64 +: 32] ^= random.word() & row[128*lane + 96 +: 32];
        literal_data(row);
      end
    endfunction

    function void literal_data(row_t row);
      for (int k = 0; k < BEATS_PER_ROW; k++) begin
        beat_t beat;
        beat.valid = 1;
        beat.last  = 0;
        beat.user  = 8'h00;
        beat.data  = row[256*k +: 256];
        beats.push_back(beat);
      end
      rows.push_back(row);
      second = last;
      last   = row;
    endfunction

    // One literal row that fails on every pin of every lane
    function void literal_failing();
      row_t row;
      header(OP_LITERAL, 1);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] drive = random.word();
        row[128*lane +: 128] = make_slice(drive, random.word(), ~drive, 32'h0);
      end
      literal_data(row);
    endfunction

    function void repeat_rows(int unsigned count);
      header(OP_REPEAT, count);
      repeat (count)
        rows.push_back(last);
    endfunction

    function void alternate(int unsigned count);
      header(OP_ALTERNATE, count);
      for (int unsigned k = 0; k < count; k++)
        rows.push_back(k % 2 == 0 ? second : last);
    endfunction

    function void flush(int unsigned count);
      header(OP_FLUSH, count, 1);
      repeat (count)
        rows.push_back(flush_row(last));
    endfunction

    // Mixed traffic: groups at 4:1 with an occasional short literal run
    function void traffic(int unsigned groups);
      for (int unsigned g = 0; g < groups; g++) begin
        int unsigned choice = random.below(8);
        if (choice < 4) begin
          literal(1);
          repeat_rows(5);
        end else if (choice < 7) begin
          literal(1);
          alternate(5);
        end else begin
          literal(random.range(2, 3));
        end
      end
    endfunction

    // A flip on an unmasked pin; a second flip of the same pin cancels it
    function void flip(int lane, int unsigned row_index, int pin);
      logic [31:0] mask = rows[row_index][128*lane + 96 +: 32];
      longint      key  = {32'(lane), 32'(row_index)};
      if (!mask[pin]) begin
        flips[key] = (flips.exists(key) ? flips[key] : 32'h0) ^ (32'h1 << pin);
        if (flips[key] == 0)
          flips.delete(key);
      end
    endfunction

    // Flips on a random set of unmasked pins
    function void flip_many(int lane, int unsigned row_index);
      logic [31:0] pins = random.word() & ~rows[row_index][128*lane + 96 +: 32];
      longint      key  = {32'(lane), 32'(row_index)};
      if (pins != 0) begin
        flips[key] = (flips.exists(key) ? flips[key] : 32'h0) ^ pins;
        if (flips[key] == 0)
          flips.delete(key);
      end
    endfunction

    // A flip on the first unmasked pin from a random start
    function void flip_any(int lane, int unsigned row_index);
      logic [31:0] mask = rows[row_index][128*lane + 96 +: 32];
      int start = random.below(PINS);
      for (int k = 0; k < PINS; k++) begin
        int pin = (start + k) % PINS;
        if (!mask[pin]) begin
          flip(lane, row_index, pin);
          return;
        end
      end
    endfunction

    function int unsigned rows_at_pins();
      return (rows.size() > PIPELINE_HOLD) ? rows.size() - PIPELINE_HOLD : 0;
    endfunction
  endclass

endpackage
