// ============================================================================
// dvse_fail_merger.sv    Lane record arbiter and fail-log SRAM
// ============================================================================

module dvse_fail_merger
  import dvse_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            reset,
  input  logic [LANES-1:0]                rec_valid,
  output logic [LANES-1:0]                rec_ready,
  input  logic [LANES-1:0][RECORD_BITS-1:0] rec_data,
  input  logic                            log_read_request,
  output logic                            log_read_valid,
  output logic [RECORD_BITS+2:0]          log_read_data,
  input  logic                            log_pop,
  input  logic                            log_clear,
  output logic [$clog2(LOG_RECORDS):0]    log_count,
  output logic [15:0]                     log_overflow,
  output logic                            log_overflowed
);

  localparam int ADDRESS_BITS = $clog2(LOG_RECORDS);

  logic [LANES-1:0]                priority_mask;
  logic [LANES-1:0]                above;
  logic [LANES-1:0]                chosen;
  logic                            take;
  logic [RECORD_BITS-1:0]          taken_record;
  logic [2:0]                      taken_lane;

  logic                            record_valid;
  logic [RECORD_BITS-1:0]          record;
  logic [2:0]                      record_lane;

  logic [ADDRESS_BITS-1:0]         write_pointer;
  logic [ADDRESS_BITS-1:0]         read_pointer;
  logic                            write_now;
  logic                            read_now;
  logic                            pop_now;
  logic                            sram_enable;
  logic [ADDRESS_BITS-1:0]         sram_address;
  logic [127:0]                    sram_write_data;
  logic [127:0]                    sram_read_data;
  logic [127-RECORD_BITS-3:0]      unused_read_bits;

  // ----------------------------------------------------------------------------
  // Round-robin grant
  // ----------------------------------------------------------------------------
  // The grant is registered, so rec_ready does not wait on the lanes' valid
  // wires. A grant to a lane that has just emptied wastes one cycle.
  assign above  = rec_valid & priority_mask;
  assign chosen = (above != '0) ? (above & (~above + 1'b1)) : (rec_valid & (~rec_valid + 1'b1));

  always_ff @(posedge core_clk) begin
    if (reset) begin
      rec_ready     <= '0;
      priority_mask <= '1;
    end else begin
      rec_ready <= chosen;
      if (chosen != '0) begin
        priority_mask <= ~((chosen << 1) - 1'b1);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Record stage
  // ----------------------------------------------------------------------------
  always_comb begin
    taken_record = '0;
    taken_lane   = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      if (rec_ready[i]) begin
        taken_record = taken_record | rec_data[i];
        taken_lane   = taken_lane | i[2:0];
      end
    end
  end

  assign take = |(rec_ready & rec_valid);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    record      <= taken_record;
    record_lane <= taken_lane;
  end

  // ----------------------------------------------------------------------------
  // Log pointers and counts
  // ----------------------------------------------------------------------------
  // LOG_CLEAR empties the log before a record arriving in the same cycle, so
  // that record is kept as the first one of the emptied log.
  assign write_now      = record_valid & (log_clear | !log_count[ADDRESS_BITS]);
  assign log_overflowed = record_valid & !log_clear & log_count[ADDRESS_BITS];
  assign pop_now        = log_pop & (log_count != '0);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      log_count     <= '0;
      log_overflow  <= 16'd0;
    end else begin
      write_pointer <= write_pointer + ADDRESS_BITS'(write_now);

      if (log_clear) begin
        read_pointer <= write_pointer;
        log_count    <= (ADDRESS_BITS+1)'(write_now);
        log_overflow <= 16'd0;
      end else begin
        read_pointer <= read_pointer + ADDRESS_BITS'(pop_now);
        log_count    <= log_count + (ADDRESS_BITS+1)'(write_now) - (ADDRESS_BITS+1)'(pop_now);
        if (log_overflowed & (log_overflow != 16'hFFFF)) begin
          log_overflow <= log_overflow + 16'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Log SRAM
  // ----------------------------------------------------------------------------
  // A merger write wins the single port, and the head read waits for a free
  // cycle. No new read is issued in the cycle that returns data.
  assign read_now        = log_read_request & !write_now & !log_read_valid;
  assign sram_enable     = write_now | read_now;
  assign sram_address    = write_now ? write_pointer : read_pointer;
  assign sram_write_data = {{(128 - RECORD_BITS - 3){1'b0}}, record_lane, record};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      log_read_valid <= 1'b0;
    end else begin
      log_read_valid <= read_now;
    end
  end

  dvse_sram_256x128 u_log_sram (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  assign log_read_data    = sram_read_data[RECORD_BITS+2:0];
  assign unused_read_bits = sram_read_data[127:RECORD_BITS+3];

endmodule
