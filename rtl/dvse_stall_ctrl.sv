// ============================================================================
// dvse_stall_ctrl.sv    Lane FIFO occupancy, run and lane reset
// ============================================================================

module dvse_stall_ctrl
  import dvse_pkg::*;
(
  input  logic       core_clk,
  input  logic       sel_clk,
  input  logic       datapath_reset,
  input  logic       datapath_reset_n_raw,
  input  logic       clock_select,
  input  logic       halt,
  input  logic       row_read,
  output logic [4:0] pop_count,
  output logic       lane_run,
  output logic       lane_rst,
  output logic       halted
);

  localparam int         COUNT_BITS   = 5;
  localparam logic [2:0] RESET_CYCLES = 3'd7;

  logic [COUNT_BITS-1:0] push_count;
  logic [COUNT_BITS-1:0] push_count_next;
  logic [COUNT_BITS-1:0] push_gray;
  logic [COUNT_BITS-1:0] push_gray_sel;
  logic [COUNT_BITS-1:0] push_seen;
  logic [COUNT_BITS-1:0] pop_count_sel;
  logic [COUNT_BITS-1:0] pop_count_next;
  logic [COUNT_BITS-1:0] pop_gray;
  logic [COUNT_BITS-1:0] pop_gray_core;
  logic [COUNT_BITS-1:0] available;
  logic                  sel_reset_n;
  logic                  sel_reset;
  logic                  halt_sel;
  logic                  run_next;
  logic                  run_previous;
  logic                  lane_reset_hold;
  logic [2:0]            reset_cycles;

  function automatic logic [COUNT_BITS-1:0] binary_to_gray(input logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] gray_to_binary(input logic [COUNT_BITS-1:0] value);
    logic [COUNT_BITS-1:0] result;
    result[COUNT_BITS-1] = value[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Push count (core_clk)
  // ----------------------------------------------------------------------------
  // A row is counted when it enters the pair read registers, one edge before
  // the lane FIFOs store it, so that in lockstep the first pop lands on the
  // edge after the store.
  assign push_count_next = push_count + 1'b1;

  always_ff @(posedge core_clk) begin
    if (datapath_reset) begin
      push_count <= '0;
      push_gray  <= '0;
    end else if (row_read) begin
      push_count <= push_count_next;
      push_gray  <= binary_to_gray(push_count_next);
    end
  end

  // ----------------------------------------------------------------------------
  // Reset and crossings into sel_clk
  // ----------------------------------------------------------------------------
  dvse_reset_sync u_sel_reset_sync (
    .clock       (sel_clk),
    .reset_in_n  (datapath_reset_n_raw),
    .reset_out_n (sel_reset_n)
  );

  assign sel_reset = !sel_reset_n;

  dvse_sync #(
    .WIDTH (COUNT_BITS)
  ) u_push_sync (
    .clock    (sel_clk),
    .data_in  (push_gray),
    .data_out (push_gray_sel)
  );

  dvse_sync #(
    .WIDTH (1)
  ) u_halt_sync (
    .clock    (sel_clk),
    .data_in  (halt),
    .data_out (halt_sel)
  );

  // ----------------------------------------------------------------------------
  // Run decision (sel_clk)
  // ----------------------------------------------------------------------------
  // Lockstep reads the push count directly, because sel_clk is core_clk then.
  // A lagging count after a mode change can read as negative, which the sign
  // bit of the five-bit difference keeps from starting a run.
  assign push_seen      = clock_select ? gray_to_binary(push_gray_sel) : push_count;
  assign available      = push_seen - pop_count_sel;
  assign run_next       = !halt_sel & !lane_reset_hold & (available != '0) & !available[COUNT_BITS-1];
  assign pop_count_next = pop_count_sel + 1'b1;

  // The Gray pop count for core_clk trails the run decision by one edge and
  // so counts only rows that the lanes have popped. A pin_clk that stops
  // between the decision and the lane edge would otherwise hand back a FIFO
  // slot that still holds its row.
  always_ff @(posedge sel_clk) begin
    if (sel_reset) begin
      lane_run      <= 1'b0;
      pop_count_sel <= '0;
      pop_gray      <= '0;
      run_previous  <= 1'b0;
      halted        <= 1'b0;
    end else begin
      lane_run     <= run_next;
      run_previous <= lane_run;
      halted       <= halt_sel & !lane_run & !run_previous;
      pop_gray     <= binary_to_gray(pop_count_sel);
      if (run_next) begin
        pop_count_sel <= pop_count_next;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lane reset
  // ----------------------------------------------------------------------------
  // lane_rst follows the reset synchronizer output, which asserts without a
  // clock. In freerun the first lane edge after the muxes reopen therefore
  // already sees it, instead of the stale run and reset left by the stopped
  // sel_clk. It stays high for eight sel_clk cycles after the release, so
  // every lane register sees edges through the open stall gate.
  always_ff @(posedge sel_clk) begin
    if (sel_reset) begin
      lane_reset_hold <= 1'b1;
      reset_cycles    <= '0;
    end else if (lane_reset_hold) begin
      reset_cycles <= reset_cycles + 1'b1;
      if (reset_cycles == RESET_CYCLES) begin
        lane_reset_hold <= 1'b0;
      end
    end
  end

  assign lane_rst = sel_reset | lane_reset_hold;

  // ----------------------------------------------------------------------------
  // Pop count into core_clk
  // ----------------------------------------------------------------------------
  dvse_sync #(
    .WIDTH (COUNT_BITS)
  ) u_pop_sync (
    .clock    (core_clk),
    .data_in  (pop_gray),
    .data_out (pop_gray_core)
  );

  assign pop_count = clock_select ? gray_to_binary(pop_gray_core) : pop_count_sel;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // checks_armed only qualifies the assertions, so that a start state before
  // the first reset is not judged. Synthesis removes it with them. It can
  // start set in simulation, so the raw reset, which is asserted before any
  // clock edge, disables the checks as well.
  logic checks_armed;

  always_ff @(posedge sel_clk) begin
    if (sel_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Push minus pop bounds the rows held in every lane FIFO, so a difference
  // above eight is an overflow and a wrapped one is a read while empty.
  a_fifo_bounds : assert property (@(posedge sel_clk)
    disable iff (!datapath_reset_n_raw || sel_reset || !checks_armed)
    (push_count - pop_count_sel) <= COUNT_BITS'(FIFO_ROWS));

  // In freerun a row may only be stored once the lanes have made the pop that
  // frees its slot, and a pop still waiting for its lane edge has not.
  a_fifo_room : assert property (@(posedge core_clk)
    disable iff (!datapath_reset_n_raw || datapath_reset || !checks_armed)
    !clock_select || ((push_count - pop_count_sel + COUNT_BITS'(lane_run)) <= COUNT_BITS'(FIFO_ROWS)));

endmodule
