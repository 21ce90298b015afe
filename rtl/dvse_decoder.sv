// ============================================================================
// dvse_decoder.sv    Command decoder and 1,024-bit row generator
// ============================================================================

module dvse_decoder
  import dvse_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   reset_n_raw,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  output logic                   beat_ready,
  input  logic                   beat_header,
  input  logic                   beat_last,
  input  logic                   beat_literal,
  input  logic                   beat_repeat,
  input  logic                   beat_alternate,
  input  logic                   beat_flush,
  input  logic                   beat_count_zero,
  input  logic                   beat_count_one,
  input  logic [STREAM_BITS-1:0] beat_data,

  output logic                   row_valid,
  input  logic                   row_ready,
  output logic [ROW_BITS-1:0]    row_data,

  output logic                   idle,
  output logic                   last_beat,
  output logic                   stream_error
);

  localparam int MASK_BITS = SLICE_BITS - MASK_LSB;

  logic [31:0]                       beat_count;
  logic                              command_header;
  logic                              known_header;
  logic                              slot_free;
  logic                              emit_command;
  logic                              emit_literal;
  logic                              command_free;
  logic                              pending_free;
  logic                              header_go;
  logic                              data_go;
  logic                              beat_fire;
  logic                              header_fire;
  logic                              data_fire;
  logic                              assemble;
  logic                              row_complete;
  logic                              start_command;
  logic                              error;

  logic                              literal_active;
  logic [15:0]                       literal_low;
  logic [15:0]                       literal_high;
  logic                              literal_borrow;
  logic                              literal_final;
  logic [1:0]                        beat_index;
  logic                              literal_pending;

  logic                              command_busy;
  logic                              command_alternate;
  logic                              command_flush;
  logic                              command_final;
  logic [15:0]                       command_low;
  logic [15:0]                       command_high;
  logic                              command_borrow;
  logic                              alternate_phase;

  logic                              row_second;
  logic                              row_flush;
  logic                              last_valid;
  logic                              second_valid;
  logic                              take_last;
  logic                              take_second;
  logic [BEATS_PER_ROW-1:0]          beat_write;

  assign beat_count     = beat_data[63:32];
  assign command_header = beat_repeat | beat_alternate | beat_flush;
  assign known_header   = beat_literal | command_header;

  // ----------------------------------------------------------------------------
  // Row slot
  // ----------------------------------------------------------------------------
  // A running command goes first. A literal row that completes meanwhile waits
  // in the assembly register, and later command headers wait behind it.
  assign slot_free    = !row_valid | row_ready;
  assign emit_command = slot_free & command_busy;
  assign emit_literal = slot_free & !command_busy & literal_pending;
  assign command_free = !command_busy | (emit_command & command_final);
  assign pending_free = !literal_pending | emit_literal;

  // ----------------------------------------------------------------------------
  // Beat acceptance
  // ----------------------------------------------------------------------------
  // Only the first beat of a row overwrites slices still needed by a pending
  // row. Every other beat, and every header that starts no command, is taken at once.
  assign header_go  = !command_header | beat_count_zero | (command_free & pending_free);
  assign data_go    = !literal_active | (beat_index != 2'd0) | pending_free;
  assign beat_ready = beat_header ? header_go : data_go;

  assign beat_fire     = beat_valid & beat_ready;
  assign header_fire   = beat_fire & beat_header;
  assign data_fire     = beat_fire & !beat_header;
  assign assemble      = data_fire & literal_active;
  assign row_complete  = assemble & (beat_index == 2'd3);
  assign start_command = header_fire & command_header & !beat_count_zero;
  assign error         = (header_fire & (!known_header | literal_active)) | (data_fire & !literal_active);

  // ----------------------------------------------------------------------------
  // Literal tracking
  // ----------------------------------------------------------------------------
  // Both 32-bit row counts are split into halves, and a borrow from the low
  // half reaches the high half one cycle later, so no path crosses all 32 bits.
  // The delay is harmless because a wrapped low half is far from the final row.
  always_ff @(posedge clock) begin
    if (reset) begin
      literal_active  <= 1'b0;
      literal_low     <= 16'd0;
      literal_high    <= 16'd0;
      literal_borrow  <= 1'b0;
      literal_final   <= 1'b0;
      beat_index      <= 2'd0;
      literal_pending <= 1'b0;
    end else begin
      if (header_fire) begin
        literal_active <= beat_literal & !beat_count_zero;
        literal_low    <= beat_count[15:0];
        literal_high   <= beat_count[31:16];
        literal_borrow <= 1'b0;
        literal_final  <= beat_count_one;
        beat_index     <= 2'd0;
      end else begin
        if (assemble) begin
          beat_index <= beat_index + 2'd1;
        end
        if (row_complete) begin
          literal_low    <= literal_low - 16'd1;
          literal_final  <= (literal_high == 16'd0) & (literal_low == 16'd2);
          literal_active <= !literal_final;
        end
        literal_high   <= literal_high - 16'(literal_borrow);
        literal_borrow <= row_complete & (literal_low == 16'd0);
      end

      if (row_complete) begin
        literal_pending <= 1'b1;
      end else if (emit_literal) begin
        literal_pending <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Command register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      command_busy      <= 1'b0;
      command_alternate <= 1'b0;
      command_flush     <= 1'b0;
      command_final     <= 1'b0;
      command_low       <= 16'd0;
      command_high      <= 16'd0;
      command_borrow    <= 1'b0;
      alternate_phase   <= 1'b0;
    end else begin
      if (start_command) begin
        command_busy      <= 1'b1;
        command_alternate <= beat_alternate;
        command_flush     <= beat_flush;
        command_final     <= beat_count_one;
        command_low       <= beat_count[15:0];
        command_high      <= beat_count[31:16];
        command_borrow    <= 1'b0;
        alternate_phase   <= 1'b0;
      end else begin
        if (emit_command) begin
          command_busy    <= !command_final;
          command_final   <= (command_high == 16'd0) & (command_low == 16'd2);
          command_low     <= command_low - 16'd1;
          alternate_phase <= !alternate_phase;
        end
        command_high   <= command_high - 16'(command_borrow);
        command_borrow <= emit_command & (command_low == 16'd0);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Row select
  // ----------------------------------------------------------------------------
  // The offered row is read from the history registers through a two-way
  // select, so it needs no output register of its own. A literal row is offered
  // as the new last row.
  always_ff @(posedge clock) begin
    if (reset) begin
      row_valid  <= 1'b0;
      row_second <= 1'b0;
      row_flush  <= 1'b0;
    end else begin
      if (emit_command) begin
        row_valid  <= 1'b1;
        row_second <= command_alternate & !alternate_phase;
        row_flush  <= command_flush;
      end else if (emit_literal) begin
        row_valid  <= 1'b1;
        row_second <= 1'b0;
        row_flush  <= 1'b0;
      end else if (slot_free) begin
        row_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // History valid flags
  // ----------------------------------------------------------------------------
  // The history rows themselves have no reset. Until a literal row fills them
  // the flags select zero, which is the reset history.
  always_ff @(posedge clock) begin
    if (reset) begin
      last_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else if (emit_literal) begin
      last_valid   <= 1'b1;
      second_valid <= last_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Slice registers
  // ----------------------------------------------------------------------------
  // Each slice has its own gates, placed with its bank pair, so the wide
  // registers need no hold multiplexers.
  always_comb begin
    for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
      beat_write[beat] = assemble & (beat_index == 2'(beat));
    end
  end

  assign take_last   = !row_second & last_valid;
  assign take_second = row_second & second_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
    logic                  assembly_clock;
    logic                  history_clock;
    logic [SLICE_BITS-1:0] assembly;
    logic [SLICE_BITS-1:0] last_row;
    logic [SLICE_BITS-1:0] second_row;
    logic [SLICE_BITS-1:0] chosen;

    dvse_clock_gate u_assembly_gate (
      .clock       (clock),
      .enable      (beat_write[lane / 2]),
      .test_enable (scan_en),
      .gated_clock (assembly_clock)
    );

    dvse_clock_gate u_history_gate (
      .clock       (clock),
      .enable      (emit_literal),
      .test_enable (scan_en),
      .gated_clock (history_clock)
    );

    always_ff @(posedge assembly_clock) begin
      assembly <= beat_data[(lane % 2) * SLICE_BITS +: SLICE_BITS];
    end

    always_ff @(posedge history_clock) begin
      last_row   <= assembly;
      second_row <= last_row;
    end

    // Offered row
    assign chosen = (last_row & {SLICE_BITS{take_last}}) | (second_row & {SLICE_BITS{take_second}});
    assign row_data[lane * SLICE_BITS +: MASK_LSB] = chosen[MASK_LSB-1:0];
    assign row_data[lane * SLICE_BITS + MASK_LSB +: MASK_BITS] = chosen[MASK_LSB +: MASK_BITS] | {MASK_BITS{row_flush}};
  end

  // ----------------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------------
  assign idle = !literal_active & !literal_pending & !command_busy & !row_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      last_beat    <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      last_beat    <= beat_fire & beat_last;
      stream_error <= error;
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

  a_pending_kept : assert property (@(posedge clock)
    disable iff (!reset_n_raw || reset || !checks_armed)
    !(row_complete && literal_pending && !emit_literal));

endmodule
