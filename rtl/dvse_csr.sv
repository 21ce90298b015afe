// ============================================================================
// dvse_csr.sv    Top registers, mode change and lane access
// ============================================================================

module dvse_csr
  import dvse_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     crossing_reset,
  input  logic                     config_reset,
  input  logic                     datapath_reset,
  input  logic                     datapath_ready,
  input  logic                     request_toggle,
  input  logic                     request_write,
  input  logic [13:0]              request_address,
  input  logic [31:0]              request_wdata,
  output logic                     acknowledge_toggle,
  output logic [31:0]              response_rdata,
  output logic                     response_error,
  output logic                     irq_core,
  output logic                     halt,
  output logic                     clock_select,
  output logic                     clock_force,
  input  logic [LANES:0]           clock_select_done,
  input  logic                     run,
  input  logic                     halted,
  input  logic                     vec_push,
  input  logic [9:0]               rows_held,
  input  logic                     idle,
  input  logic                     test_done,
  input  logic                     stream_error,
  output logic                     log_read_request,
  input  logic                     log_read_valid,
  input  logic [RECORD_BITS+2:0]   log_read_data,
  output logic                     log_pop,
  output logic                     log_clear,
  input  logic [8:0]               log_count,
  input  logic [15:0]              log_overflow,
  input  logic                     log_overflowed,
  output logic [LANES-1:0]         cfg_req,
  output logic                     cfg_write,
  output logic [7:0]               cfg_addr,
  output logic [31:0]              cfg_wdata,
  input  logic [LANES-1:0]         cfg_ack,
  input  logic [LANES-1:0][31:0]   cfg_rdata
);

  localparam logic [15:0] LANE_WINDOW_END = LANE_WINDOW_BASE + 16'(LANES) * LANE_WINDOW_SIZE;
  localparam logic [4:0]  ABORT_HOLD      = 5'd16;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_LOG,
    ACCESS_LANE
  } access_state_t;

  typedef enum logic [3:0] {
    SELECT_NONE,
    SELECT_ID,
    SELECT_CONTROL,
    SELECT_STATUS,
    SELECT_IRQ_STATUS,
    SELECT_IRQ_ENABLE,
    SELECT_ROW_COUNT,
    SELECT_LOST_ROWS,
    SELECT_LOG_COUNT,
    SELECT_LOG_OVERFLOW,
    SELECT_LOG_POP,
    SELECT_LOG_CLEAR,
    SELECT_LOG_FIELD
  } register_select_t;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_STOP,
    MODE_SWITCH,
    MODE_ABORT
  } mode_state_t;

  access_state_t           access_state;
  mode_state_t             mode_state;

  logic                    request_sync;
  logic                    request_seen;
  logic                    request_new;
  logic                    run_core;
  logic                    halted_core;
  logic [LANES:0]          done_core;

  logic [15:0]             request_byte_address;
  register_select_t        request_register;
  logic                    request_lane_hit;
  logic [2:0]              request_lane;
  logic [LANES-1:0]        request_lane_select;
  logic                    access_write;
  logic [7:0]              access_address;
  register_select_t        access_register;
  logic                    lane_hit;
  logic [LANES-1:0]        lane_select;
  logic                    lane_pending;
  logic [LANES-1:0]        lane_ack_sample;
  logic [LANES-1:0][31:0]  lane_rdata_sample;
  logic [31:0]             lane_rdata_merged;
  logic                    lane_ack;
  logic [31:0]             lane_rdata;
  logic [1:0]              lane_expiry;
  logic                    top_hit;
  logic                    log_field_hit;
  logic [31:0]             read_value;
  logic [31:0]             log_field;
  logic [7:0]              lane_timer;
  logic                    lane_timeout;

  logic                    decoding;
  logic                    control_write;
  logic                    control_accept;
  logic                    force_write;
  logic                    irq_status_write;
  logic                    irq_enable_write;

  logic                    control_halt;
  logic                    control_mode;
  logic                    control_force;
  logic                    mode_busy;
  logic [7:0]              mode_timer;
  logic                    mode_timeout;
  logic [4:0]              match_count;
  logic                    clocks_match;
  logic                    mode_done;
  logic                    mode_abort;
  logic [9:0]              lost_rows;
  logic [IRQ_BITS-1:0]     irq_status;
  logic [IRQ_BITS-1:0]     irq_enable;
  logic [IRQ_BITS-1:0]     irq_events;
  logic [31:0]             row_count;

  // ----------------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------------
  dvse_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (core_clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  dvse_sync #(
    .WIDTH (2)
  ) u_stall_sync (
    .clock    (core_clk),
    .data_in  ({run, halted}),
    .data_out ({run_core, halted_core})
  );

  dvse_sync #(
    .WIDTH (LANES + 1)
  ) u_done_sync (
    .clock    (core_clk),
    .data_in  (clock_select_done),
    .data_out (done_core)
  );

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------
  // The request fields are held across the handshake, so they are decoded as
  // they are captured. That keeps the decode and its fanout out of the read
  // path, which gathers its values from across the die.
  assign request_byte_address = {request_address, 2'b00};

  always_comb begin
    case (request_byte_address)
      REG_ID:           request_register = SELECT_ID;
      REG_CONTROL:      request_register = SELECT_CONTROL;
      REG_STATUS:       request_register = SELECT_STATUS;
      REG_IRQ_STATUS:   request_register = SELECT_IRQ_STATUS;
      REG_IRQ_ENABLE:   request_register = SELECT_IRQ_ENABLE;
      REG_ROW_COUNT:    request_register = SELECT_ROW_COUNT;
      REG_LOST_ROWS:    request_register = SELECT_LOST_ROWS;
      REG_LOG_COUNT:    request_register = SELECT_LOG_COUNT;
      REG_LOG_OVERFLOW: request_register = SELECT_LOG_OVERFLOW;
      REG_LOG_POP:      request_register = SELECT_LOG_POP;
      REG_LOG_CLEAR:    request_register = SELECT_LOG_CLEAR;
      REG_LOG_MASK:     request_register = SELECT_LOG_FIELD;
      REG_LOG_STAMP_LO: request_register = SELECT_LOG_FIELD;
      REG_LOG_STAMP_HI: request_register = SELECT_LOG_FIELD;
      default:          request_register = SELECT_NONE;
    endcase
  end

  assign request_lane_hit = (request_byte_address >= LANE_WINDOW_BASE) & (request_byte_address < LANE_WINDOW_END);
  assign request_lane     = request_byte_address[12:10] - LANE_WINDOW_BASE[12:10];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      request_lane_select[i] = request_lane_hit & (request_lane == i[2:0]);
    end
  end

  // Read values
  assign top_hit       = (access_register != SELECT_NONE);
  assign log_field_hit = (access_register == SELECT_LOG_FIELD);

  always_comb begin
    case (access_register)
      SELECT_ID:           read_value = ID_VALUE;
      SELECT_CONTROL:      read_value = {29'd0, control_force, control_mode, control_halt};
      SELECT_STATUS:       read_value = {25'd0, datapath_ready, log_count[8], idle, clock_force, clocks_match, mode_busy, run_core};
      SELECT_IRQ_STATUS:   read_value = {{(32 - IRQ_BITS){1'b0}}, irq_status};
      SELECT_IRQ_ENABLE:   read_value = {{(32 - IRQ_BITS){1'b0}}, irq_enable};
      SELECT_ROW_COUNT:    read_value = row_count;
      SELECT_LOST_ROWS:    read_value = {22'd0, lost_rows};
      SELECT_LOG_COUNT:    read_value = {23'd0, log_count};
      SELECT_LOG_OVERFLOW: read_value = {16'd0, log_overflow};
      default:             read_value = 32'd0;
    endcase
  end

  always_comb begin
    case (access_address[1:0])
      2'd0:    log_field = log_read_data[PINS_PER_LANE-1:0];
      2'd1:    log_field = log_read_data[PINS_PER_LANE+31:PINS_PER_LANE];
      default: log_field = {13'd0, log_read_data[RECORD_BITS+2:RECORD_BITS], log_read_data[RECORD_BITS-1:PINS_PER_LANE+32]};
    endcase
  end

  // ----------------------------------------------------------------------------
  // Write strobes
  // ----------------------------------------------------------------------------
  assign decoding         = (access_state == ACCESS_DECODE) & !crossing_reset;
  assign control_write    = decoding & access_write & (access_register == SELECT_CONTROL);
  assign control_accept   = control_write & !mode_busy;
  assign irq_status_write = decoding & access_write & (access_register == SELECT_IRQ_STATUS);
  assign irq_enable_write = decoding & access_write & (access_register == SELECT_IRQ_ENABLE);

  // A write that sets clock_force, or one made while it is set, leaves the
  // block in lockstep whatever its mode bit says.
  assign force_write = control_accept & (cfg_wdata[2] | control_force);

  // ----------------------------------------------------------------------------
  // Access sequence
  // ----------------------------------------------------------------------------
  assign request_new = (access_state == ACCESS_IDLE) & (request_sync != request_seen);

  always_ff @(posedge core_clk) begin
    if (request_new) begin
      access_write    <= request_write;
      access_address  <= request_address[7:0];
      access_register <= request_register;
      lane_hit        <= request_lane_hit;
      lane_select     <= request_lane_select;
      lane_pending    <= |(cfg_req & request_lane_select);
      cfg_wdata       <= request_wdata;
    end
  end

  assign cfg_write    = access_write;
  assign cfg_addr     = access_address;
  assign lane_timeout = (lane_timer == 8'hFF);

  // ----------------------------------------------------------------------------
  // Lane answer
  // ----------------------------------------------------------------------------
  // The lanes span the die while this logic sits at its east end, so the
  // answer is registered next to each lane and again once merged, and the
  // pending check is captured with the request. This adds two core_clk
  // cycles to every lane access.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_rdata_sample[i] <= cfg_rdata[i] & {32{lane_select[i]}};
    end
  end

  always_comb begin
    lane_rdata_merged = 32'd0;
    for (int i = 0; i < LANES; i++) begin
      lane_rdata_merged = lane_rdata_merged | lane_rdata_sample[i];
    end
  end

  always_ff @(posedge core_clk) begin
    lane_rdata <= lane_rdata_merged;
  end

  // The select is applied again after the sample because a late cfg_ack can
  // arrive as the select moves to another lane. The time-out is delayed as
  // much as the answer, so an answer in the last allowed cycle still wins.
  always_ff @(posedge core_clk) begin
    if (crossing_reset) begin
      lane_ack_sample <= '0;
      lane_ack        <= 1'b0;
      lane_expiry     <= 2'b00;
    end else begin
      lane_ack_sample <= cfg_ack & lane_select;
      lane_ack        <= |(lane_ack_sample & lane_select);
      lane_expiry     <= {lane_expiry[0], (access_state == ACCESS_LANE) & (!datapath_ready | lane_timeout)};
    end
  end

  always_ff @(posedge core_clk) begin
    if (crossing_reset) begin
      access_state       <= ACCESS_IDLE;
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_rdata     <= 32'd0;
      response_error     <= 1'b0;
      log_read_request   <= 1'b0;
      log_pop            <= 1'b0;
      log_clear          <= 1'b0;
      lane_timer         <= 8'd0;
    end else begin
      log_pop    <= 1'b0;
      log_clear  <= 1'b0;
      lane_timer <= lane_timer + 8'd1;

      case (access_state)
        ACCESS_IDLE: begin
          if (request_new) begin
            request_seen <= request_sync;
            access_state <= ACCESS_DECODE;
          end
        end

        // A lane whose earlier access timed out still holds cfg_req, and
        // every access to it fails at once until its late cfg_ack arrives.
        ACCESS_DECODE: begin
          response_rdata <= read_value;
          response_error <= 1'b0;
          lane_timer     <= 8'd0;

          if (lane_hit & datapath_ready & !lane_pending) begin
            access_state <= ACCESS_LANE;
          end else if (log_field_hit & !access_write & (log_count != 9'd0)) begin
            log_read_request <= 1'b1;
            access_state     <= ACCESS_LOG;
          end else begin
            response_error     <= lane_hit | !top_hit | (control_write & mode_busy);
            acknowledge_toggle <= request_seen;
            access_state       <= ACCESS_IDLE;
          end

          if (access_write & (access_register == SELECT_LOG_POP)) begin
            log_pop <= 1'b1;
          end
          if (access_write & (access_register == SELECT_LOG_CLEAR)) begin
            log_clear <= 1'b1;
          end
        end

        // A datapath reset empties the log under a pending read
        ACCESS_LOG: begin
          if (log_read_valid | datapath_reset) begin
            response_rdata     <= datapath_reset ? 32'd0 : log_field;
            log_read_request   <= 1'b0;
            acknowledge_toggle <= request_seen;
            access_state       <= ACCESS_IDLE;
          end
        end

        default: begin
          if (lane_ack) begin
            response_rdata     <= access_write ? 32'd0 : lane_rdata;
            acknowledge_toggle <= request_seen;
            access_state       <= ACCESS_IDLE;
          end else if (lane_expiry[1]) begin
            response_error     <= 1'b1;
            acknowledge_toggle <= request_seen;
            access_state       <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Lane requests
  // ----------------------------------------------------------------------------
  // A request stays up until its lane answers, even after the access timed
  // out, because the lane's handshake must finish. Its late cfg_ack then only
  // clears the request.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (datapath_reset | cfg_ack[i]) begin
        cfg_req[i] <= 1'b0;
      end else if (decoding & lane_hit & datapath_ready & !lane_pending & lane_select[i]) begin
        cfg_req[i] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Control and mode change
  // ----------------------------------------------------------------------------
  // The select changes only while the stall controller reports halted, and
  // run is released only after all nine muxes report the new leg. A step
  // that waits 256 cycles in vain aborts to lockstep through the force, which
  // also holds the datapath reset, so no lane can be left a row behind.
  assign mode_busy    = (mode_state != MODE_IDLE);
  assign clocks_match = &done_core;
  assign mode_timeout = (mode_timer == 8'hFF);

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      control_halt  <= 1'b0;
      control_mode  <= 1'b0;
      control_force <= 1'b0;
      clock_select  <= 1'b0;
      clock_force   <= 1'b0;
      halt          <= 1'b0;
      mode_state    <= MODE_IDLE;
      mode_timer    <= 8'd0;
      match_count   <= 5'd0;
      mode_done     <= 1'b0;
      mode_abort    <= 1'b0;
      lost_rows     <= 10'd0;
    end else begin
      halt       <= control_halt | mode_busy;
      mode_done  <= 1'b0;
      mode_abort <= 1'b0;
      mode_timer <= mode_timer + 8'd1;

      if (clocks_match) begin
        match_count <= match_count + 5'd1;
      end else begin
        match_count <= 5'd0;
      end

      if (control_accept) begin
        control_halt  <= cfg_wdata[0];
        control_force <= cfg_wdata[2];
      end

      if (force_write) begin
        control_mode <= 1'b0;
        clock_select <= 1'b0;
        clock_force  <= cfg_wdata[2];
      end

      case (mode_state)
        MODE_IDLE: begin
          mode_timer <= 8'd0;
          if (control_accept & !force_write & (cfg_wdata[1] != clock_select)) begin
            control_mode <= cfg_wdata[1];
            mode_state   <= MODE_STOP;
          end
        end

        MODE_STOP: begin
          if (halted_core) begin
            clock_select <= control_mode;
            mode_timer   <= 8'd0;
            match_count  <= 5'd0;
            mode_state   <= MODE_SWITCH;
          end else if (mode_timeout) begin
            lost_rows    <= rows_held;
            clock_select <= 1'b0;
            clock_force  <= 1'b1;
            match_count  <= 5'd0;
            mode_state   <= MODE_ABORT;
          end
        end

        // The done synchronizer still shows the old select for two cycles,
        // so a match must hold for four before it counts.
        MODE_SWITCH: begin
          if (match_count == 5'd4) begin
            mode_done  <= 1'b1;
            mode_state <= MODE_IDLE;
          end else if (mode_timeout) begin
            lost_rows    <= rows_held;
            clock_select <= 1'b0;
            clock_force  <= 1'b1;
            match_count  <= 5'd0;
            mode_state   <= MODE_ABORT;
          end
        end

        default: begin
          if (match_count == ABORT_HOLD) begin
            control_mode <= 1'b0;
            clock_force  <= 1'b0;
            mode_abort   <= 1'b1;
            mode_state   <= MODE_IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Interrupts
  // ----------------------------------------------------------------------------
  assign irq_events[IRQ_TEST_DONE]     = test_done;
  assign irq_events[IRQ_STREAM_ERROR]  = stream_error;
  assign irq_events[IRQ_LOG_NOT_EMPTY] = (log_count != 9'd0);
  assign irq_events[IRQ_LOG_OVERFLOW]  = log_overflowed;
  assign irq_events[IRQ_MODE_DONE]     = mode_done;
  assign irq_events[IRQ_MODE_ABORT]    = mode_abort;

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_core   <= 1'b0;
    end else begin
      if (irq_status_write) begin
        irq_status <= (irq_status & ~cfg_wdata[IRQ_BITS-1:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (irq_enable_write) begin
        irq_enable <= cfg_wdata[IRQ_BITS-1:0];
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // ----------------------------------------------------------------------------
  // Row count
  // ----------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (datapath_reset) begin
      row_count <= 32'd0;
    end else if (vec_push) begin
      row_count <= row_count + 32'd1;
    end
  end

endmodule
