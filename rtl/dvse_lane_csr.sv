// ============================================================================
// dvse_lane_csr.sv    Lane registers behind a toggle handshake
// ============================================================================

module dvse_lane_csr
  import dvse_pkg::*;
#(
  parameter int EXPECT_DEPTH = 16
) (
  input  logic                        core_clock,
  input  logic                        vector_reset,
  output logic                        core_reset,
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  input  logic                        lane_clock,
  input  logic                        lane_reset,
  output logic [2*PINS_PER_LANE-1:0]  pin_format,
  output logic [PINS_PER_LANE-1:0]    drive_en_override,
  output logic [PINS_PER_LANE-1:0]    drive_en_value,
  output logic [4:0]                  expect_delay,
  output logic                        compare_enable,
  output logic                        counter_clear,
  input  logic [16*PINS_PER_LANE-1:0] fail_counts,
  input  logic [15:0]                 record_drops,
  input  logic [STAMP_BITS-1:0]       stamp
);

  logic                     lane_reset_core;
  logic                     vector_reset_last;
  logic                     lane_reset_seen;

  logic                     request;
  logic                     pending;
  logic                     take;
  logic                     complete;
  logic                     access_write;
  logic [7:0]               access_addr;
  logic [31:0]              access_wdata;
  logic                     acknowledge_core;
  logic [31:0]              read_data;

  logic                     request_lane;
  logic                     request_seen;
  logic                     acknowledge;
  logic                     access;
  logic [1:0]               step;
  logic [7:0]               lane_addr;
  logic [6:0]               write_select;
  logic [PINS_PER_LANE-1:0] count_select;
  logic [15:0]              count_selected;
  logic [4:0]               delay_written;
  logic [31:0]              register_value;
  logic [31:0]              selected_value;
  logic [15:0]              count_value;

  // ----------------------------------------------------------------------------
  // Core side reset
  // ----------------------------------------------------------------------------
  // The lane side may only see its reset after vector_reset has ended (a
  // stopped pin_clk in freerun), and until then it holds stale pointers and
  // toggles. The core side therefore stays in reset from the rise of
  // vector_reset until a lane reset has been seen and has ended.
  dvse_sync u_lane_reset_sync (
    .clock    (core_clock),
    .data_in  (lane_reset),
    .data_out (lane_reset_core)
  );

  always_ff @(posedge core_clock) begin
    vector_reset_last <= vector_reset;
  end

  always_ff @(posedge core_clock) begin
    if (vector_reset & ~vector_reset_last) begin
      lane_reset_seen <= 1'b0;
    end else if (lane_reset_core) begin
      lane_reset_seen <= 1'b1;
    end
  end

  assign core_reset = vector_reset | lane_reset_core | ~lane_reset_seen;

  // ----------------------------------------------------------------------------
  // Core half of the handshake
  // ----------------------------------------------------------------------------
  // A request is taken when none is pending and no acknowledge is being
  // given, and it is held here so that a timed-out access still completes
  // with the address and data it was issued with.
  dvse_sync u_acknowledge_sync (
    .clock    (core_clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

  assign take     = cfg_req & ~pending & ~cfg_ack;
  assign complete = pending & (acknowledge_core == request);

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      request <= 1'b0;
      pending <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= complete;
      if (complete) begin
        pending <= 1'b0;
      end else if (take) begin
        request <= ~request;
        pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      access_write <= 1'b0;
    end else if (take) begin
      access_write <= cfg_write;
    end
  end

  always_ff @(posedge core_clock) begin
    if (take) begin
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge core_clock) begin
    if (complete) begin
      cfg_rdata <= read_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Lane half of the handshake
  // ----------------------------------------------------------------------------
  // The seen flag has no reset. A toggle left in the synchronizer from before
  // a reset then shows as an access only while lane reset overrides it, and
  // the core side resets access_write, so such an access can only be a read.
  dvse_sync u_request_sync (
    .clock    (lane_clock),
    .data_in  (request),
    .data_out (request_lane)
  );

  assign access = request_lane ^ request_seen;

  always_ff @(posedge lane_clock) begin
    request_seen <= request_lane;
  end

  // An access takes three lane cycles. The address and a one-hot write select
  // are registered in the lane domain first, then registers are written and
  // the read value is selected in two registered levels, because the full
  // select does not fit in one cycle.
  always_ff @(posedge lane_clock) begin
    if (lane_reset) begin
      step <= 2'b00;
    end else begin
      step <= {step[0], access};
    end
  end

  always_ff @(posedge lane_clock) begin
    if (access) begin
      lane_addr <= access_addr;
    end
  end

  // The fail counter select is kept one-hot, so no address bit fans out to
  // all 512 counter bits.
  always_ff @(posedge lane_clock) begin
    if (access) begin
      for (int p = 0; p < PINS_PER_LANE; p++) begin
        count_select[p] <= access_addr == LANE_FAIL_COUNT0 + 8'(p);
      end
    end
  end

  // Writable registers hold indices 0 to 6, so each select bit is its index.
  always_ff @(posedge lane_clock) begin
    if (lane_reset | ~access | ~access_write) begin
      write_select <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        write_select[i] <= access_addr == 8'(i);
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (lane_reset) begin
      acknowledge <= 1'b0;
    end else if (step[1]) begin
      acknowledge <= request_seen;
    end
  end

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------
  always_comb begin
    if (access_wdata[4:0] == 5'd0) begin
      delay_written = 5'd1;
    end else if (access_wdata[4:0] > 5'(EXPECT_DEPTH)) begin
      delay_written = 5'(EXPECT_DEPTH);
    end else begin
      delay_written = access_wdata[4:0];
    end
  end

  always_ff @(posedge lane_clock) begin
    if (lane_reset) begin
      pin_format        <= '0;
      drive_en_override <= '0;
      drive_en_value    <= '0;
      expect_delay      <= 5'd1;
      compare_enable    <= 1'b1;
    end else begin
      if (write_select[LANE_FORMAT0[2:0]]) begin
        pin_format[31:0] <= access_wdata;
      end
      if (write_select[LANE_FORMAT1[2:0]]) begin
        pin_format[63:32] <= access_wdata;
      end
      if (write_select[LANE_DEN_OVR_EN[2:0]]) begin
        drive_en_override <= access_wdata;
      end
      if (write_select[LANE_DEN_OVR_VAL[2:0]]) begin
        drive_en_value <= access_wdata;
      end
      if (write_select[LANE_EXPECT_DELAY[2:0]]) begin
        expect_delay <= delay_written;
      end
      if (write_select[LANE_COMPARE_CTRL[2:0]]) begin
        compare_enable <= access_wdata[0];
      end
    end
  end

  assign counter_clear = write_select[LANE_COUNTER_CLEAR[2:0]];

  // ----------------------------------------------------------------------------
  // Read select
  // ----------------------------------------------------------------------------
  always_comb begin
    register_value = '0;
    case (lane_addr)
      LANE_FORMAT0:      register_value       = pin_format[31:0];
      LANE_FORMAT1:      register_value       = pin_format[63:32];
      LANE_DEN_OVR_EN:   register_value       = drive_en_override;
      LANE_DEN_OVR_VAL:  register_value       = drive_en_value;
      LANE_EXPECT_DELAY: register_value[4:0]  = expect_delay;
      LANE_COMPARE_CTRL: register_value[0]    = compare_enable;
      LANE_RECORD_DROPS: register_value[15:0] = record_drops;
      LANE_STAMP_LO:     register_value       = stamp[31:0];
      LANE_STAMP_HI:     register_value[15:0] = stamp[47:32];
      default:           ;
    endcase
  end

  always_comb begin
    count_selected = '0;
    for (int p = 0; p < PINS_PER_LANE; p++) begin
      count_selected = count_selected | (fail_counts[16*p +: 16] & {16{count_select[p]}});
    end
  end

  always_ff @(posedge lane_clock) begin
    count_value    <= count_selected;
    selected_value <= register_value;
  end

  always_ff @(posedge lane_clock) begin
    if (step[1]) begin
      if (|count_select) begin
        read_data <= {16'd0, count_value};
      end else begin
        read_data <= selected_value;
      end
    end
  end

endmodule
