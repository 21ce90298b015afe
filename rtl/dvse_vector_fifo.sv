// ============================================================================
// dvse_vector_fifo.sv    Dual-clock vector FIFO, eight rows
// ============================================================================

module dvse_vector_fifo
  import dvse_pkg::*;
(
  input  logic                  write_clock,
  input  logic                  write_reset,
  input  logic                  push,
  input  logic [SLICE_BITS-1:0] push_data,

  input  logic                  read_clock,
  input  logic                  read_reset,
  output logic [SLICE_BITS-1:0] read_data,
  output logic                  read_valid,

  input  logic                  scan_en
);

  localparam int POINTER_BITS = $clog2(FIFO_ROWS);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [FIFO_ROWS-1:0]    read_select;
  logic [FIFO_ROWS-1:0]    row_write;
  logic [FIFO_ROWS-1:0]    row_clock;
  logic [SLICE_BITS-1:0]   storage [FIFO_ROWS];
  logic [SLICE_BITS-1:0]   selected;

  // ----------------------------------------------------------------------------
  // Write pointer
  // ----------------------------------------------------------------------------
  // Occupancy is kept by the stall controller alone, so the FIFO has no full
  // or empty flag of its own.
  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Row storage
  // ----------------------------------------------------------------------------
  // Each row is clocked through its own gate, which replaces a hold mux on
  // every storage bit.
  for (genvar row = 0; row < FIFO_ROWS; row++) begin : g_row
    assign row_write[row] = push & (write_pointer == POINTER_BITS'(row));

    dvse_clock_gate u_row_gate (
      .clock       (write_clock),
      .enable      (row_write[row]),
      .test_enable (scan_en),
      .gated_clock (row_clock[row])
    );

    logic [SLICE_BITS-1:0] word;

    always_ff @(posedge row_clock[row]) begin
      word <= push_data;
    end

    assign storage[row] = word;
  end

  // ----------------------------------------------------------------------------
  // Read pointer and read register
  // ----------------------------------------------------------------------------
  // Every edge of the gated read clock pops one row. The read pointer is kept
  // one-hot, so the row select is a single AND-OR level behind a flop.
  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_select <= FIFO_ROWS'(1);
      read_valid  <= 1'b0;
    end else begin
      read_select <= {read_select[FIFO_ROWS-2:0], read_select[FIFO_ROWS-1]};
      read_valid  <= 1'b1;
    end
  end

  always_comb begin
    selected = '0;
    for (int row = 0; row < FIFO_ROWS; row++) begin
      selected = selected | (storage[row] & {SLICE_BITS{read_select[row]}});
    end
  end

  always_ff @(posedge read_clock) begin
    read_data <= selected;
  end

endmodule
