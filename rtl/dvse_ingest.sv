// ============================================================================
// dvse_ingest.sv    Vector stream skid buffer and header decode
// ============================================================================

module dvse_ingest
  import dvse_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   reset_sync_n,
  input  logic                   scan_en,

  input  logic [STREAM_BITS-1:0] s_axis_tdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]             s_axis_tuser,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic                   beat_header,
  output logic                   beat_last,
  output logic                   beat_literal,
  output logic                   beat_repeat,
  output logic                   beat_alternate,
  output logic                   beat_flush,
  output logic                   beat_count_zero,
  output logic                   beat_count_one,
  output logic [STREAM_BITS-1:0] beat_data
);

  typedef struct packed {
    logic                   header;
    logic                   last;
    logic                   op_literal;
    logic                   op_repeat;
    logic                   op_alternate;
    logic                   op_flush;
    logic                   count_zero;
    logic                   count_one;
    logic [STREAM_BITS-1:0] data;
  } beat_t;

  beat_t incoming;
  beat_t skid;
  beat_t held;
  logic  skid_valid;
  logic  skid_valid_next;
  logic  ready_register;
  logic  accept;
  logic  held_free;
  logic  held_load;
  logic  skid_load;
  logic  held_clock;
  logic  skid_clock;

  // ----------------------------------------------------------------------------
  // Header decode
  // ----------------------------------------------------------------------------
  assign incoming.header       = s_axis_tuser[0];
  assign incoming.last         = s_axis_tlast;
  assign incoming.op_literal   = (s_axis_tdata[7:0] == OP_LITERAL);
  assign incoming.op_repeat    = (s_axis_tdata[7:0] == OP_REPEAT);
  assign incoming.op_alternate = (s_axis_tdata[7:0] == OP_ALTERNATE);
  assign incoming.op_flush     = (s_axis_tdata[7:0] == OP_FLUSH);
  assign incoming.count_zero   = (s_axis_tdata[63:32] == 32'd0);
  assign incoming.count_one    = (s_axis_tdata[63:32] == 32'd1);
  assign incoming.data         = s_axis_tdata;

  // ----------------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------------
  // s_axis_tready comes from a flop for the port budget, so one beat can
  // arrive after the decoder stops taking beats. The skid register holds it.
  assign accept          = s_axis_tvalid & s_axis_tready;
  assign held_free       = !beat_valid | beat_ready;
  assign skid_valid_next = !held_free & (skid_valid | accept);

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid     <= 1'b0;
      skid_valid     <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      if (held_free) begin
        beat_valid <= skid_valid | accept;
      end
      skid_valid     <= skid_valid_next;
      ready_register <= !skid_valid_next;
    end
  end

  // The reset synchronizer output asserts without a clock edge. Gating with it
  // drops tready as soon as a reset starts, not two edges later through the
  // registered reset.
  assign s_axis_tready = ready_register & reset_sync_n;

  // ----------------------------------------------------------------------------
  // Beat registers
  // ----------------------------------------------------------------------------
  assign held_load = held_free & (skid_valid | accept);
  assign skid_load = accept & !held_free;

  dvse_clock_gate u_held_gate (
    .clock       (clock),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  dvse_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clock) begin
    skid <= incoming;
  end

  // ----------------------------------------------------------------------------
  // Beat outputs
  // ----------------------------------------------------------------------------
  assign beat_header     = held.header;
  assign beat_last       = held.last;
  assign beat_literal    = held.op_literal;
  assign beat_repeat     = held.op_repeat;
  assign beat_alternate  = held.op_alternate;
  assign beat_flush      = held.op_flush;
  assign beat_count_zero = held.count_zero;
  assign beat_count_one  = held.count_one;
  assign beat_data       = held.data;

endmodule
