// ============================================================================
// dvse_tb_test_pkg.sv    Testbench sequences and checks
// ============================================================================

`timescale 1ns/1ps

package dvse_tb_test_pkg;

  import dvse_tb_pkg::*;

  class dvse_tb_test;

    virtual dvse_tb_if bus;
    dvse_random        random;

    function new(virtual dvse_tb_if bus_handle, int unsigned seed);
      bus    = bus_handle;
      random = new(seed);
    endfunction

    // Decoder history as the design holds it: the last two literal rows
    // since the datapath reset, unknown after a case file
    row_t history_last;
    row_t history_second;
    bit   history_known;

    function void new_epoch();
      bus.new_epoch();
      history_last   = '0;
      history_second = '0;
      history_known  = 1'b1;
    endfunction

    function dvse_stream new_stream();
      dvse_stream stream = new(random);
      if (history_known) begin
        stream.last   = history_last;
        stream.second = history_second;
      end else begin
        stream.literal(2);
      end
      return stream;
    endfunction

    // ==========================================================================
    // APB master
    // ==========================================================================
    localparam int APB_LIMIT = 80;

    realtime apb_last_end = -1.0;
    realtime apb_setup_time;
    int      apb_last_cycles;

    // With now set, the setup phase starts at once, so that it is sampled by
    // the first apb_clk edge after a reset release.
    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, input bit now = 1'b0);
      int cycles;

      if (now)
        #0.01;
      else if ($realtime != apb_last_end)
        @(negedge bus.apb_clk);
      bus.apb_psel_drive    = 1'b1;
      bus.apb_penable_drive = 1'b0;
      bus.apb_pwrite_drive  = write;
      bus.apb_paddr_drive   = address;
      bus.apb_pwdata_drive  = wdata;
      apb_setup_time        = $realtime;

      // The interface copies the request to the port at the next falling
      // clock edge, and the setup phase starts with that copy.
      if (now) begin
        while (!bus.apb_psel)
          #0.05;
        @(posedge bus.apb_clk);
      end
      @(negedge bus.apb_clk);
      bus.apb_penable_drive = 1'b1;

      // A combinational PREADY settles well before this sample
      cycles = 0;
      forever begin
        #0.5;
        if (bus.apb_pready)
          break;
        @(negedge bus.apb_clk);
        cycles++;
        if (cycles > APB_LIMIT) begin
          bus.fail($sformatf("APB access to 0x%04h did not end within %0d cycles", address, APB_LIMIT));
          break;
        end
      end
      rdata = bus.apb_prdata;
      error = bus.apb_pslverr;
      apb_last_cycles = cycles;
      bus.apb_accesses++;

      @(negedge bus.apb_clk);
      bus.apb_psel_drive    = 1'b0;
      bus.apb_penable_drive = 1'b0;
      apb_last_end          = $realtime;
    endtask

    task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, unused, error);
      if (error)
        bus.fail($sformatf("write 0x%08h to 0x%04h ended with PSLVERR", data, address));
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
      bit error;
      apb_access(1'b0, address, 32'h0, data, error);
      if (error)
        bus.fail($sformatf("read of 0x%04h ended with PSLVERR", address));
    endtask

    task automatic apb_check(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) !== (expected & mask))
        bus.fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, data, expected, mask));
    endtask

    task automatic lane_write(input int lane, input logic [7:0] index, input logic [31:0] data);
      apb_write(lane_address(lane, index), data);
    endtask

    task automatic lane_read(input int lane, input logic [7:0] index, output logic [31:0] data);
      apb_read(lane_address(lane, index), data);
    endtask

    task automatic write_control(input logic [31:0] value);
      apb_write(ADDR_CONTROL, value);
      bus.control_shadow = value;
    endtask

    // ==========================================================================
    // Waiting
    // ==========================================================================
    task automatic core_cycles(input int count);
      repeat (count) @(negedge bus.core_clk);
    endtask

    task automatic wait_rows(input int unsigned count, input real limit_ns, input string what);
      realtime deadline = $realtime + limit_ns;
      while (!(bus.monitor == MON_RUN || bus.monitor == MON_FREE) || bus.row_index < count) begin
        @(negedge bus.core_clk);
        if ($realtime > deadline) begin
          bus.fail($sformatf("%s: %0d of %0d rows reached the pins within %0.0f ns",
                         what, bus.row_index, count, limit_ns));
          return;
        end
      end
    endtask

    task automatic wait_stream_taken(input real limit_ns, input string what);
      realtime deadline = $realtime + limit_ns;
      while (bus.beat_queue.size() > 0) begin
        @(negedge bus.core_clk);
        if ($realtime > deadline) begin
          bus.fail($sformatf("%s: %0d beats not taken within %0.0f ns", what, bus.beat_queue.size(), limit_ns));
          return;
        end
      end
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================
    realtime last_release;
    realtime datapath_release;
    realtime slave_release;

    // Pulses are timed by the interface from absolute times. A start must
    // lie after the next falling edge of core_clk, where it is taken.
    task automatic schedule_reset(input int which, input real start, input real release_time);
      bus.pulse_start[which]   = start;
      bus.pulse_release[which] = release_time;
      bus.pulse_request[which]++;
    endtask

    task automatic wait_resets();
      while (bus.pulse_done[0] != bus.pulse_request[0] || bus.pulse_done[1] != bus.pulse_request[1] ||
             bus.pulse_done[2] != bus.pulse_request[2])
        @(negedge bus.core_clk);
      last_release     = 0.0;
      datapath_release = (bus.pulse_end[0] > bus.pulse_end[1]) ? bus.pulse_end[0] : bus.pulse_end[1];
      slave_release    = (bus.pulse_end[0] > bus.pulse_end[2]) ? bus.pulse_end[0] : bus.pulse_end[2];
      for (int r = 0; r < 3; r++)
        if (bus.pulse_end[r] > last_release)
          last_release = bus.pulse_end[r];
    endtask

    task automatic pulse_resets_at(input bit core, input bit pin, input bit apb, input real start, input real length);
      if (core) schedule_reset(0, start, start + length);
      if (pin)  schedule_reset(1, start, start + length);
      if (apb)  schedule_reset(2, start, start + length);
      wait_resets();
    endtask

    task automatic pulse_resets(input bit core, input bit pin, input bit apb, input real length);
      @(negedge bus.core_clk);
      pulse_resets_at(core, pin, apb, $realtime + 0.01, length);
    endtask

    task automatic wait_row(input int unsigned row);
      while (bus.row_index < row)
        @(negedge bus.core_clk);
    endtask

    // Ready figures of the specification: 16 core_clk cycles in lockstep,
    // 14 pin_clk plus 6 core_clk cycles in freerun, from the last release of
    // core_rst_n and pin_rst_n
    function automatic real ready_limit();
      return (bus.mode == 0) ? 16.0 * bus.core_period : 14.0 * PIN_PERIOD + 6.0 * bus.core_period;
    endfunction

    task automatic wait_tready(input string what);
      real     limit = ready_limit();
      realtime rise;

      forever begin
        @(negedge bus.core_clk);
        #0.1;
        if (!bus.tready_rise_armed && bus.tready_rise > datapath_release) begin
          rise = bus.tready_rise;
          break;
        end
        if ($realtime - datapath_release > 8.0 * limit + 100.0) begin
          bus.fail($sformatf("%s: s_axis_tready still low %0.1f ns after the release", what,
                             $realtime - datapath_release));
          return;
        end
      end
      if (rise - datapath_release > limit)
        bus.fail($sformatf("%s: s_axis_tready rose %0.1f ns after the release, limit %0.1f ns", what,
                           rise - datapath_release, limit));
    endtask

    // Once the ready time has passed, STATUS.ready is set and lanes answer.
    // The APB slave serves from its fourth apb_clk edge after a release.
    task automatic check_ready(input string what);
      logic [31:0] data;
      real limit = ready_limit();
      if ($realtime < datapath_release + limit)
        #(datapath_release + limit - $realtime);
      if ($realtime < slave_release + 4.0 * APB_PERIOD)
        #(slave_release + 4.0 * APB_PERIOD - $realtime);
      apb_check(ADDR_STATUS, 32'h40, 32'h40, {what, ": STATUS.ready"});
      lane_read(random.below(LANES), LANE_COMPARE_CTRL, data);
      if (bus.row_index == 0 && bus.pin_valid == 0 && (bus.pin_drive !== '0 || bus.pin_drive_en !== '0))
        bus.fail($sformatf("%s: pins still driven once ready", what));
    endtask

    // Index of the apb_clk edge that sampled the last setup phase, counted
    // from the first edge after a release
    function automatic int apb_edge_index(realtime release_time);
      real first = bus.apb_phase + APB_PERIOD * $ceil((release_time - bus.apb_phase) / APB_PERIOD + 1.0e-6);
      real setup = bus.apb_phase + APB_PERIOD * $ceil((bus.psel_rise - bus.apb_phase) / APB_PERIOD + 1.0e-6);
      return int'((setup - first) / APB_PERIOD + 0.5) + 1;
    endfunction

    // An access set up at the first or second edge after the APB slave's
    // release ends with PSLVERR; from the fourth edge on top registers answer
    function automatic void check_first_access(string what, bit error, bit slave_reset, bit lane_access);
      int index = apb_edge_index(slave_release);
      if (slave_reset && index <= 2 && !error)
        bus.fail($sformatf("%s: access at apb_clk edge %0d after the release ended without PSLVERR", what, index));
      if (slave_reset && index >= 4 && !lane_access && error)
        bus.fail($sformatf("%s: top register access at apb_clk edge %0d after the release refused", what, index));
      if (!slave_reset && !lane_access && error)
        bus.fail($sformatf("%s: top register access refused with the APB slave out of reset", what));
    endfunction

    task automatic wait_ready(input string what);
      wait_tready(what);
      check_ready(what);
    endtask

    // ==========================================================================
    // Power-up
    // ==========================================================================
    task automatic power_up(input bit pin_absent);
      logic [31:0] data;

      bus.pin_running   = !pin_absent;
      bus.pin_hold_high = pin_absent;
      new_epoch();
      #(40.0);

      // Releases in random order, a few ns apart
      @(negedge bus.core_clk);
      for (int r = 0; r < 3; r++)
        schedule_reset(r, 0.0, $realtime + 0.01 + random.range(0, 6000) / 1000.0);
      wait_resets();
      bus.mode           = 0;
      bus.source         = 0;
      bus.control_shadow = 32'h0;
      bus.monitor        = MON_WAIT_CLEAR;
      bus.checks_armed   = 1'b1;

      wait_ready("power-up");
      apb_check(ADDR_ID, ID_VALUE, '1, "ID");
      apb_check(ADDR_STATUS, STATUS_READY_IDLE, '1, "STATUS after power-up");
      apb_check(ADDR_CONTROL, 32'h0, '1, "CONTROL after power-up");

      // EXPECT_DEPTH from the clamp of a large delay
      lane_write(0, LANE_EXPECT_DELAY, 32'h1F);
      lane_read(0, LANE_EXPECT_DELAY, data);
      bus.expect_depth = int'(data);
      if (bus.expect_depth < 8 || bus.expect_depth > 24)
        bus.fail($sformatf("EXPECT_DELAY of 31 reads %0d, outside the accepted depth of 8 to 24", bus.expect_depth));
      lane_write(0, LANE_EXPECT_DELAY, 32'h0);
      lane_read(0, LANE_EXPECT_DELAY, data);
      if (data != 1)
        bus.fail($sformatf("EXPECT_DELAY of 0 reads %0d, expected the clamp to 1", data));
      bus.note($sformatf("powered up, EXPECT_DEPTH %0d", bus.expect_depth));
    endtask

    // ==========================================================================
    // Mode change
    // ==========================================================================
    task automatic set_mode(input int new_mode, input string what);
      logic [31:0] status;
      logic [31:0] irq_status;
      int polls = 0;

      write_control((bus.control_shadow & ~32'h2) | (32'(new_mode) << CONTROL_MODE));
      bus.mode = new_mode;
      forever begin
        apb_read(ADDR_STATUS, status);
        if (!status[STATUS_MODE_BUSY] && status[STATUS_CLOCKS_MATCH])
          break;
        polls++;
        if (polls > 40) begin
          bus.fail($sformatf("%s: mode change to %0d not done, STATUS 0x%08h", what, new_mode, status));
          break;
        end
      end
      bus.source = new_mode;
      apb_read(ADDR_IRQ_STATUS, irq_status);
      if (!irq_status[IRQ_MODE_DONE])
        bus.fail($sformatf("%s: IRQ_STATUS.mode_done not set after the mode change", what));
      apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_MODE_DONE);

      // Only an abort loads LOST_ROWS
      apb_check(ADDR_LOST_ROWS, bus.lost_rows, '1, {what, ": LOST_ROWS after a completed mode change"});
    endtask

    // ==========================================================================
    // Directed streams
    // ==========================================================================
    // Rows left in the drive pipeline by one stream reach the pins ahead of the
    // next stream's rows, so expectations run on from the last lane reset.
    function automatic void expect_stream(dvse_stream stream);
      int unsigned base = bus.rows_emitted_total;
      foreach (stream.rows[i])
        bus.expected_pins.push_back(reset_format(stream.rows[i]));
      bus.rows_emitted_total += stream.rows.size();
      bus.expected_rows = (bus.rows_emitted_total > PIPELINE_HOLD) ? bus.rows_emitted_total - PIPELINE_HOLD : 0;
      foreach (stream.flips[key]) begin
        record_t record;
        int unsigned row = key[31:0];
        int lane = int'(key[63:32]);
        bus.flips[{32'(lane), 32'(base + row)}] = stream.flips[key];
        record.lane  = 8'(lane);
        record.stamp = 48'(base + row);
        record.mask  = stream.flips[key];
        bus.expected_records.push_back(record);
      end
    endfunction

    function automatic dvse_stream make_traffic(int unsigned groups, int flip_count);
      dvse_stream stream = new_stream();
      stream.traffic(groups);
      for (int f = 0; f < flip_count; f++)
        stream.flip(random.below(LANES), random.below(stream.rows.size()), random.below(PINS));
      stream.flush(PIPELINE_HOLD + 2);
      return stream;
    endfunction

    task automatic start_stream(dvse_stream stream);
      history_last   = stream.last;
      history_second = stream.second;
      history_known  = 1'b1;
      expect_stream(stream);
      foreach (stream.beats[i])
        bus.beat_queue.push_back(stream.beats[i]);
    endtask

    // Pops every record and compares it with the expected records, in stamp
    // order within each lane
    task automatic check_log_exact(input string what);
      logic [31:0] count;
      logic [31:0] mask;
      logic [31:0] stamp_lo;
      logic [31:0] stamp_hi;
      bit          found[$];
      longint      last_stamp[LANES];

      foreach (bus.expected_records[i])
        found.push_back(1'b0);
      for (int lane = 0; lane < LANES; lane++)
        last_stamp[lane] = -1;

      apb_read(ADDR_LOG_COUNT, count);
      if (count != bus.expected_records.size())
        bus.fail($sformatf("%s: LOG_COUNT %0d, expected %0d", what, count, bus.expected_records.size()));
      for (int unsigned n = 0; n < count && n <= LOG_RECORDS; n++) begin
        int lane;
        longint stamp;
        bit matched = 1'b0;
        apb_read(ADDR_LOG_MASK, mask);
        apb_read(ADDR_LOG_STAMP_LO, stamp_lo);
        apb_read(ADDR_LOG_STAMP_HI, stamp_hi);
        apb_write(ADDR_LOG_POP, 32'h0);
        lane  = int'(stamp_hi[18:16]);
        stamp = {stamp_hi[15:0], stamp_lo};
        if (stamp <= last_stamp[lane])
          bus.fail($sformatf("%s: lane %0d record stamp %0d after stamp %0d", what, lane, stamp, last_stamp[lane]));
        last_stamp[lane] = stamp;
        foreach (bus.expected_records[i]) begin
          if (!found[i] && bus.expected_records[i].lane == lane && bus.expected_records[i].stamp == stamp &&
              bus.expected_records[i].mask == mask) begin
            found[i] = 1'b1;
            matched  = 1'b1;
            break;
          end
        end
        if (!matched)
          bus.fail($sformatf("%s: unexpected record lane %0d stamp %0d mask %08h", what, lane, stamp, mask));
      end
      foreach (bus.expected_records[i])
        if (!found[i])
          bus.fail($sformatf("%s: record lane %0d stamp %0d mask %08h missing from the log", what,
                         bus.expected_records[i].lane, bus.expected_records[i].stamp, bus.expected_records[i].mask));
      bus.expected_records.delete();
      apb_check(ADDR_LOG_COUNT, 32'h0, '1, {what, ": LOG_COUNT after popping"});
      apb_check(ADDR_LOG_MASK, 32'h0, '1, {what, ": LOG_MASK of an empty log"});
    endtask

    // Every lane has compared the same rows
    task automatic check_stamps(input int unsigned rows, input string what);
      logic [31:0] data;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_read(lane, LANE_STAMP_LO, data);
        if (data != rows)
          bus.fail($sformatf("%s: lane %0d STAMP_LO %0d, expected %0d", what, lane, data, rows));
      end
    endtask

    // Runs a directed stream to its end and checks rows, records and stamps
    task automatic run_directed(input dvse_stream stream, input string what);
      realtime limit = 400.0 + 6.0 * PIN_PERIOD * stream.beats.size();
      bus.note($sformatf("%s: %0d rows from row %0d", what, stream.rows.size(), bus.rows_emitted_total));
      start_stream(stream);
      wait_rows(bus.expected_rows, limit, what);
      wait_stream_taken(limit, what);
      core_cycles(80);
      check_log_exact(what);
      check_stamps(bus.expected_rows, what);
    endtask

    // ==========================================================================
    // Case files
    // ==========================================================================
    task automatic load_case(input string name);
      string directory = {"tests/cases/", name, "/"};
      bus.case_directory = directory;
      bus.case_requests++;
      while (bus.case_loads != bus.case_requests)
        @(negedge bus.core_clk);
      if (!bus.case_valid)
        bus.fail($sformatf("case %s could not be read from %s", name, directory));
    endtask

    task automatic configure_case(input case_options_t options);
      logic [31:0] data;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] field[7];
        int delay;
        for (int f = 0; f < 7; f++)
          field[f] = bus.case_config[lane][32*f +: 32];
        if (field[0] != 0) lane_write(lane, LANE_FORMAT0, field[0]);
        if (field[1] != 0) lane_write(lane, LANE_FORMAT1, field[1]);
        if (field[2] != 0) lane_write(lane, LANE_DEN_OVR_EN, field[2]);
        if (field[3] != 0) lane_write(lane, LANE_DEN_OVR_VAL, field[3]);
        if (field[5] != 1) lane_write(lane, LANE_COMPARE_CTRL, field[5]);

        // Board round trip equal to the programmed delay
        delay = int'(field[4]);
        if (options.delay_override != 0)
          delay = (lane == LANES - 1) ? bus.expect_depth : options.delay_override;
        if (delay != 1)
          lane_write(lane, LANE_EXPECT_DELAY, 32'(delay));
        lane_read(lane, LANE_EXPECT_DELAY, data);
        if (data != ((delay & 31) < 1 ? 1 : (delay & 31) > bus.expect_depth ? bus.expect_depth : (delay & 31)))
          bus.fail($sformatf("lane %0d EXPECT_DELAY of %0d reads %0d", lane, delay, data));
        bus.board_delay[lane] = int'(data);
        if (options.delay_override == 0 && int'(field[6]) <= bus.expect_depth && data != field[6])
          bus.fail($sformatf("lane %0d delay %0d differs from the case's board delay %0d", lane, data, field[6]));
      end
    endtask

    task automatic queue_case_stream();
      for (int i = 0; i < STREAM_LINES; i++) begin
        beat_t beat;
        if (bus.case_stream[i][271])
          break;
        beat.valid = bus.case_stream[i][264];
        beat.last  = bus.case_stream[i][265];
        beat.user  = bus.case_stream[i][263:256];
        beat.data  = bus.case_stream[i][255:0];
        bus.beat_queue.push_back(beat);
      end
    endtask

    // RECORD_DROPS of each lane, for the balance against the log
    int lane_drops[LANES];

    // Log contents against the model's classes: 1 always logged, 0 never,
    // 2 either, with per-lane stamp order
    task automatic check_case_log(input string what, input int read_limit);
      logic [31:0] count;
      logic [31:0] overflow;
      logic [31:0] mask;
      logic [31:0] stamp_lo;
      logic [31:0] stamp_hi;
      int          pointer[LANES];
      int          logged[LANES];
      int          lane_end[LANES];

      for (int lane = 0; lane < LANES; lane++) begin
        pointer[lane]  = int'(bus.case_summary[SUM_LANE_OFFSET + lane]);
        lane_end[lane] = pointer[lane] + int'(bus.case_summary[SUM_LANE_RECORDS + lane]);
        logged[lane]   = 0;
      end

      apb_read(ADDR_LOG_OVERFLOW, overflow);
      if (overflow < bus.case_summary[SUM_OVERFLOW_MIN] || overflow > bus.case_summary[SUM_OVERFLOW_MAX])
        bus.fail($sformatf("%s: LOG_OVERFLOW %0d outside the model's %0d to %0d", what, overflow,
                       bus.case_summary[SUM_OVERFLOW_MIN], bus.case_summary[SUM_OVERFLOW_MAX]));
      apb_read(ADDR_LOG_COUNT, count);
      if (count < bus.case_summary[SUM_LOG_COUNT_MIN] || count > bus.case_summary[SUM_LOG_COUNT_MAX])
        bus.fail($sformatf("%s: LOG_COUNT %0d outside the model's %0d to %0d", what, count,
                       bus.case_summary[SUM_LOG_COUNT_MIN], bus.case_summary[SUM_LOG_COUNT_MAX]));
      apb_check(ADDR_STATUS, (count == LOG_RECORDS) ? 32'h20 : 32'h0, 32'h20, {what, ": STATUS.log_full"});

      // Every record a lane kept is either in the log or counted as overflow
      begin
        int kept = 0;
        for (int lane = 0; lane < LANES; lane++)
          kept += int'(bus.case_summary[SUM_LANE_RECORDS + lane]) - lane_drops[lane];
        if (kept != int'(count + overflow))
          bus.fail($sformatf("%s: lanes kept %0d records, LOG_COUNT %0d + LOG_OVERFLOW %0d = %0d", what, kept,
                             count, overflow, count + overflow));
      end

      for (int unsigned n = 0; n < count && n < LOG_RECORDS && (read_limit == 0 || n < read_limit); n++) begin
        int     lane;
        longint stamp;
        bit     matched = 1'b0;
        apb_read(ADDR_LOG_MASK, mask);
        apb_read(ADDR_LOG_STAMP_LO, stamp_lo);
        apb_read(ADDR_LOG_STAMP_HI, stamp_hi);
        apb_write(ADDR_LOG_POP, 32'h0);
        lane  = int'(stamp_hi[18:16]);
        stamp = {stamp_hi[15:0], stamp_lo};
        if (stamp_hi[31:19] != 0)
          bus.fail($sformatf("%s: LOG_STAMP_HI 0x%08h has bits above the lane field", what, stamp_hi));
        logged[lane]++;
        while (pointer[lane] < lane_end[lane]) begin
          logic [95:0] entry = bus.case_records[pointer[lane]];
          pointer[lane]++;
          if (entry[79:32] == stamp[47:0] && entry[31:0] == mask && entry[95:88] != 0) begin
            matched = 1'b1;
            break;
          end
          if (entry[95:88] == 8'd1)
            bus.fail($sformatf("%s: lane %0d record stamp %0d missing before stamp %0d", what, lane,
                           entry[79:32], stamp));
        end
        if (!matched)
          bus.fail($sformatf("%s: record lane %0d stamp %0d mask %08h not expected here", what, lane, stamp, mask));
      end

      // The first records only, then LOG_CLEAR empties the rest
      if (read_limit != 0 && count > read_limit) begin
        apb_write(ADDR_LOG_CLEAR, 32'h0);
        apb_check(ADDR_LOG_COUNT, 32'h0, '1, {what, ": LOG_COUNT after LOG_CLEAR"});
        apb_check(ADDR_LOG_OVERFLOW, 32'h0, '1, {what, ": LOG_OVERFLOW after LOG_CLEAR"});
        apb_check(ADDR_LOG_MASK, 32'h0, '1, {what, ": LOG_MASK after LOG_CLEAR"});
        return;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        while (pointer[lane] < lane_end[lane]) begin
          logic [95:0] entry = bus.case_records[pointer[lane]];
          pointer[lane]++;
          if (entry[95:88] == 8'd1)
            bus.fail($sformatf("%s: lane %0d record stamp %0d mask %08h missing from the log", what, lane,
                           entry[79:32], entry[31:0]));
        end
        if (logged[lane] < bus.case_summary[SUM_LANE_LOGGED_MIN + lane] ||
            logged[lane] > bus.case_summary[SUM_LANE_LOGGED_MAX + lane])
          bus.fail($sformatf("%s: lane %0d has %0d records in the log, model %0d to %0d", what, lane,
                         logged[lane], bus.case_summary[SUM_LANE_LOGGED_MIN + lane],
                         bus.case_summary[SUM_LANE_LOGGED_MAX + lane]));
      end
      apb_check(ADDR_LOG_COUNT, 32'h0, '1, {what, ": LOG_COUNT after popping"});
    endtask

    task automatic check_case_lanes(input case_options_t options, input string what);
      logic [31:0] data;
      int unsigned rows = bus.case_summary[SUM_ROWS_AT_PINS];
      int          with_fails;

      for (int lane = 0; lane < LANES; lane++) begin
        lane_read(lane, LANE_STAMP_LO, data);
        if (data != rows)
          bus.fail($sformatf("%s: lane %0d STAMP_LO %0d, expected %0d", what, lane, data, rows));
        lane_read(lane, LANE_STAMP_HI, data);
        if (data != 0)
          bus.fail($sformatf("%s: lane %0d STAMP_HI %0d, expected 0", what, lane, data));
        lane_read(lane, LANE_RECORD_DROPS, data);
        lane_drops[lane] = int'(data);
        if (data < bus.case_summary[SUM_LANE_DROPS_MIN + lane] || data > bus.case_summary[SUM_LANE_DROPS_MAX + lane])
          bus.fail($sformatf("%s: lane %0d RECORD_DROPS %0d outside the model's %0d to %0d", what, lane, data,
                         bus.case_summary[SUM_LANE_DROPS_MIN + lane], bus.case_summary[SUM_LANE_DROPS_MAX + lane]));

        // Counters: all, or up to six pins with fails and two without
        with_fails = 0;
        for (int pin = 0; pin < PINS; pin++) begin
          logic [15:0] model_count = bus.case_counts[lane][16*pin +: 16];
          bit pick = options.read_all_counters || pin == (lane * 5 + 3) % PINS || pin == (lane * 11 + 17) % PINS;
          if (model_count != 0 && with_fails < 6) begin
            pick = 1'b1;
            with_fails++;
          end
          if (pick) begin
            lane_read(lane, LANE_FAIL_COUNT0 + 8'(pin), data);
            if (data != {16'h0, model_count})
              bus.fail($sformatf("%s: lane %0d FAIL_COUNT%0d is %0d, model %0d", what, lane, pin, data, model_count));
          end
        end
      end
    endtask

    task automatic mode_switches();
      int unsigned first  = random.range(200, 700);
      int unsigned second = first + random.range(300, 900);
      int unsigned held;
      wait_row(first);
      bus.note($sformatf("switching to freerun at row %0d", bus.row_index));
      set_mode(1, "switch to freerun");
      wait_row(second);
      bus.note($sformatf("switching to lockstep at row %0d", bus.row_index));
      set_mode(0, "switch to lockstep");

      // Halt while running: every lane stops, and play resumes without a gap
      wait_row(second + random.range(200, 400));
      write_control(bus.control_shadow | 32'h1);
      core_cycles(20);
      held = bus.row_index;
      apb_check(ADDR_STATUS, 32'h0, 32'h1, "STATUS.running while halted");
      core_cycles(60);
      if (bus.row_index != held)
        bus.fail($sformatf("%0d rows reached the pins while halted", bus.row_index - held));
      write_control(bus.control_shadow & ~32'h1);
    endtask

    task automatic play_case(input string name, input case_options_t options);
      logic [31:0] irq_status;
      logic [31:0] data;
      logic [31:0] irq_expected;
      int unsigned rows;
      real limit;
      string what = {"case ", name};

      load_case(name);
      history_known = 1'b0;
      bus.note($sformatf("%s: %0d rows, %0d at the pins", what, bus.case_summary[SUM_ROWS_EMITTED],
                     bus.case_summary[SUM_ROWS_AT_PINS]));
      apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
      configure_case(options);

      // Expectations start at the lane reset that came before
      rows = bus.case_summary[SUM_ROWS_AT_PINS];
      for (int i = 0; i < int'(bus.case_summary[SUM_ROWS_EMITTED]); i++)
        bus.expected_pins.push_back(bus.case_pins[i]);
      bus.rows_emitted_total += bus.case_summary[SUM_ROWS_EMITTED];
      bus.expected_rows = rows;
      for (int i = 0; i < CASE_FLIPS && bus.case_flips[i][71:64] != 8'hFF; i++)
        bus.flips[{24'h0, bus.case_flips[i][71:64], bus.case_flips[i][63:32]}] = bus.case_flips[i][31:0];

      if (options.figure != FIGURE_NONE) begin
        bus.meter_start_row = bus.case_summary[SUM_FIGURE_START];
        bus.meter_window    = bus.case_summary[SUM_FIGURE_WINDOW];
        bus.meter_state     = 1;
        if (bus.meter_window == 0)
          bus.fail($sformatf("%s: the case gives no window for its rate figure", what));
      end
      queue_case_stream();

      if (options.switch_modes)
        mode_switches();

      limit = 2000.0 + 8.0 * PIN_PERIOD * real'(bus.case_summary[SUM_ROWS_EMITTED] + 4 * rows);
      wait_rows(rows, limit, what);
      wait_stream_taken(limit, what);
      repeat (bus.case_summary[SUM_LONGEST_DELAY] + 8) @(negedge bus.core_clk);
      core_cycles(300);

      // Throughput figure
      if (options.figure != FIGURE_NONE) begin
        int figure;
        string label;
        if (bus.meter_state != 3)
          bus.fail($sformatf("%s: the rate window of %0d cycles did not complete (%0d cycles)", what,
                         bus.meter_window, bus.meter_cycles));
        figure = (bus.meter_cycles == 0) ? 0 : int'((longint'(bus.meter_rows) * 1000) / bus.meter_cycles);
        label  = (options.figure == FIGURE_LOCKSTEP) ? "lockstep_rows_per_1000_cycles" :
                 (options.figure == FIGURE_LITERAL)  ? "literal_only_rows_per_1000_cycles" :
                 (options.figure == FIGURE_SHAPE)    ? {"shape_rows_per_1000_cycles_", name.substr(6, name.len() - 1)} :
                                                       "freerun_rows_per_1000_pin_cycles";
        $display("FIGURE %s %0d", label, figure);
        bus.note($sformatf("%0d rows in %0d lane cycles, model %0d to %0d", bus.meter_rows, bus.meter_cycles,
                           bus.case_summary[SUM_FIGURE_MIN], bus.case_summary[SUM_FIGURE_MAX]));
        if (figure < int'(bus.case_summary[SUM_FIGURE_MIN]) || figure > int'(bus.case_summary[SUM_FIGURE_MAX]))
          bus.fail($sformatf("%s: %s is %0d, the model gives %0d to %0d", what, label, figure,
                         bus.case_summary[SUM_FIGURE_MIN], bus.case_summary[SUM_FIGURE_MAX]));
        bus.meter_state = 0;
      end

      // Block state
      apb_read(ADDR_STATUS, data);
      if (data[STATUS_IDLE] != 1'b1 || data[STATUS_READY] != 1'b1 || data[STATUS_MODE_BUSY] != 1'b0 ||
          data[STATUS_RUNNING] != 1'b0 || data[STATUS_CLOCKS_MATCH] != 1'b1)
        bus.fail($sformatf("%s: STATUS 0x%08h at the end of the case", what, data));
      apb_check(ADDR_ROW_COUNT, bus.case_summary[SUM_ROWS_EMITTED], '1, {what, ": ROW_COUNT"});

      irq_expected = 32'h0;
      irq_expected[IRQ_TEST_DONE]    = bus.case_summary[SUM_TEST_DONE] != 0;
      irq_expected[IRQ_STREAM_ERROR] = bus.case_summary[SUM_STREAM_ERRORS] != 0;
      apb_read(ADDR_IRQ_STATUS, irq_status);
      if ((irq_status & 32'h13) != irq_expected)
        bus.fail($sformatf("%s: IRQ_STATUS 0x%08h, expected test_done, stream_error and mode_done 0x%08h",
                       what, irq_status, irq_expected));
      if (bus.case_summary[SUM_LOG_COUNT_MIN] != 0 && !irq_status[IRQ_LOG_NOT_EMPTY])
        bus.fail($sformatf("%s: IRQ_STATUS.log_not_empty not set", what));
      if (bus.case_summary[SUM_LOG_COUNT_MAX] == 0 && irq_status[IRQ_LOG_NOT_EMPTY])
        bus.fail($sformatf("%s: IRQ_STATUS.log_not_empty set with an empty log", what));
      if (bus.case_summary[SUM_OVERFLOW_MIN] != 0 && !irq_status[IRQ_LOG_OVERFLOW])
        bus.fail($sformatf("%s: IRQ_STATUS.log_overflow not set", what));
      if (bus.case_summary[SUM_OVERFLOW_MAX] == 0 && irq_status[IRQ_LOG_OVERFLOW])
        bus.fail($sformatf("%s: IRQ_STATUS.log_overflow set without an overflow", what));

      // irq follows IRQ_STATUS and IRQ_ENABLE
      apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);
      repeat (6) @(negedge bus.apb_clk);
      if (bus.irq !== (irq_status != 0))
        bus.fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%08h and every enable set", what, bus.irq, irq_status));
      apb_write(ADDR_IRQ_ENABLE, 32'h0);
      repeat (6) @(negedge bus.apb_clk);
      if (bus.irq !== 1'b0)
        bus.fail($sformatf("%s: irq stays high with IRQ_ENABLE 0", what));

      check_case_lanes(options, what);
      check_case_log(what, options.log_read_limit);
      bus.note($sformatf("%s: done", what));
    endtask

    // Datapath reset between cases, with the mode kept
    task automatic datapath_reset(input string what);
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN + 5.0);
      new_epoch();
      wait_ready(what);
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================
    case_options_t plain = '{figure: FIGURE_NONE, delay_override: 0, switch_modes: 0, read_all_counters: 0,
                             log_read_limit: 0};

    task automatic test_workload();
      case_options_t options = plain;
      power_up(1'b0);
      options.figure = FIGURE_LOCKSTEP;
      play_case("workload", options);
    endtask

    task automatic test_freerun_throughput();
      case_options_t options = plain;
      power_up(1'b0);
      set_mode(1, "freerun");
      options.figure = FIGURE_FREERUN;
      play_case("workload", options);
    endtask

    // Groups of the stream shapes, each a case of its own. The names come
    // from a case statement, because an array of strings in the class or in
    // the task crashes the Verilator simulation at time 0 with a double free.
    localparam int SHAPE_GROUPS = 13;

    function automatic string shape_group(int index);
      case (index)
        0:       return "literal1_repeat5";
        1:       return "literal1_repeat2_alternate5";
        2:       return "repeat1_chain";
        3:       return "repeat5_chain";
        4:       return "alternate1_chain";
        5:       return "literal2_repeat8";
        6:       return "literal1_repeat2_alternate4";
        7:       return "literal1_repeat3_alternate3";
        8:       return "literal1_repeat4_alternate2";
        9:       return "literal1_alternate1_literal1_alternate9";
        10:      return "literal2_repeat12";
        11:      return "literal2_repeat40";
        default: return "literal3_repeat40";
      endcase
    endfunction

    // LITERAL 600 alone, then every group from a datapath reset with the
    // lane registers at their reset values and tvalid held high
    task automatic test_lockstep_rates();
      case_options_t options = plain;
      power_up(1'b0);
      options.figure = FIGURE_LITERAL;
      play_case("literal_only", options);

      options.figure = FIGURE_SHAPE;
      for (int g = 0; g < SHAPE_GROUPS; g++) begin
        datapath_reset({"before shape ", shape_group(g)});
        play_case({"shape_", shape_group(g)}, options);
      end
    endtask

    task automatic test_stream_commands();
      case_options_t options = plain;
      power_up(1'b0);
      play_case("formats", options);
      datapath_reset("after formats");
      play_case("history_reset", options);
      datapath_reset("after history_reset");
      play_case("stream_errors", options);
    endtask

    task automatic test_flush_end_of_test();
      case_options_t options = plain;
      options.read_all_counters = 1'b1;
      power_up(1'b0);
      play_case("flush_end", options);
      check_register_map();
      check_register_values();
      force_high_start();

      // Every pin of every lane fails a count of its own
      options.log_read_limit = 8;
      play_case("pin_counts", options);
      check_unused_indices(0);
    endtask

    // Pins stay undriven until the first valid row, also with every pin of
    // lane 0 forced high. Compare is off, because the pins no longer follow
    // the drive bits.
    task automatic force_high_start();
      dvse_stream  stream = new_stream();
      int unsigned base   = bus.expected_pins.size();

      lane_write(0, LANE_FORMAT0, 32'hFFFF_FFFF);
      lane_write(0, LANE_FORMAT1, 32'hFFFF_FFFF);
      lane_write(0, LANE_COMPARE_CTRL, 32'h0);
      stream.literal(3);
      stream.flush(PIPELINE_HOLD + 2);
      start_stream(stream);
      for (int unsigned i = base; i < bus.expected_pins.size(); i++)
        bus.expected_pins[i][31:0] = '1;
      wait_rows(bus.expected_rows, 2000.0, "lane 0 forced high");
      wait_stream_taken(1000.0, "lane 0 forced high");
      core_cycles(40);
      datapath_reset("after lane 0 forced high");
    endtask

    // Indices one address bit away from a register read 0 while every
    // register and counter of the lane holds a value of its own
    task automatic check_unused_indices(input int lane);
      for (int index = 0; index < 6; index++)
        lane_write(lane, 8'(index), 32'(index == 4 ? 7 : index == 5 ? 1 : 32'h1111_1111 * (index + 1)));
      for (int index = 0; index < 256; index++) begin
        bit near = 1'b0;
        if (index < 10 || (index >= 32 && index < 64))
          continue;
        for (int b = 0; b < 8; b++) begin
          int other = index ^ (1 << b);
          if (other < 10 || (other >= 32 && other < 64))
            near = 1'b1;
        end
        if (near)
          apb_check(lane_address(lane, 8'(index)), 32'h0, '1, $sformatf("lane %0d unused index 0x%02h", lane, index));
      end
    endtask

    // Distinct values in every read-write register of every lane, all written
    // before any is read back, so that a read of the wrong lane or register
    // shows. The datapath reset then returns each to its reset value.
    task automatic check_register_values();
      logic [31:0] written[LANES][6];
      logic [31:0] expected[LANES][6];
      logic [31:0] reset_value[6] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h1, 32'h1};

      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 6; index++)
          written[lane][index] = random.word();
        written[lane][4] = (written[lane][4] & ~32'h1F) | 32'(3 * lane + 2);
        written[lane][5] = (written[lane][5] & ~32'h1) | 32'(lane % 2);
        for (int index = 0; index < 6; index++) begin
          expected[lane][index] = (index == 4) ? 32'(3 * lane + 2) : (index == 5) ? 32'(lane % 2) :
                                  written[lane][index];
          lane_write(lane, 8'(index), written[lane][index]);
        end
      end
      apb_write(ADDR_IRQ_ENABLE, 32'h2A);
      write_control(32'h1);

      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < 6; index++)
          apb_check(lane_address(lane, 8'(index)), expected[lane][index], '1,
                    $sformatf("lane %0d register %0d after distinct writes", lane, index));
      apb_check(ADDR_IRQ_ENABLE, 32'h2A, '1, "IRQ_ENABLE after a write");
      apb_check(ADDR_CONTROL, 32'h1, '1, "CONTROL with halt set");
      apb_check(ADDR_LOST_ROWS, 32'h0, '1, "LOST_ROWS without an abort");
      write_control(32'h0);
      apb_write(ADDR_IRQ_ENABLE, 32'h0);

      datapath_reset("register values");
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < 6; index++)
          apb_check(lane_address(lane, 8'(index)), reset_value[index], '1,
                    $sformatf("lane %0d register %0d after the datapath reset", lane, index));
    endtask

    // Address decode, access types, IRQ_STATUS clearing and COUNTER_CLEAR,
    // after a case that left fails in every lane and an empty log
    task automatic check_register_map();
      logic [15:0] unmapped[5] = '{16'h001C, 16'h003C, 16'h0FFC, 16'h3000, 16'hFFFC};
      logic [31:0] data;
      logic [31:0] irq_status;
      bit          error;

      apb_check(16'h0003, ID_VALUE, '1, "ID with paddr[1:0] set");
      apb_write(ADDR_ID, 32'h0);
      apb_check(ADDR_ID, ID_VALUE, '1, "ID after a write");
      apb_write(ADDR_ROW_COUNT, 32'h0);
      apb_check(ADDR_ROW_COUNT, bus.rows_emitted_total, '1, "ROW_COUNT after a write");
      apb_check(ADDR_LOG_POP, 32'h0, '1, "LOG_POP read");
      apb_check(ADDR_LOG_CLEAR, 32'h0, '1, "LOG_CLEAR read");
      foreach (unmapped[i]) begin
        apb_access(1'b0, unmapped[i], 32'h0, data, error);
        if (!error || data != 0)
          bus.fail($sformatf("read of unmapped 0x%04h: PSLVERR %0d, data 0x%08h", unmapped[i], error, data));
        apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error);
        if (!error)
          bus.fail($sformatf("write to unmapped 0x%04h ended without PSLVERR", unmapped[i]));
      end
      apb_check(lane_address(2, 8'h0A), 32'h0, '1, "unused lane register index");
      apb_write(lane_address(2, 8'h1F), 32'hFFFF_FFFF);

      // Empty log: LOG_POP does nothing
      apb_write(ADDR_LOG_POP, 32'h0);
      apb_check(ADDR_LOG_COUNT, 32'h0, '1, "LOG_COUNT after LOG_POP on an empty log");

      // IRQ_STATUS bits clear one at a time
      apb_read(ADDR_IRQ_STATUS, irq_status);
      if (!irq_status[IRQ_TEST_DONE] || !irq_status[IRQ_LOG_NOT_EMPTY])
        bus.fail($sformatf("IRQ_STATUS 0x%08h, expected test_done and log_not_empty", irq_status));
      apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_TEST_DONE);
      apb_check(ADDR_IRQ_STATUS, irq_status & ~(32'h1 << IRQ_TEST_DONE), '1, "IRQ_STATUS after clearing test_done");
      apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
      apb_check(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing all");

      // COUNTER_CLEAR of one lane leaves the others
      for (int lane = 0; lane < LANES; lane += 5) begin
        for (int pin = 0; pin < PINS; pin++) begin
          if (bus.case_counts[lane][16*pin +: 16] != 0) begin
            lane_write(lane, LANE_COUNTER_CLEAR, 32'h1);
            apb_check(lane_address(lane, LANE_FAIL_COUNT0 + 8'(pin)), 32'h0, '1, "FAIL_COUNT after COUNTER_CLEAR");
            apb_check(lane_address(lane, LANE_RECORD_DROPS), 32'h0, '1, "RECORD_DROPS after COUNTER_CLEAR");
            apb_check(lane_address((lane + 1) % LANES, LANE_FAIL_COUNT0 + 8'(pin)),
                      32'(bus.case_counts[(lane + 1) % LANES][16*pin +: 16]), '1, "FAIL_COUNT of another lane");
            break;
          end
        end
      end
    endtask

    task automatic test_fail_log_burst();
      case_options_t options = plain;
      power_up(1'b0);
      options.log_read_limit = 24;
      play_case("fail_burst", options);
      options.log_read_limit = 0;
      datapath_reset("after fail_burst");
      play_case("log_overflow", options);
      datapath_reset("after log_overflow");
      saturation();
    endtask

    // A literal row that fails on every pin of every lane, repeated until the
    // counters, RECORD_DROPS and LOG_OVERFLOW saturate and the stamp passes
    // its low 16 bits. The rows pause with the stamp at 0xFFFF, where the
    // carry into bit 16 must wait for the next compared row.
    task automatic saturation();
      dvse_stream stream = new_stream();

      stream.literal_failing();
      stream.repeat_rows(65535 + PIPELINE_HOLD - 1);
      start_stream(stream);
      wait_rows(bus.expected_rows, 1.2 * bus.core_period * real'(stream.rows.size()) + 2000.0, "saturation");
      core_cycles(40);
      for (int lane = 0; lane < LANES; lane++)
        apb_check(lane_address(lane, LANE_STAMP_LO), 32'hFFFF, '1,
                  $sformatf("saturation: lane %0d STAMP_LO in the pause", lane));

      stream = new_stream();
      stream.repeat_rows(12000);
      stream.flush(PIPELINE_HOLD + 2);
      start_stream(stream);
      wait_rows(bus.expected_rows, 1.2 * bus.core_period * real'(stream.rows.size()) + 2000.0, "saturation");
      wait_stream_taken(1000.0, "saturation");
      core_cycles(80);

      for (int lane = 0; lane < LANES; lane++) begin
        apb_check(lane_address(lane, LANE_STAMP_LO), bus.expected_rows, '1,
                  $sformatf("saturation: lane %0d STAMP_LO", lane));
        apb_check(lane_address(lane, LANE_STAMP_HI), 32'h0, '1, $sformatf("saturation: lane %0d STAMP_HI", lane));
        apb_check(lane_address(lane, LANE_RECORD_DROPS), 32'hFFFF, '1,
                  $sformatf("saturation: lane %0d RECORD_DROPS", lane));
        for (int pin = 0; pin < PINS; pin++)
          apb_check(lane_address(lane, LANE_FAIL_COUNT0 + 8'(pin)), 32'hFFFF, '1,
                    $sformatf("saturation: lane %0d FAIL_COUNT%0d", lane, pin));
      end
      apb_check(ADDR_LOG_COUNT, 32'd256, '1, "saturation: LOG_COUNT");
      apb_check(ADDR_LOG_OVERFLOW, 32'hFFFF, '1, "saturation: LOG_OVERFLOW");
      apb_check(ADDR_STATUS, 32'h20, 32'h20, "saturation: STATUS.log_full");
      apb_check(ADDR_ROW_COUNT, bus.rows_emitted_total, '1, "saturation: ROW_COUNT");

      // Clears
      apb_write(ADDR_LOG_CLEAR, 32'h0);
      apb_check(ADDR_LOG_OVERFLOW, 32'h0, '1, "saturation: LOG_OVERFLOW after LOG_CLEAR");
      for (int lane = 0; lane < LANES; lane++) begin
        lane_write(lane, LANE_COUNTER_CLEAR, 32'h0);
        apb_check(lane_address(lane, LANE_FAIL_COUNT0 + 8'((7 * lane) % PINS)), 32'h0, '1,
                  $sformatf("saturation: lane %0d FAIL_COUNT after COUNTER_CLEAR", lane));
        apb_check(lane_address(lane, LANE_RECORD_DROPS), 32'h0, '1,
                  $sformatf("saturation: lane %0d RECORD_DROPS after COUNTER_CLEAR", lane));
      end
    endtask

    // Literal rows alone stall the lane clock three cycles in four; a fixed
    // board round trip must still meet its own row
    task automatic test_compare_under_stalls();
      case_options_t options = plain;
      power_up(1'b0);
      delay_sweep();
      datapath_reset("after the delay sweep");
      options.delay_override = 8;
      play_case("literal_only", options);
      datapath_reset("lockstep part");
      set_mode(1, "freerun part");
      play_case("literal_only", options);
    endtask

    // Every EXPECT_DELAY value in every lane, lane L at (pass + 3L) mod depth
    // + 1, on literal rows that stall the lane clock three cycles in four.
    // Masked pins mismatch, and lane 0 and one other fail on rows of each pass.
    task automatic delay_sweep();
      int depth = bus.expect_depth;

      for (int pass = 0; pass < depth; pass++) begin
        dvse_stream stream = new_stream();
        int         other  = 1 + pass % (LANES - 1);
        string      what   = $sformatf("delay sweep pass %0d", pass);

        for (int lane = 0; lane < LANES; lane++) begin
          int delay = (pass + 3 * lane) % depth + 1;
          lane_write(lane, LANE_EXPECT_DELAY, 32'(delay));
          bus.board_delay[lane] = delay;
        end
        stream.literal(5, 1'b1);
        stream.flip_many(0, random.range(0, 3));
        stream.flip_many(0, 4);
        stream.flip_any(other, random.range(0, 4));
        stream.flush(PIPELINE_HOLD + 2);
        start_stream(stream);
        wait_rows(bus.expected_rows, 2000.0, what);
        wait_stream_taken(1000.0, what);
        core_cycles(depth + 20);
      end
      check_log_exact("delay sweep");
      check_stamps(bus.expected_rows, "delay sweep");
    endtask

    task automatic test_mode_switch();
      case_options_t options = plain;
      power_up(1'b0);
      options.switch_modes = 1'b1;
      play_case("workload", options);
    endtask

    // --------------------------------------------------------------------------
    // Stopped pin_clk
    // --------------------------------------------------------------------------
    // An access to a lane whose clock is stopped ends with PSLVERR after the
    // time-out; a further access to that lane ends at once
    task automatic lane_access_timeout(input int lane, input bit write, input logic [7:0] index,
                                       input logic [31:0] data, input bit pending, input string what);
      logic [31:0] rdata;
      bit          error;
      realtime     start   = $realtime;
      real         timeout = 256.0 * bus.core_period;
      real         took;

      apb_access(write, lane_address(lane, index), data, rdata, error);
      took = $realtime - start;
      if (!error)
        bus.fail($sformatf("%s: lane %0d access ended without PSLVERR", what, lane));
      if (!pending && (took < timeout || took > timeout + 150.0))
        bus.fail($sformatf("%s: lane %0d access took %0.1f ns, the time-out is %0.1f ns", what, lane, took, timeout));
      if (pending && took > timeout / 2.0)
        bus.fail($sformatf("%s: access to lane %0d with one pending took %0.1f ns", what, lane, took));
      if (!write && rdata != 0)
        bus.fail($sformatf("%s: failed read returned 0x%08h", what, rdata));
    endtask

    task automatic stop_pin_clock(input bit high);
      bus.note($sformatf("pin_clk stops %s at row %0d", high ? "high" : "low", bus.row_index));
      bus.pin_hold_high = high;
      bus.pin_running   = 1'b0;
      repeat (3) @(negedge bus.core_clk);
    endtask

    // Ready after an internal datapath reset, seen through STATUS
    task automatic wait_ready_status(input string what);
      logic [31:0] status;
      int polls = 0;
      forever begin
        apb_read(ADDR_STATUS, status);
        if (status[STATUS_READY] && !status[STATUS_MODE_BUSY])
          break;
        if (++polls > 30) begin
          bus.fail($sformatf("%s: not ready, STATUS 0x%08h", what, status));
          break;
        end
      end
    endtask

    // The datapath restarts from reset: rows and stamps from zero
    task automatic restart_expectations();
      new_epoch();
      bus.monitor = MON_WAIT_CLEAR;
    endtask

    // clock_force holds the datapath in reset; clearing it restarts lockstep
    task automatic forced_recovery(input string what);
      logic [31:0] status;
      bus.stream_abort = 1'b1;
      bus.monitor      = MON_FREE;
      bus.source       = 0;
      write_control(32'h4);
      bus.mode = 0;
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_FORCED] || status[STATUS_READY])
        bus.fail($sformatf("%s: STATUS 0x%08h with clock_force set, expected forced and not ready", what, status));
      apb_check(ADDR_CONTROL, 32'h4, '1, {what, ": CONTROL with clock_force set"});
      write_control(32'h6);
      apb_check(ADDR_CONTROL, 32'h4, '1, {what, ": mode stays 0 while forced"});
      core_cycles(40);
      if (bus.s_axis_tready)
        bus.fail($sformatf("%s: s_axis_tready high while clock_force holds the datapath in reset", what));
      write_control(32'h0);
      restart_expectations();
      wait_ready_status(what);
      apb_check(ADDR_STATUS, 32'h0, 32'h8, {what, ": STATUS.forced after clearing clock_force"});
    endtask

    task automatic test_pin_clk_stop();
      dvse_stream  stream;
      logic [31:0] data;
      logic [31:0] status;
      bit          error;
      int          polls;
      int unsigned held_rows;

      // Lockstep with pin_clk absent, held high from time zero
      power_up(1'b1);
      run_directed(make_traffic(8, 3), "lockstep without pin_clk");
      apb_check(ADDR_STATUS, 32'h4, 32'h4, "STATUS.clocks_match without pin_clk");

      // A change to freerun without pin_clk aborts, with rows held behind halt
      write_control(32'h1);
      stream = new_stream();
      stream.literal(1);
      stream.repeat_rows(29);
      start_stream(stream);
      wait_stream_taken(1000.0, "rows behind halt");
      core_cycles(40);
      held_rows = stream.rows.size();
      apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
      write_control(32'h3);
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_MODE_BUSY] || status[STATUS_CLOCKS_MATCH])
        bus.fail($sformatf("mode change without pin_clk: STATUS 0x%08h, expected mode_busy and no clocks_match", status));
      apb_access(1'b1, ADDR_CONTROL, 32'h0, data, error);
      if (!error)
        bus.fail("CONTROL write during mode_busy ended without PSLVERR");
      polls = 0;
      forever begin
        apb_read(ADDR_STATUS, status);
        if (!status[STATUS_MODE_BUSY])
          break;
        if (++polls > 30) begin
          bus.fail($sformatf("mode change without pin_clk still busy, STATUS 0x%08h", status));
          break;
        end
      end
      bus.mode = 0;
      bus.control_shadow = 32'h1;
      apb_check(ADDR_CONTROL, 32'h1, '1, "CONTROL after the abort, halt kept from before the refused write");
      apb_check(ADDR_IRQ_STATUS, 32'h20, 32'h30, "IRQ_STATUS.mode_abort without mode_done");
      apb_check(ADDR_LOST_ROWS, held_rows, '1, "LOST_ROWS after the abort");
      bus.lost_rows = held_rows;
      apb_check(ADDR_STATUS, 32'h44, 32'h4E, "STATUS after the abort");
      restart_expectations();
      write_control(32'h0);
      apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
      run_directed(make_traffic(6, 2), "lockstep after the abort");
      apb_check(ADDR_ROW_COUNT, bus.rows_emitted_total, '1, "ROW_COUNT after the abort");

      // pin_clk starts and the change completes
      bus.pin_running = 1'b1;
      set_mode(1, "freerun once pin_clk runs");

      // A lane access that waits about 150 core_clk cycles for a stopped
      // pin_clk is still answered, because the time-out is 256 cycles
      stop_pin_clock(1'b0);
      fork
        apb_access(1'b1, lane_address(6, LANE_DEN_OVR_EN), 32'hC33C_0FF0, data, error);
        begin
          while (!bus.apb_psel)
            @(negedge bus.core_clk);
          core_cycles(150);
          bus.pin_running = 1'b1;
        end
      join
      if (error)
        bus.fail("lane access answered after about 150 core_clk cycles ended with PSLVERR");
      apb_check(lane_address(6, LANE_DEN_OVR_EN), 32'hC33C_0FF0, '1, "write answered once pin_clk returned");
      lane_write(6, LANE_DEN_OVR_EN, 32'h0);

      // pin_clk stops high with rows in flight, and lane accesses time out
      start_stream(make_traffic(60, 0));
      wait_rows(bus.row_index + 60, 3000.0, "freerun before the stop");
      stop_pin_clock(1'b1);
      apb_check(ADDR_ID, ID_VALUE, '1, "ID with pin_clk stopped");
      lane_access_timeout(3, 1'b1, LANE_DEN_OVR_VAL, 32'h5A5A_5A5A, 1'b0, "pin_clk stopped high");
      lane_access_timeout(3, 1'b0, LANE_STAMP_LO, 32'd0, 1'b1, "pin_clk stopped high");
      lane_access_timeout(5, 1'b0, LANE_FORMAT0, 32'd0, 1'b0, "pin_clk stopped high");
      apb_check(ADDR_STATUS, 32'h0, 32'h2, "STATUS.mode_busy with pin_clk stopped");

      // pin_clk returns: the rows go on in step, the timed-out write lands
      // and the late acknowledges are dropped
      bus.pin_running = 1'b1;
      wait_rows(bus.expected_rows, 4000.0, "freerun after pin_clk returns");
      wait_stream_taken(1000.0, "freerun after pin_clk returns");
      core_cycles(80);
      check_log_exact("freerun after pin_clk returns");
      check_stamps(bus.expected_rows, "freerun after pin_clk returns");
      apb_check(lane_address(3, LANE_DEN_OVR_VAL), 32'h5A5A_5A5A, '1, "timed-out write once the clock runs");
      apb_check(lane_address(5, LANE_FORMAT0), 32'd0, '1, "lane 5 after its timed-out read");
      lane_write(3, LANE_DEN_OVR_VAL, 32'h0);

      // pin_clk stops low, then recovery with clock_force
      start_stream(make_traffic(60, 0));
      wait_rows(bus.row_index + 60, 3000.0, "freerun before the second stop");
      stop_pin_clock(1'b0);
      lane_access_timeout(0, 1'b0, LANE_STAMP_LO, 32'd0, 1'b0, "pin_clk stopped low");
      lane_access_timeout(7, 1'b1, LANE_FORMAT1, 32'h5, 1'b0, "pin_clk stopped low");
      forced_recovery("pin_clk stopped low");
      apb_check(lane_address(0, LANE_COMPARE_CTRL), 32'd1, '1, "lane 0 answers after the forced recovery");
      apb_check(lane_address(7, LANE_FORMAT1), 32'd0, '1, "timed-out write cleared by the forced reset");
      run_directed(make_traffic(8, 3), "lockstep after the forced recovery");

      // pin_clk back, freerun works again
      bus.pin_running = 1'b1;
      set_mode(1, "freerun after pin_clk returns");
      run_directed(make_traffic(12, 3), "freerun after the forced recovery");

      // pin_clk stops with rows in flight and software asks for lockstep: the
      // halt never completes on the stopped sel_clk, and the change aborts
      start_stream(make_traffic(60, 0));
      wait_rows(bus.row_index + 40, 3000.0, "freerun before the third stop");
      stop_pin_clock(1'b1);

      // The host stops its stream, whose rows the abort discards
      bus.stream_abort = 1'b1;
      apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
      bus.monitor = MON_FREE;
      write_control(32'h0);
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_MODE_BUSY])
        bus.fail($sformatf("change to lockstep with pin_clk stopped: STATUS 0x%08h, expected mode_busy", status));
      polls = 0;
      forever begin
        apb_read(ADDR_STATUS, status);
        if (!status[STATUS_MODE_BUSY])
          break;
        if (++polls > 30) begin
          bus.fail($sformatf("change to lockstep with pin_clk stopped still busy, STATUS 0x%08h", status));
          break;
        end
      end
      bus.mode   = 0;
      bus.source = 0;
      apb_check(ADDR_IRQ_STATUS, 32'h20, 32'h30, "IRQ_STATUS.mode_abort after a stopped sel_clk");
      apb_check(ADDR_CONTROL, 32'h0, '1, "CONTROL after the abort");
      apb_read(ADDR_LOST_ROWS, data);
      if (data == 0 || data + bus.row_index > bus.rows_emitted_total)
        bus.fail($sformatf("LOST_ROWS %0d with %0d rows at the pins of %0d emitted", data, bus.row_index,
                           bus.rows_emitted_total));
      bus.lost_rows = data;
      restart_expectations();
      wait_ready_status("after the abort on a stopped sel_clk");
      apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
      run_directed(make_traffic(8, 3), "lockstep after the abort on a stopped sel_clk");
      bus.pin_running = 1'b1;
    endtask

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------
    function automatic string reset_name(bit core, bit pin, bit apb);
      string name = "";
      if (core) name = {name, "core_rst_n "};
      if (pin)  name = {name, "pin_rst_n "};
      if (apb)  name = {name, "apb_rst_n "};
      return name;
    endfunction

    // A short test after a datapath reset: rows from stamp 0, exact records,
    // every lane in step, ROW_COUNT from zero
    task automatic next_test_after_reset(input string what);
      run_directed(make_traffic(4, 2), {what, ", next test"});
      apb_check(ADDR_ROW_COUNT, bus.rows_emitted_total, '1, {what, ", ROW_COUNT of the next test"});
    endtask

    task automatic test_reset_mid_traffic();
      dvse_stream  stream;
      logic [31:0] data;
      bit          error;
      int          first;

      power_up(1'b0);

      // Each reset alone in mid-traffic, in each mode
      for (int pass = 0; pass < 6; pass++) begin
        int    kind = pass % 3;
        int    run_mode = pass / 3;
        string what = $sformatf("%sin %s mid-traffic", reset_name(kind == 0, kind == 1, kind == 2),
                                run_mode ? "freerun" : "lockstep");
        if (bus.mode != run_mode)
          set_mode(run_mode, what);
        apb_write(ADDR_IRQ_ENABLE, 32'h1C);
        stream = make_traffic(40, 3);
        start_stream(stream);
        wait_rows(bus.row_index + random.range(30, 120), 3000.0, what);
        bus.note(what);

        if (kind == 2) begin
          // The datapath goes on, and an access in flight is abandoned
          fork
            apb_access(1'b0, ADDR_ROW_COUNT, 32'h0, data, error);
            begin
              #(random.range(0, 15000) / 1000.0);
              pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN + random.range(0, 20000) / 1000.0);
            end
          join
          apb_access(1'b0, ADDR_ID, 32'h0, data, error, 1'b1);
          check_first_access(what, error, 1'b1, 1'b0);
          if (!error && data != ID_VALUE)
            bus.fail($sformatf("%s: ID read in the first cycle after the release gave 0x%08h", what, data));
          repeat (4) @(negedge bus.apb_clk);
          apb_check(ADDR_IRQ_ENABLE, 32'h1C, '1, {what, ": IRQ_ENABLE kept"});
          apb_check(ADDR_CONTROL, bus.control_shadow, '1, {what, ": CONTROL kept"});
          wait_rows(bus.expected_rows, 4000.0, what);
          wait_stream_taken(1000.0, what);
          core_cycles(80);
          check_log_exact(what);
          check_stamps(bus.expected_rows, what);
        end else begin
          pulse_resets(kind == 0, kind == 1, 1'b0, RESET_MIN + random.range(0, 20000) / 1000.0);
          new_epoch();
          wait_ready(what);
          apb_check(ADDR_IRQ_ENABLE, kind == 0 ? 32'h0 : 32'h1C, '1, {what, ": IRQ_ENABLE"});
          apb_check(ADDR_CONTROL, bus.control_shadow, '1, {what, ": CONTROL"});
          apb_check(ADDR_LOG_COUNT, 32'h0, '1, {what, ": LOG_COUNT"});
          next_test_after_reset(what);
        end
      end
      apb_write(ADDR_IRQ_ENABLE, 32'h0);
      if (bus.mode != 0)
        set_mode(0, "back to lockstep");

      // pin_rst_n with the lane FIFOs partly full: 13 rows pushed, 10 popped
      write_control(32'h1);
      stream = new_stream();
      stream.literal(13);
      start_stream(stream);
      wait_stream_taken(1000.0, "13 rows behind halt");
      core_cycles(40);
      first = bus.row_index;
      write_control(32'h0);
      wait_rows(first + 8, 1000.0, "8 of 13 rows");
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN);
      new_epoch();
      wait_ready("pin_rst_n with the FIFOs partly full");
      next_test_after_reset("pin_rst_n with the FIFOs partly full");

      // APB toggle left at 1 by an odd number of accesses, then core_rst_n:
      // a replayed write would set IRQ_ENABLE again
      apb_write(ADDR_IRQ_ENABLE, 32'h1F);
      if (bus.apb_accesses % 2 == 0)
        apb_write(ADDR_IRQ_ENABLE, 32'h1F);
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN);
      new_epoch();
      wait_ready("core_rst_n after an odd number of accesses");
      repeat (10) @(negedge bus.apb_clk);
      apb_check(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after core_rst_n");
      apb_check(ADDR_CONTROL, 32'h0, '1, "CONTROL after core_rst_n");
      apb_check(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after core_rst_n");
      if (bus.irq !== 1'b0)
        bus.fail("irq high after core_rst_n");

      // Same with apb_rst_n and LOG_POP last: a replay would pop a second record
      stream = new_stream();
      stream.literal(1);
      stream.repeat_rows(5);
      stream.literal(1);
      stream.alternate(5);
      stream.flip_any(2, 1);
      stream.flip_any(2, 4);
      stream.flip_any(2, 9);
      stream.flush(4);
      start_stream(stream);
      wait_rows(bus.expected_rows, 2000.0, "records for the LOG_POP replay check");
      core_cycles(80);
      apb_check(ADDR_LOG_COUNT, 32'd3, '1, "LOG_COUNT before the pop");
      if (bus.apb_accesses % 2 == 1)
        apb_check(ADDR_ID, ID_VALUE, '1, "ID");
      apb_write(ADDR_LOG_POP, 32'h0);
      void'(bus.expected_records.pop_front());
      pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN);
      repeat (6) @(negedge bus.apb_clk);
      apb_check(ADDR_LOG_COUNT, 32'd2, '1, "LOG_COUNT after apb_rst_n, pop not replayed");
      check_log_exact("log after apb_rst_n");

      // Top registers answer during pin_rst_n alone, lanes do not
      fork
        pulse_resets(1'b0, 1'b1, 1'b0, 120.0);
        begin
          #(5.0);
          apb_check(ADDR_ID, ID_VALUE, '1, "ID during pin_rst_n");
          apb_access(1'b0, lane_address(1, LANE_STAMP_LO), 32'h0, data, error);
          if (!error)
            bus.fail("lane access during pin_rst_n ended without PSLVERR");
        end
      join
      new_epoch();
      wait_ready("pin_rst_n with APB traffic");
      next_test_after_reset("pin_rst_n with APB traffic");
    endtask

    // Reset asserted at stepped offsets across the cycles of a crossing
    task automatic test_reset_in_transfer_cycles();
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] enable_shadow = 32'h0;
      bit          error;

      power_up(1'b0);

      // Vector FIFO and count crossings: pin_rst_n in freerun swept over one
      // pin_clk period, then core_rst_n in freerun and both in lockstep
      // swept over core_clk cycles
      for (int k = 0; k < 16; k++) begin
        int    run_mode = (k < 12) ? 1 : 0;
        bit    core = (k >= 8) && (k % 2 == 1);
        bit    on_pin = k < 8;
        real   offset = on_pin ? k * PIN_PERIOD / 8.0 : (k % 8) * 0.37;
        string what = $sformatf("%sat %s edge + %0.2f ns in %s", reset_name(core, !core, 1'b0),
                                on_pin ? "pin_clk" : "core_clk", offset, run_mode ? "freerun" : "lockstep");
        if (bus.mode != run_mode)
          set_mode(run_mode, what);
        start_stream(make_traffic(20, 0));
        wait_rows(bus.row_index + 40, 3000.0, what);
        if (on_pin) begin
          @(posedge bus.pin_clk);
          pulse_resets_at(core, !core, 1'b0, $realtime + PIN_PERIOD + offset, RESET_MIN);
        end else begin
          @(posedge bus.core_clk);
          pulse_resets_at(core, !core, 1'b0, $realtime + bus.core_period + offset, RESET_MIN);
        end
        new_epoch();
        wait_ready(what);
        next_test_after_reset(what);
      end
      if (bus.mode != 0)
        set_mode(0, "lockstep");

      // APB toggle handshake
      for (int k = 0; k < 10; k++) begin
        bit    core = k % 2;
        real   offset = 1.0 + k * 3.1;
        logic [31:0] pattern = 32'h1 << (k % 5) | 32'h1;
        string what = $sformatf("%sat APB setup + %0.1f ns", reset_name(core, 1'b0, !core), offset);
        fork
          apb_access(1'b1, ADDR_IRQ_ENABLE, pattern, data, error);
          begin
            while (!bus.apb_psel)
              @(negedge bus.core_clk);
            pulse_resets_at(core, 1'b0, !core, apb_setup_time + offset, RESET_MIN);
          end
        join
        if (core) begin
          new_epoch();
          enable_shadow = 32'h0;
        end

        // First access at the first or the third edge after the release,
        // then no replay of the interrupted one
        if (k % 4 >= 2)
          repeat (2) @(posedge bus.apb_clk);
        apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h0C, data, error, 1'b1);
        check_first_access(what, error, 1'b1, 1'b0);
        if (core)
          wait_ready(what);
        else
          repeat (6) @(negedge bus.apb_clk);
        apb_read(ADDR_IRQ_ENABLE, value);
        if (!error && value != 32'h0C)
          bus.fail($sformatf("%s: IRQ_ENABLE 0x%08h after an accepted write of 0x0C", what, value));
        if (error && !(value == enable_shadow || (!core && value == pattern)))
          bus.fail($sformatf("%s: IRQ_ENABLE 0x%08h after a refused write, expected 0x%08h or 0x%08h", what,
                         value, enable_shadow, pattern));
        repeat (20) @(negedge bus.apb_clk);
        apb_check(ADDR_IRQ_ENABLE, value, '1, {what, ": IRQ_ENABLE steady, no replayed write"});
        apb_write(ADDR_IRQ_ENABLE, 32'h0);
        enable_shadow = 32'h0;
      end

      // Lane configuration handshake
      for (int k = 0; k < 6; k++) begin
        int    lane = k + 1;
        int    run_mode = k % 2;
        real   offset = 5.0 + k * 4.3;
        string what = $sformatf("pin_rst_n at lane %0d write + %0.1f ns in %s", lane, offset,
                                run_mode ? "freerun" : "lockstep");
        if (bus.mode != run_mode)
          set_mode(run_mode, what);
        fork
          apb_access(1'b1, lane_address(lane, LANE_EXPECT_DELAY), 32'd5, data, error);
          begin
            while (!bus.apb_psel)
              @(negedge bus.core_clk);
            pulse_resets_at(1'b0, 1'b1, 1'b0, apb_setup_time + offset, RESET_MIN);
          end
        join
        new_epoch();
        wait_ready(what);
        apb_check(lane_address(lane, LANE_EXPECT_DELAY), 32'd1, '1, {what, ": EXPECT_DELAY cleared"});
        apb_check(lane_address(lane, LANE_COMPARE_CTRL), 32'd1, '1, {what, ": lane answers"});
      end

      // Record FIFO crossing, with every lane failing on every row
      for (int k = 0; k < 6; k++) begin
        dvse_stream stream = new_stream();
        bit    core = k % 2;
        int    run_mode = (k < 4) ? 1 : 0;
        real   offset = k * 0.23;
        string what = $sformatf("%sat pin_clk edge + %0.2f ns with records in flight", reset_name(core, !core, 1'b0),
                                offset);
        if (bus.mode != run_mode)
          set_mode(run_mode, what);
        stream.traffic(10);
        for (int unsigned row = 0; row < stream.rows.size(); row++)
          for (int lane = 0; lane < LANES; lane++)
            stream.flip_any(lane, row);
        stream.flush(4);
        start_stream(stream);
        wait_rows(bus.row_index + 20, 3000.0, what);
        @(posedge bus.pin_clk);
        pulse_resets_at(core, !core, 1'b0, $realtime + PIN_PERIOD + offset, RESET_MIN);
        new_epoch();
        wait_ready(what);
        apb_check(ADDR_LOG_COUNT, 32'h0, '1, {what, ": LOG_COUNT after the reset"});
        core_cycles(200);
        apb_check(ADDR_LOG_COUNT, 32'h0, '1, {what, ": no stale record reaches the log"});
        for (int lane = 0; lane < LANES; lane++)
          apb_check(lane_address(lane, LANE_RECORD_DROPS), 32'h0, '1, {what, ": RECORD_DROPS"});
        next_test_after_reset(what);
      end
    endtask

    // Resets of exactly 20 ns, alone and overlapping, from a random state
    task automatic test_reset_minimum_length();
      logic [2:0]  combos[8] = '{3'b001, 3'b010, 3'b100, 3'b111, 3'b011, 3'b110, 3'b101, 3'b111};
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] enable_shadow;
      bit          error;

      power_up(1'b0);

      // Lane registers at their reset values in every lane
      for (int lane = 0; lane < LANES; lane++) begin
        apb_check(lane_address(lane, LANE_FORMAT0), 32'h0, '1, "FORMAT0 reset value");
        apb_check(lane_address(lane, LANE_FORMAT1), 32'h0, '1, "FORMAT1 reset value");
        apb_check(lane_address(lane, LANE_DEN_OVR_EN), 32'h0, '1, "DEN_OVR_EN reset value");
        apb_check(lane_address(lane, LANE_DEN_OVR_VAL), 32'h0, '1, "DEN_OVR_VAL reset value");
        apb_check(lane_address(lane, LANE_EXPECT_DELAY), 32'h1, '1, "EXPECT_DELAY reset value");
        apb_check(lane_address(lane, LANE_COMPARE_CTRL), 32'h1, '1, "COMPARE_CTRL reset value");
        apb_check(lane_address(lane, LANE_STAMP_LO), 32'h0, '1, "STAMP_LO reset value");
      end
      apb_check(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS reset value");
      apb_check(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE reset value");
      apb_check(ADDR_ROW_COUNT, 32'h0, '1, "ROW_COUNT reset value");
      apb_check(ADDR_LOG_COUNT, 32'h0, '1, "LOG_COUNT reset value");
      apb_check(ADDR_LOG_OVERFLOW, 32'h0, '1, "LOG_OVERFLOW reset value");
      apb_access(1'b0, ADDR_UNMAPPED, 32'h0, data, error);
      if (!error || data != 0)
        bus.fail($sformatf("unmapped read: PSLVERR %0d, data 0x%08h", error, data));

      foreach (combos[trial]) begin
        bit          core = combos[trial][0];
        bit          pin  = combos[trial][1];
        bit          apb  = combos[trial][2];
        bit          datapath = core || pin;
        int          run_mode = random.below(2);
        bit          halted = random.below(4) == 0;
        bit          lane_first = trial % 2;
        int          lane = random.below(LANES);
        dvse_stream  next;
        string       what = $sformatf("20 ns %sfrom a random start in %s", reset_name(core, pin, apb),
                                      run_mode ? "freerun" : "lockstep");

        // Random start: mode, halt, traffic and an APB access in flight
        if (bus.mode != run_mode)
          set_mode(run_mode, what);
        enable_shadow = 32'h1C;
        apb_write(ADDR_IRQ_ENABLE, enable_shadow);
        if (halted)
          write_control(bus.control_shadow | 32'h1);
        next = make_traffic(random.range(10, 30), 2);
        start_stream(next);
        if (halted)
          core_cycles(random.range(10, 200));
        else
          wait_rows(bus.row_index + random.below(next.rows_at_pins()), 3000.0, what);
        bus.note(what);

        // Pulses of exactly 20 ns from random starts within 27 ns
        fork
          apb_access(1'b0, ADDR_ROW_COUNT, 32'h0, data, error);
          begin
            real base;
            @(negedge bus.core_clk);
            base = $realtime + 0.01 + random.range(0, 12000) / 1000.0;
            for (int r = 0; r < 3; r++) begin
              if (combos[trial][r]) begin
                real start = base + random.range(0, 15000) / 1000.0;
                schedule_reset(r, start, start + RESET_MIN);
              end
            end

            // The next test's first beat is offered in the first cycle
            // after the datapath reset ends
            if (datapath) begin
              while (!bus.datapath_in_reset())
                @(negedge bus.core_clk);
              core_cycles(2);
              new_epoch();
              next = make_traffic(4, 2);
              bus.stream_hold = 2;
              start_stream(next);
            end
            wait_resets();
            bus.stream_hold = 0;
          end
        join

        // First access after the last release
        if (lane_first)
          apb_access(1'b1, lane_address(lane, LANE_DEN_OVR_VAL), 32'h33, data, error, 1'b1);
        else
          apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h13, data, error, 1'b1);
        check_first_access(what, error, core || apb, lane_first);

        if (datapath) begin
          wait_tready(what);
          check_ready(what);
        end else begin
          repeat (6) @(negedge bus.apb_clk);
        end

        // The first access took effect exactly when it was accepted
        if (lane_first) begin
          apb_read(lane_address(lane, LANE_DEN_OVR_VAL), value);
          if (value != (error ? 32'h0 : 32'h33))
            bus.fail($sformatf("%s: DEN_OVR_VAL 0x%08h after a first write %s", what, value, error ? "refused" : "accepted"));
          if (!error)
            lane_write(lane, LANE_DEN_OVR_VAL, 32'h0);
        end else begin
          apb_read(ADDR_IRQ_ENABLE, value);
          if (value != (error ? (core ? 32'h0 : enable_shadow) : 32'h13))
            bus.fail($sformatf("%s: IRQ_ENABLE 0x%08h after a first write %s", what, value, error ? "refused" : "accepted"));
        end
        apb_write(ADDR_IRQ_ENABLE, 32'h0);
        if (bus.control_shadow[CONTROL_HALT])
          write_control(bus.control_shadow & ~32'h1);

        if (datapath) begin
          wait_rows(bus.expected_rows, 3000.0, what);
          wait_stream_taken(1000.0, what);
          core_cycles(80);
          check_log_exact(what);
          check_stamps(bus.expected_rows, what);
          apb_check(ADDR_ROW_COUNT, bus.rows_emitted_total, '1, {what, ": ROW_COUNT"});
        end else begin
          wait_rows(bus.expected_rows, 4000.0, what);
          wait_stream_taken(1000.0, what);
          core_cycles(80);
          check_log_exact(what);
          check_stamps(bus.expected_rows, what);
        end
      end
    endtask

    // ==========================================================================
    // Run
    // ==========================================================================
    task run(string name);
      case (name)
        "workload":                 test_workload();
        "lockstep_rates":           test_lockstep_rates();
        "freerun_throughput":       test_freerun_throughput();
        "stream_commands":          test_stream_commands();
        "flush_end_of_test":        test_flush_end_of_test();
        "fail_log_burst":           test_fail_log_burst();
        "compare_under_stalls":     test_compare_under_stalls();
        "mode_switch":              test_mode_switch();
        "pin_clk_stop":             test_pin_clk_stop();
        "reset_mid_traffic":        test_reset_mid_traffic();
        "reset_in_transfer_cycles": test_reset_in_transfer_cycles();
        "reset_minimum_length":     test_reset_minimum_length();
        default:                    bus.fail({"unknown test ", name});
      endcase
    endtask

  endclass

endpackage
