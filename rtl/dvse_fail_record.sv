// ============================================================================
// dvse_fail_record.sv    Row stamp and dual-clock fail record FIFO
// ============================================================================

module dvse_fail_record
  import dvse_pkg::*;
(
  input  logic                     lane_clock,
  input  logic                     lane_reset,
  input  logic                     compared,
  input  logic [PINS_PER_LANE-1:0] fail,
  input  logic                     any_fail,
  input  logic                     clear_drops,
  output logic [STAMP_BITS-1:0]    stamp,
  output logic [15:0]              drops,

  input  logic                     core_clock,
  input  logic                     core_reset,
  output logic                     record_valid,
  output logic [RECORD_BITS-1:0]   record_data,
  input  logic                     record_ready,

  input  logic                     scan_en
);

  localparam int RECORDS      = 8;
  localparam int ADDRESS_BITS = $clog2(RECORDS);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [15:0]             segment [3];
  logic [1:0]              segment_full;
  logic [2:0]              segment_step;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_gray_lane;
  logic                    full;
  logic                    record_write;
  logic [RECORDS-1:0]      row_write;
  logic [RECORDS-1:0]      row_clock;
  logic [RECORD_BITS-1:0]  storage [RECORDS];

  logic [POINTER_BITS-1:0] read_binary;
  logic [RECORDS-1:0]      read_select;
  logic [RECORD_BITS-1:0]  selected;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic                    empty;
  logic                    load;

  // ----------------------------------------------------------------------------
  // Row stamp
  // ----------------------------------------------------------------------------
  // The 48-bit count is kept as three 16-bit segments, and the lower two carry
  // a registered all-ones flag, so no carry runs through more than 16 bits in
  // one cycle.
  assign segment_step[0] = compared;
  assign segment_step[1] = compared & segment_full[0];
  assign segment_step[2] = compared & segment_full[0] & segment_full[1];

  always_ff @(posedge lane_clock) begin
    for (int i = 0; i < 3; i++) begin
      if (lane_reset) begin
        segment[i] <= '0;
      end else if (segment_step[i]) begin
        segment[i] <= segment[i] + 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    for (int i = 0; i < 2; i++) begin
      if (lane_reset) begin
        segment_full[i] <= 1'b0;
      end else if (segment_step[i]) begin
        segment_full[i] <= segment[i] == 16'hFFFE;
      end
    end
  end

  assign stamp = {segment[2], segment[1], segment[0]};

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------
  dvse_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clock    (lane_clock),
    .data_in  (read_gray),
    .data_out (read_gray_lane)
  );

  assign full         = write_gray == {~read_gray_lane[POINTER_BITS-1 -: 2], read_gray_lane[POINTER_BITS-3:0]};
  assign record_write = any_fail & ~full;
  assign write_next   = write_binary + 1'b1;

  always_ff @(posedge lane_clock) begin
    if (lane_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (record_write) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge lane_clock) begin
    if (lane_reset | clear_drops) begin
      drops <= '0;
    end else if (any_fail & full & ~&drops) begin
      drops <= drops + 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Record storage
  // ----------------------------------------------------------------------------
  for (genvar row = 0; row < RECORDS; row++) begin : g_row
    assign row_write[row] = record_write & (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(row));

    dvse_clock_gate u_row_gate (
      .clock       (lane_clock),
      .enable      (row_write[row]),
      .test_enable (scan_en),
      .gated_clock (row_clock[row])
    );

    logic [RECORD_BITS-1:0] word;

    always_ff @(posedge row_clock[row]) begin
      word <= {stamp, fail};
    end

    assign storage[row] = word;
  end

  // ----------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------
  // The output register holds one more record beside the eight in storage.
  dvse_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clock    (core_clock),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign empty     = read_gray == write_gray_core;
  assign load      = ~empty & (~record_valid | record_ready);
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      read_binary  <= '0;
      read_gray    <= '0;
      read_select  <= RECORDS'(1);
      record_valid <= 1'b0;
    end else if (load) begin
      read_binary  <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
      read_select  <= {read_select[RECORDS-2:0], read_select[RECORDS-1]};
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  // The storage row is picked by a one-hot copy of the read address, which
  // keeps the 80-bit select to one AND-OR level.
  always_comb begin
    selected = '0;
    for (int row = 0; row < RECORDS; row++) begin
      selected = selected | (storage[row] & {RECORD_BITS{read_select[row]}});
    end
  end

  always_ff @(posedge core_clock) begin
    if (load) begin
      record_data <= selected;
    end
  end

endmodule
