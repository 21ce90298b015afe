// ============================================================================
// dvse_bank_ctrl.sv    Bank pointers, parity arbitration and lane credit
// ============================================================================

module dvse_bank_ctrl
  import dvse_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      reset_n_raw,

  input  logic                      row_valid,
  output logic                      row_ready,
  input  logic                      decoder_idle,
  input  logic                      last_beat,

  output logic                      write_enable,
  output logic                      write_bank,
  output logic [BANK_ADDR_BITS-1:0] write_address,
  output logic                      read_enable,
  output logic                      read_bank,
  output logic [BANK_ADDR_BITS-1:0] read_address,

  output logic                      row_read,
  input  logic [4:0]                pop_count,
  output logic                      vec_push,

  output logic [9:0]                bank_fill,
  output logic [9:0]                rows_held,
  output logic                      idle,
  output logic                      test_done
);

  localparam int         POINTER_BITS = BANK_ADDR_BITS + 1;
  localparam logic [9:0] BANK_ROWS    = 10'(2 * BANK_WORDS);
  localparam logic [4:0] CREDITS      = 5'(FIFO_ROWS);

  logic [POINTER_BITS-1:0]     write_row;
  logic [POINTER_BITS-1:0]     write_row_next;
  logic [POINTER_BITS-1:0]     read_row;
  logic [9:0]                  fill_next;
  logic                        fill_empty;
  logic                        fill_one;
  logic                        fill_full;
  logic                        fill_almost_full;
  logic                        empty_next;
  logic                        full_next;
  logic [4:0]                  read_count;
  logic [4:0]                  credit_used;
  logic                        read_next;
  logic                        conflict;
  logic                        block_idle;
  logic                        test_pending;

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------
  assign write_enable   = row_valid & row_ready;
  assign write_bank     = write_row[0];
  assign write_address  = write_row[POINTER_BITS-1:1];
  assign write_row_next = write_row + POINTER_BITS'(write_enable);

  // ----------------------------------------------------------------------------
  // Bank fill
  // ----------------------------------------------------------------------------
  // The empty and full decisions for the next cycle use flags registered with
  // the fill count, so they do not wait on a ten-bit add.
  assign fill_next  = bank_fill + 10'(write_enable) - 10'(read_enable);
  assign empty_next = (fill_empty & !write_enable) | (fill_one & read_enable & !write_enable);
  assign full_next  = (fill_full & !read_enable) | (fill_almost_full & write_enable & !read_enable);

  // ----------------------------------------------------------------------------
  // Read decision and parity arbitration
  // ----------------------------------------------------------------------------
  // The decision is registered, so every bank pair sees its enable and address
  // straight from flops. The reader wins a parity conflict and the writer waits
  // one cycle.
  assign credit_used = read_count - pop_count;
  assign read_next   = !empty_next & (credit_used < CREDITS);
  assign conflict    = read_next & (read_row[0] == write_row_next[0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_row        <= '0;
      read_row         <= '0;
      bank_fill        <= 10'd0;
      fill_empty       <= 1'b1;
      fill_one         <= 1'b0;
      fill_full        <= 1'b0;
      fill_almost_full <= 1'b0;
      read_count       <= 5'd0;
      read_enable      <= 1'b0;
      read_bank        <= 1'b0;
      read_address     <= '0;
      row_ready        <= 1'b0;
      row_read         <= 1'b0;
      vec_push         <= 1'b0;
      rows_held        <= 10'd0;
    end else begin
      write_row        <= write_row_next;
      bank_fill        <= fill_next;
      fill_empty       <= (fill_next == 10'd0);
      fill_one         <= (fill_next == 10'd1);
      fill_full        <= (fill_next == BANK_ROWS);
      fill_almost_full <= (fill_next == BANK_ROWS - 10'd1);
      row_ready        <= !full_next & !conflict;

      read_enable  <= read_next;
      read_bank    <= read_row[0];
      read_address <= read_row[POINTER_BITS-1:1];
      if (read_next) begin
        read_row   <= read_row + 1'b1;
        read_count <= read_count + 5'd1;
      end

      row_read <= read_enable;
      vec_push <= row_read;

      // Rows not yet played
      rows_held <= bank_fill + 10'(credit_used);
    end
  end

  // ----------------------------------------------------------------------------
  // Idle and test done
  // ----------------------------------------------------------------------------
  assign block_idle = decoder_idle & fill_empty & (credit_used == 5'd0);

  always_ff @(posedge clock) begin
    if (reset) begin
      idle         <= 1'b0;
      test_pending <= 1'b0;
      test_done    <= 1'b0;
    end else begin
      idle <= block_idle;
      if (last_beat) begin
        test_pending <= 1'b1;
      end else if (block_idle) begin
        test_pending <= 1'b0;
      end
      test_done <= test_pending & block_idle & !last_beat;
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // checks_armed only qualifies the assertions, so that a start state before
  // the first reset is not judged. Synthesis removes it with them. It can
  // start set in simulation, so the raw reset, which is asserted before any
  // clock edge, disables the checks as well.
  logic checks_armed;

  always_ff @(posedge clock) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  a_parity : assert property (@(posedge clock)
    disable iff (!reset_n_raw || reset || !checks_armed)
    !(write_enable && read_enable && (write_bank == read_bank)));

  a_no_overfill : assert property (@(posedge clock)
    disable iff (!reset_n_raw || reset || !checks_armed)
    !(write_enable && fill_full));

  a_no_underread : assert property (@(posedge clock)
    disable iff (!reset_n_raw || reset || !checks_armed)
    !(read_enable && fill_empty));

  a_read_order : assert property (@(posedge clock)
    disable iff (!reset_n_raw || reset || !checks_armed)
    !read_enable || ({read_address, read_bank} == read_row - 1'b1));

  a_credit : assert property (@(posedge clock)
    disable iff (!reset_n_raw || reset || !checks_armed)
    !read_enable || (credit_used <= CREDITS));

  a_fill_flags : assert property (@(posedge clock)
    disable iff (!reset_n_raw || reset || !checks_armed)
    (fill_empty == (bank_fill == 10'd0)) && (fill_full == (bank_fill == BANK_ROWS)));

endmodule
